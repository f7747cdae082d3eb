#!/bin/sh
# Side-by-side testbench of the merge unit against an earlier revision
#   tb/merge/compare.sh [revision]          seeds 1 to 6 at three back-pressure levels
#   STRIP_TRIAL=1 tb/merge/compare.sh REV    with the rejoin-trial reopen forced off,
#                                           for a reference older than that rule
#   PLANT=1 tb/merge/compare.sh              one spoiled word, which must fail
set -eu
cd "$(dirname "$0")/../.."
revision=${1:-HEAD}
out=${BUILD:-build}/tb/merge_compare
mkdir -p "$out/reference" "$out/present"

# reference unit under old_* module names
for f in timebase channel_map stream_fifo link_queue merger merge_unit; do
  git show "$revision:rtl/merge/$f.sv"
done | sed \
  -e 's/^module \(timebase\|channel_map\|stream_fifo\|link_queue\|merger\|merge_unit\)\b/module old_\1/' \
  -e 's/^\(\s*\)timebase timebase_counter/\1old_timebase timebase_counter/' \
  -e 's/^\(\s*\)channel_map channel_map/\1old_channel_map channel_map/' \
  -e 's/^\(\s*\)stream_fifo #/\1old_stream_fifo #/' \
  -e 's/^\(\s*\)link_queue #/\1old_link_queue #/' \
  -e 's/^\(\s*\)merger merger/\1old_merger merger/' > "$out/reference/old_merge.sv"
git show "$revision:rtl/merge/merge_pkg.sv" | cmp -s - rtl/merge/merge_pkg.sv || {
  echo "compare: merge_pkg.sv differs from $revision, the units cannot share it"; exit 1; }

cp rtl/merge/*.sv "$out/present/"
if [ "${STRIP_TRIAL:-0}" = 1 ]; then
  sed -i "s/^      reopen\[i\] = decide_ok/      reopen[i] = 1'b0 \&\& decide_ok/" "$out/present/merger.sv"
  grep -q "reopen\[i\] = 1'b0 && decide_ok" "$out/present/merger.sv" || { echo "compare: reopen line not found"; exit 1; }
fi

p=$out/present
verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module compare_tb \
  --Mdir "$out/obj" -j 4 -o compare_tb \
  rtl/rich_pkg.sv rtl/merge/merge_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/gray_decode.sv rtl/common/gray_sync.sv \
  "$out/reference/old_merge.sv" $p/timebase.sv $p/channel_map.sv $p/stream_fifo.sv $p/link_queue.sv \
  $p/merger.sv $p/merge_unit.sv tb/merge/compare_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "compare: build failed"; exit 1; }

if [ "${PLANT:-0}" = 1 ]; then
  "$out/obj/compare_tb" +seed=1 +slots=100 +plant > "$out/planted.log" || true
  grep -m1 "ERROR" "$out/planted.log" && grep -q "^FAIL" "$out/planted.log" && echo "planted word caught" && exit 0
  echo "compare: planted word not caught"; exit 1
fi

failed=0
for busy in 0 30 70; do
  for seed in 1 2 3 4 5 6; do
    "$out/obj/compare_tb" +seed=$seed +slots=${SLOTS:-300} +busy=$busy > "$out/seed${seed}_busy$busy.log" || true
    line=$(grep -E "^compared" "$out/seed${seed}_busy$busy.log" || echo "no summary")
    if grep -q "^PASS" "$out/seed${seed}_busy$busy.log"; then echo "PASS seed $seed busy $busy: $line"
    else echo "FAIL seed $seed busy $busy: $line"; failed=1; fi
  done
done
exit $failed
