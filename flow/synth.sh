#!/bin/sh
# Synthesis for the LFE5U-85F, whole design or one unit
#   flow/synth.sh build/flow/synth
#   flow/synth.sh build/ooc/port_a_tx port_a_tx rtl/rich_pkg.sv rtl/common/*.sv rtl/mac/*.sv
set -eu
cd "$(dirname "$0")/.."

out=$1
top=${2:-rich_top}
[ $# -gt 1 ] && shift 2 || shift 1
if [ $# -gt 0 ]; then
  sources="$*"
else
  sources=$(ls rtl/rich_pkg.sv rtl/*/*_pkg.sv; ls rtl/*/*.sv | grep -v '_pkg\.sv$')
  sources=$(echo $sources)
fi
mkdir -p "$out"

# The ECP5 primitives come from the yosys cell library as blackboxes. BB and
# DP16KD, which the library lacks, are read from our own models only for
# their port lists, so they stay blackboxes too.
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Every unit has its own copy of each domain reset. The copies have equal
# inputs, so they are kept as modules of their own, or they would be merged
# into one register that drives the whole domain. The SRAM data tristate
# registers are kept apart in the same way, one for each I/O tile, and so are
# the fit engines and seed units, whose logic fed only by the shared settings
# would otherwise be built once and drive all of them across the die. Each XOR
# of a Gray decode is kept too, so that a decode step stays one LUT deep. Wide LUTs
# are left out because they gave more logic cells and tie LUT pairs to one slice.
# nextpnr gives each slice one set/reset net. A synchronous reset or set that
# drives fewer than 8 registers is therefore turned into logic before the
# registers are mapped (dfflegalize -minsrst 8, with the cell list of
# synth_ecp5's own map_ffs step), so that a few registers with a reset of their
# own do not each hold a slice that the placer can fill with nothing else.
yosys -q -l "$out/$top.log" -p "
  read_slang --keep-hierarchy -v $cells --blackboxed-module BB sim/ecp5/BB.v --blackboxed-module DP16KD sim/ecp5/DP16KD.v $sources --top $top
  setattr -mod -set keep_hierarchy 1 reset_sync* tristate_register* fit_engine* seed_core* gray_xor*
  synth_ecp5 -top $top -nowidelut -run begin:map_ffs
  dfflegalize -minsrst 8 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x
  synth_ecp5 -top $top -nowidelut -run map_ffs: -json $out/${top}_mapped.json
  tee -q -o $out/${top}_stat.txt stat
"

# nextpnr routes every constant input that it cannot fold into a cell from one
# LUT, which then reaches most of the die. Constant address bits of the LUT
# RAMs and don't-care carry inputs are moved onto live pins first, and carry
# outputs that nothing reads are left open, or nextpnr adds a cell to each.
# The netlist for simulation is written from the result, with an open port in
# place of the undefined constant that Icarus does not take on an output.
python3 scripts/constant_pins.py $out/${top}_mapped.json $out/$top.json > "$out/constant_pins.txt"
cat "$out/constant_pins.txt"
yosys -q -p "read_json $out/$top.json; write_verilog -noattr $out/${top}_netlist.v"
sed -i "s/\.COUT(1'hx)/.COUT()/" $out/${top}_netlist.v
echo "synth: $out/$top.json"
