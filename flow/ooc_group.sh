#!/bin/sh
# Group unit alone, out of context
#   flow/ooc_group.sh [speed] [seed]
set -eu
cd "$(dirname "$0")/.."

speed=${1:-8}
seed=${2:-1}
out=${OUT:-build/ooc/group_unit}
mkdir -p "$out"

packages="rtl/rich_pkg.sv rtl/group/group_pkg.sv"
sources=$(echo $(ls rtl/common/*.sv rtl/group/*.sv | grep -v _pkg.sv))
yosys -q -l "$out/synth.log" -p "
  read_slang --keep-hierarchy $packages $sources --top group_unit
  setattr -mod -set keep_hierarchy 1 reset_sync*
  synth_ecp5 -top group_unit -nowidelut -json $out/group_unit.json
  tee -q -o $out/group_unit_stat.txt stat
"

# every clock of the unit a third above its own
log="$out/pnr_speed${speed}_seed${seed}.log"
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --json "$out/group_unit.json" \
  --out-of-context --pre-pack flow/ooc_group_clocks.py --placer static --seed "$seed" \
  --report "$out/report_speed${speed}_seed${seed}.json" --detailed-timing-report \
  --log "$log" -q || true
grep -E "Max frequency" "$log" | tail -2
