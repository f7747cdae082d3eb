#!/bin/sh
# Side-by-side testbench of the group unit against an earlier revision
#   tb/group/compare.sh [revision]     seeds 1 to 6 at three levels of engine back pressure
#   PLANT=1 tb/group/compare.sh        one spoiled word, which must fail
set -eu
cd "$(dirname "$0")/../.."
revision=${1:-HEAD}
out=${BUILD:-build}/tb/group_compare
mkdir -p "$out"

# reference unit under old_* module names
for f in commit_fifo dispatcher grouper group_unit; do
  git show "$revision:rtl/group/$f.sv"
done | sed \
  -e 's/^module \(commit_fifo\|dispatcher\|grouper\|group_unit\)\b/module old_\1/' \
  -e 's/^\(\s*\)commit_fifo #/\1old_commit_fifo #/' \
  -e 's/^\(\s*\)dispatcher dispatcher/\1old_dispatcher dispatcher/' \
  -e 's/^\(\s*\)grouper grouper/\1old_grouper grouper/' > "$out/old_group.sv"
git show "$revision:rtl/group/group_pkg.sv" | cmp -s - rtl/group/group_pkg.sv || {
  echo "compare: group_pkg.sv differs from $revision, the units cannot share it"; exit 1; }

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module compare_tb \
  --Mdir "$out/obj" -j 4 -o compare_tb \
  rtl/rich_pkg.sv rtl/group/group_pkg.sv $(ls rtl/common/*.sv) "$out/old_group.sv" \
  rtl/group/commit_fifo.sv rtl/group/dispatcher.sv rtl/group/grouper.sv rtl/group/group_unit.sv \
  tb/group/compare_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "compare: build failed"; exit 1; }

if [ "${PLANT:-0}" = 1 ]; then
  "$out/obj/compare_tb" +seed=1 +hits=5000 +plant > "$out/planted.log" || true
  grep -m1 "ERROR" "$out/planted.log" && grep -q "^FAIL" "$out/planted.log" && echo "planted word caught" && exit 0
  echo "compare: planted word not caught"; exit 1
fi

failed=0
for busy in 0 50 97; do
  for seed in 1 2 3 4 5 6; do
    log="$out/seed${seed}_busy$busy.log"
    "$out/obj/compare_tb" +seed=$seed +hits=${HITS:-20000} +busy=$busy > "$log" || true
    line=$(grep -E "^compared" "$log" || echo "no summary")
    if grep -q "^PASS" "$log"; then echo "PASS seed $seed busy $busy: $line"
    else echo "FAIL seed $seed busy $busy: $line"; failed=1; fi
  done
done
exit $failed
