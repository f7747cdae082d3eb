#!/bin/sh
# The merger's SOB spacing assertion passes at five cycles and fires at four
set -eu
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/tb/merge_sob_spacing
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sob_spacing_tb \
  --Mdir "$out/obj" -o sob_spacing_tb \
  rtl/rich_pkg.sv rtl/merge/merge_pkg.sv rtl/merge/merger.sv tb/merge/sob_spacing_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "sob_spacing: build failed"; exit 1; }

"$out/obj/sob_spacing_tb" +gap=5 > "$out/gap5.log" 2>&1 || { cat "$out/gap5.log"; echo "sob_spacing: gap 5 failed"; exit 1; }
grep -q "done, gap 5" "$out/gap5.log" || { echo "sob_spacing: gap 5 did not finish"; exit 1; }
if grep -q "SOBs of link" "$out/gap5.log"; then echo "sob_spacing: assertion fired at gap 5"; exit 1; fi

if "$out/obj/sob_spacing_tb" +gap=4 > "$out/gap4.log" 2>&1; then
  echo "sob_spacing: gap 4 was not stopped"; exit 1
fi
grep -m1 "SOBs of link 2 only 4 cycles apart" "$out/gap4.log" || { echo "sob_spacing: gap 4 failed without the assertion"; exit 1; }
echo "sob spacing assertion: gap 5 passes, gap 4 stopped"
