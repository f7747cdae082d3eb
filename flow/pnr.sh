#!/bin/sh
# Place and route rich_top on one speed grade and seed, with the board constraints
#   flow/pnr.sh build/flow/synth/rich_top.json build/flow/pnr/speed8_seed1 8 1
set -eu
cd "$(dirname "$0")/.."

json=$1
out=$2
speed=${3:-8}
seed=${4:-1}
mkdir -p "$out"

# A diagnostic run passes allow-timing-fail so that a run that misses a clock
# still writes its report and routed design. Release runs never pass it.
timing_option=""
[ "${5:-}" = "allow-timing-fail" ] && timing_option="--timing-allow-fail"

# A design that does not fit keeps the placer busy for hours, so we
# pack first and stop when any resource is above its device count.
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
  --json "$json" --lpf constraints/rich.lpf \
  --pack-only --log "$out/pack.log" -q
python3 scripts/pack_check.py "$out/pack.log"

# The heap placer keeps each unit's cells together at 77% of the logic cells,
# where the static placer's legaliser spread them over the die
# (runs/pnr_routing.md, section The heap placer at 77%).
#
# The heap placer's default limit on legalisation attempts per cell is the
# square of the cell count over 8, computed in a 32-bit int. From 122,607
# cells to 131,072 the square wraps negative and the limit falls to 10,000,
# which stops the placer on a cell it cannot yet place. The design has about
# 122,700, so we ask for no limit, as the smaller designs got in effect.
nextpnr-ecp5 $timing_option --85k --package CABGA554 --speed "$speed" \
  --json "$json" \
  --lpf constraints/rich.lpf \
  --pre-place flow/floorplan.py --placer heap --seed "$seed" \
  --placer-heap-cell-placement-timeout 0 \
  --textcfg "$out/rich_top.config" \
  --report "$out/rich_top.report.json" --detailed-timing-report \
  --write "$out/rich_top.routed.json" \
  --log "$out/rich_top.log" -q
echo "pnr: $out/rich_top.log"
