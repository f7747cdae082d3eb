#!/bin/sh
# Merge unit alone, out of context
#   flow/ooc_merge.sh [speed] [seed]
set -eu
cd "$(dirname "$0")/.."

speed=${1:-8}
seed=${2:-1}
out=${OUT:-build/ooc/merge_unit/speed${speed}_seed${seed}}
mkdir -p "$out"

packages="rtl/rich_pkg.sv rtl/merge/merge_pkg.sv"
sources=$(echo $(ls rtl/common/*.sv rtl/merge/*.sv | grep -v _pkg.sv))
flow/synth.sh "$out" merge_unit $packages $sources

# group_clk a third above its 100 MHz and a little more, the others a third above
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$out/merge_unit.json" \
  --out-of-context --freq 140 --pre-pack flow/ooc_merge_clocks.py --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/pnr.log" -q || true
grep -E "Max frequency" "$out/pnr.log" | tail -6
