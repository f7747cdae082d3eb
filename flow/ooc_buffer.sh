#!/bin/sh
# Latency buffer alone, out of context, without its I/O cells
#   flow/ooc_buffer.sh [speed] [seed]
set -eu
cd "$(dirname "$0")/.."

speed=${1:-8}
seed=${2:-1}
out=${OUT:-build/ooc/latency_buffer}
mkdir -p "$out"

cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
packages="rtl/rich_pkg.sv rtl/buffer/buffer_pkg.sv"
sources=$(echo $(ls rtl/common/*.sv rtl/buffer/*.sv | grep -v _pkg.sv))
yosys -q -l "$out/synth.log" -p "
  read_slang --keep-hierarchy -v $cells --blackboxed-module BB sim/ecp5/BB.v --blackboxed-module DP16KD sim/ecp5/DP16KD.v -G IO_CELLS=0 $packages $sources --top latency_buffer
  setattr -mod -set keep_hierarchy 1 reset_sync* tristate_register*
  synth_ecp5 -top latency_buffer -nowidelut -json $out/latency_buffer.json
  tee -q -o $out/latency_buffer_stat.txt stat
"

# every clock of the unit a third above its own
log="$out/pnr_speed${speed}_seed${seed}.log"
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$out/latency_buffer.json" \
  --out-of-context --pre-pack flow/ooc_buffer_clocks.py --placer static --seed "$seed" \
  --report "$out/report_speed${speed}_seed${seed}.json" --detailed-timing-report \
  --log "$log" -q || true
grep -E "Max frequency" "$log" | tail -3
