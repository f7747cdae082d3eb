#!/bin/sh
# Host side alone, out of context, without its I/O cells
#   flow/ooc_host.sh [speed] [seed]
set -eu
cd "$(dirname "$0")/.."

speed=${1:-8}
seed=${2:-1}
out=${OUT:-build/ooc/host_unit}
mkdir -p "$out"

packages=$(echo rtl/rich_pkg.sv rtl/*/*_pkg.sv)
sources=$(echo $(ls rtl/common/*.sv rtl/host/*.sv | grep -v _pkg.sv) rtl/top/rgmii_tx.sv)
flow/synth.sh "$out" host_unit -G IO_CELLS=0 $packages $sources

# every clock of the unit a third above its own
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$out/host_unit.json" \
  --out-of-context --freq 167 --pre-pack flow/ooc_host_clocks.py --placer static --seed "$seed" \
  --report "$out/report_speed${speed}_seed${seed}.json" --log "$out/pnr_speed${speed}_seed${seed}.log" -q || true
grep -E "Max frequency" "$out/pnr_speed${speed}_seed${seed}.log" | tail -6
