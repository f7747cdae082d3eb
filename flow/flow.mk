# FPGA flow: synthesis, place and route, packing, timing and the full-size release run

FLOW_BUILD  ?= $(BUILD)/flow
FULL_BUILD  ?= $(BUILD)/full
STAGE_STORE ?= $(BUILD)/cache
STAGE       := python3 scripts/stage_cache.py run --store $(STAGE_STORE)

.PHONY: synth device-pack resources flow-selftest full full-pnr full-sim

# synthesis

SYNTH_DIR  := $(FLOW_BUILD)/synth
SYNTH_JSON := $(SYNTH_DIR)/rich_top.json

synth:
	$(STAGE) synth --dir $(SYNTH_DIR) --tool yosys --timeout 7200 \
	  --input rtl --input sim/ecp5/BB.v --input sim/ecp5/DP16KD.v --input flow/synth.sh --input scripts/constant_pins.py \
	  --expect rich_top.json --expect rich_top_netlist.v --expect rich_top.log \
	  -- flow/synth.sh $(SYNTH_DIR)
	python3 scripts/synth_check.py $(SYNTH_DIR)/rich_top.log

# place and route, one stage per speed grade and seed
# With four seeds side by side, router1 has taken up to 2 h 40 min and stalled
# past 3 h on some seeds (runs/pnr_routing.md), so a seed gets four and a half hours.

pnr_dir = $(FLOW_BUILD)/pnr/speed$(1)_seed$(2)
pnr_stage = $(STAGE) pnr_speed$(1)_seed$(2) --dir $(call pnr_dir,$(1),$(2)) --tool nextpnr-ecp5 --timeout 16200 \
  --input $(SYNTH_JSON) --input constraints/rich.lpf --input flow/pnr.sh --input flow/floorplan.py --input scripts/pack_check.py \
  --expect rich_top.config --expect rich_top.report.json --expect rich_top.routed.json \
  -- flow/pnr.sh $(SYNTH_JSON) $(call pnr_dir,$(1),$(2)) $(1) $(2)

# CI packs the synthesized design for the device and checks its use of every
# resource. Place and route, timing, the routed crossings and the bitstream
# take two hours and more (runs/pnr_routing.md), so they belong to the full run.
DEVICE_PACK_DIR := $(FLOW_BUILD)/pack_only/speed$(SPEED)

device-pack: synth
	$(STAGE) pack_only_speed$(SPEED) --dir $(DEVICE_PACK_DIR) --tool nextpnr-ecp5 --timeout 1800 \
	  --input $(SYNTH_JSON) --input constraints/rich.lpf --expect pack.log \
	  -- nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --json $(SYNTH_JSON) \
	  --lpf constraints/rich.lpf --pack-only --log $(DEVICE_PACK_DIR)/pack.log -q
	python3 scripts/pack_check.py $(DEVICE_PACK_DIR)/pack.log

# resources of each unit alone and of the whole design, outside CI
# Out of context there are no pads for I/O cells, so the link receiver is
# link_core without link_io, and the latency buffer and the host side put
# fabric registers in place of theirs (IO_CELLS=0).

RESOURCE_DIR   := $(FLOW_BUILD)/resources
RESOURCE_UNITS := link_core merge_unit group_unit fit_engine seed_array builder_unit latency_buffer port_a_tx host_unit
RESOURCE_JOBS  ?= 4

unit_sources = rtl/rich_pkg.sv rtl/$(1)/$(1)_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/$(1)/*.sv)))

link_core_sources      := $(call unit_sources,link)
merge_unit_sources     := $(call unit_sources,merge)
group_unit_sources     := $(call unit_sources,group)
fit_engine_sources     := $(call unit_sources,fit)
seed_array_sources     := $(call unit_sources,seed)
builder_unit_sources   := $(call unit_sources,builder)
latency_buffer_sources := $(call unit_sources,buffer)
port_a_tx_sources      := $(call unit_sources,mac)
host_unit_sources      := $(RTL_PKGS) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/host/*.sv))) rtl/top/rgmii_tx.sv
latency_buffer_options := -G IO_CELLS=0
host_unit_options      := -G IO_CELLS=0

resources:
	$(MAKE) -k -j$(RESOURCE_JOBS) device-pack $(addprefix resources-,$(RESOURCE_UNITS))
	python3 scripts/resource_table.py --out runs/resources.md --speed $(SPEED) \
	  --design $(SYNTH_DIR)/rich_top_stat.txt:$(DEVICE_PACK_DIR)/pack.log --hierarchy $(SYNTH_DIR)/rich_top.log \
	  $(foreach unit,$(RESOURCE_UNITS),--unit $(unit)=$(RESOURCE_DIR)/synth/$(unit)/$(unit)_stat.txt:$(RESOURCE_DIR)/pack/$(unit)/pack.log)

resources-%:
	$(STAGE) resources_synth_$* --dir $(RESOURCE_DIR)/synth/$* --tool yosys --timeout 1800 \
	  $(addprefix --input ,flow/synth.sh scripts/constant_pins.py sim/ecp5/BB.v sim/ecp5/DP16KD.v $($*_sources)) \
	  --expect $*.json --expect $*_stat.txt \
	  -- flow/synth.sh $(RESOURCE_DIR)/synth/$* $* $($*_options) $($*_sources)
	$(STAGE) resources_pack_$*_speed$(SPEED) --dir $(RESOURCE_DIR)/pack/$* --tool nextpnr-ecp5 --timeout 1800 \
	  --input $(RESOURCE_DIR)/synth/$*/$*.json --expect pack.log \
	  -- nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --json $(RESOURCE_DIR)/synth/$*/$*.json \
	  --out-of-context --pack-only --log $(RESOURCE_DIR)/pack/$*/pack.log -q

# packing

pack_dir = $(FLOW_BUILD)/pack/speed$(1)_seed$(2)
pack_stage = $(STAGE) pack_speed$(1)_seed$(2) --dir $(call pack_dir,$(1),$(2)) --tool ecppack \
  --input $(call pnr_dir,$(1),$(2))/rich_top.config --expect rich_top.bit \
  -- ecppack --compress $(call pnr_dir,$(1),$(2))/rich_top.config $(call pack_dir,$(1),$(2))/rich_top.bit

# the checkers on inputs that they must reject

FLOW_SELFTEST := $(FLOW_BUILD)/selftest

flow-selftest:
	@mkdir -p $(FLOW_SELFTEST)
	python3 scripts/stage_cache.py self-test
	! python3 scripts/timing_report.py tests/cases/flow_timing_bad.report.json tests/cases/flow_timing_bad.log \
	  > $(FLOW_SELFTEST)/timing_bad.txt 2>&1 || (echo "timing_report accepted a failing run"; exit 1)
	grep -q "sys_clk .*FAIL" $(FLOW_SELFTEST)/timing_bad.txt
	grep -q "hold violations: 3" $(FLOW_SELFTEST)/timing_bad.txt
	! python3 scripts/timing_report.py tests/cases/flow_timing_bad.report.json tests/cases/flow_timing_unrouted.log \
	  > $(FLOW_SELFTEST)/timing_unrouted.txt 2>&1 || (echo "timing_report accepted a log without a routed timing section"; exit 1)
	grep -q "no finished routing" $(FLOW_SELFTEST)/timing_unrouted.txt
	python3 scripts/crossings.py --self-test tests/cases/flow_crossings_bad.json
	python3 scripts/constant_pins.py --self-test
	! python3 scripts/pack_check.py tests/cases/flow_pack_over.log > $(FLOW_SELFTEST)/pack_over.txt 2>&1 \
	  || (echo "pack_check accepted a design larger than the device"; exit 1)
	grep -q "FAIL pack: MULT18X18D 160 used of 156" $(FLOW_SELFTEST)/pack_over.txt
	! python3 scripts/synth_check.py tests/cases/flow_synth_rom_moved.log > $(FLOW_SELFTEST)/rom_moved.txt 2>&1 \
	  || (echo "synth_check accepted a register moved in front of a ROM"; exit 1)
	grep -q "FAIL synth: .*execute\$$100: merged address FF" $(FLOW_SELFTEST)/rom_moved.txt
	rm -f $(FLOW_SELFTEST)/resources.md
	! python3 scripts/resource_table.py --out $(FLOW_SELFTEST)/resources.md \
	  --unit port_a_tx=tests/cases/resources_stat_no_lut4.txt:tests/cases/resources_pack_no_comb.log \
	  > $(FLOW_SELFTEST)/resources_bad.txt 2>&1 || (echo "resource_table accepted a missing figure"; exit 1)
	grep -q "FAIL resources: .*resources_stat_no_lut4.txt: the cell types add up to 2419, the total is 3892" \
	  $(FLOW_SELFTEST)/resources_bad.txt
	grep -q "FAIL resources: .*resources_pack_no_comb.log: no TRELLIS_COMB row" $(FLOW_SELFTEST)/resources_bad.txt
	test ! -e $(FLOW_SELFTEST)/resources.md

# full-size release run, outside CI

# place-and-route seeds of the full run; the first is the committed seed
SEEDS ?= 1 2 3 4

FULL_DIR  := $(FULL_BUILD)/speed$(SPEED)
FULL_SEED := $(firstword $(SEEDS))
SIM_TREE  := rtl sim tb model tests/cases Makefile
full_step = $(STAGE) full_speed$(SPEED)_$(1) --dir $(FULL_DIR)/$(1) --tool python3

full-pnr:
	$(MAKE) -k -j$(words $(SEEDS)) $(addprefix full-pnr-,$(SEEDS))

full-pnr-%:
	-$(call pnr_stage,$(SPEED),$*)

# the simulations of the full run, side by side with place and route
full-sim:
	$(STAGE) full_coverage --dir $(FULL_BUILD)/coverage --tool verilator --tool g++ --tool python3 \
	  $(addprefix --input ,$(SIM_TREE)) --timeout 14400 -- $(MAKE) tb-coverage || true
	$(STAGE) full_tb_top_long --dir $(FULL_BUILD)/tb_top_long --tool verilator --tool g++ \
	  $(addprefix --input ,$(SIM_TREE)) --timeout 14400 -- $(MAKE) tb-top-long || true
	$(STAGE) full_tb_top_sustained --dir $(FULL_BUILD)/tb_top_sustained --tool verilator --tool g++ \
	  $(addprefix --input ,$(SIM_TREE)) --timeout 14400 -- $(MAKE) tb-top-sustained || true
	$(call netlist_stage,smoke,tb-netlist-smoke) || true
	$(call netlist_stage,four_state,tb-netlist-four-state) || true
	$(STAGE) netlist_seed --dir $(FULL_BUILD)/netlist_seed --tool yosys --tool verilator --tool g++ \
	  --input flow/synth.sh --input scripts/constant_pins.py $(addprefix --input ,$(SIM_TREE)) --timeout 3600 -- $(MAKE) tb-seed-netlist || true

full: flow-selftest
	rm -f $(FULL_BUILD)/summary.md
	$(MAKE) synth || true
	$(call full_step,pin_check) --input scripts/pin_check.py --input constraints/rich.lpf \
	  --input tests/cases/pin_check_bad.lpf --input $(SYNTH_JSON) -- sh -c '\
	  python3 scripts/pin_check.py constraints/rich.lpf --json $(SYNTH_JSON) && \
	  python3 scripts/pin_check.py tests/cases/pin_check_bad.lpf --json $(SYNTH_JSON) \
	    --expect bank,duplicate,eclk,frequency,io_type,lvds,no_pin,parse,pll,unknown,unplaced,vccio' || true
	$(MAKE) -j2 full-pnr full-sim
	$(foreach seed,$(SEEDS),$(call full_step,timing_seed$(seed)) --input scripts/timing_report.py \
	  --input $(call pnr_dir,$(SPEED),$(seed))/rich_top.report.json \
	  --input $(call pnr_dir,$(SPEED),$(seed))/rich_top.log -- python3 scripts/timing_report.py --markdown \
	  $(call pnr_dir,$(SPEED),$(seed))/rich_top.report.json $(call pnr_dir,$(SPEED),$(seed))/rich_top.log || true;)
	$(call full_step,crossings) --input scripts/crossings.py --input flow/crossing_bounds.tsv \
	  --input scripts/io_budget.py --input flow/io_budget.tsv --input doc/clocks.rst \
	  --input $(call pnr_dir,$(SPEED),$(FULL_SEED))/rich_top.report.json \
	  --input $(call pnr_dir,$(SPEED),$(FULL_SEED))/rich_top.routed.json \
	  -- python3 scripts/crossings.py --bounds flow/crossing_bounds.tsv --speed $(SPEED) \
	  $(call pnr_dir,$(SPEED),$(FULL_SEED))/rich_top.report.json \
	  $(call pnr_dir,$(SPEED),$(FULL_SEED))/rich_top.routed.json || true
	$(call full_step,placement) --input scripts/placement_png.py \
	  --input $(call pnr_dir,$(SPEED),$(FULL_SEED))/rich_top.routed.json --expect rich_top.png \
	  -- python3 scripts/placement_png.py $(call pnr_dir,$(SPEED),$(FULL_SEED))/rich_top.routed.json \
	  $(FULL_DIR)/placement/rich_top.png || true
	$(call pack_stage,$(SPEED),$(FULL_SEED)) || true
	python3 scripts/stage_cache.py summary --title "Full-size run, speed grade $(SPEED)" \
	  --out $(FULL_BUILD)/summary.md --committed-seed $(FULL_SEED) \
	  --step synthesis=$(SYNTH_DIR) --step "pin check=$(FULL_DIR)/pin_check" \
	  $(foreach seed,$(SEEDS),--seed "$(seed):$(call pnr_dir,$(SPEED),$(seed)):$(FULL_DIR)/timing_seed$(seed)") \
	  --step "crossings, seed $(FULL_SEED)=$(FULL_DIR)/crossings" \
	  --step "placement picture=$(FULL_DIR)/placement" \
	  --step "line coverage=$(FULL_BUILD)/coverage" --step "long testbench runs=$(FULL_BUILD)/tb_top_long" \
	  --step "sustained-rate run=$(FULL_BUILD)/tb_top_sustained" \
	  --step "netlist smoke test=$(FULL_BUILD)/netlist_smoke" \
	  --step "four-state run=$(FULL_BUILD)/netlist_four_state" \
	  --step "seed array netlist run=$(FULL_BUILD)/netlist_seed" \
	  --step "bitstream=$(call pack_dir,$(SPEED),$(FULL_SEED))" \
	  --section "Crossings=$(FULL_DIR)/crossings" --section "Pin check=$(FULL_DIR)/pin_check"

include tb/netlist/netlist.mk
