# Synthesized netlist: Verilator smoke test and Icarus four-state run

NETLIST_BUILD ?= $(BUILD)/flow/netlist
NETLIST       ?= $(SYNTH_DIR)/rich_top_netlist.v

# The yosys cell library declares DP16KD as an empty blackbox, so we read the
# two files that hold its logic cells, leave out its flip-flop and I/O
# wrappers, and add our own block RAM and multiplier models. BB is mapped to
# TRELLIS_IO by synthesis and is not needed.
NETLIST_CELLS   = $(shell yosys-config --datdir)/ecp5
NETLIST_LIBRARY = -DNO_INCLUDES $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh
NETLIST_MODELS := tb/netlist/MULT18X18D.v $(filter-out sim/ecp5/BB.v,$(sort $(wildcard sim/ecp5/*.v)))

.PHONY: tb-netlist-smoke tb-netlist-four-state tb-netlist-planted

# smoke test in Verilator, on the testbench board of the top level

# The gate netlist becomes about 600 MB of C++. We compile it without
# optimization, which takes a fraction of the time and still runs the short
# smoke test in minutes.
NETLIST_JOBS   ?= $(shell nproc)
NETLIST_VFLAGS := -O2 --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP --x-assign unique --x-initial unique \
                  --build -j $(NETLIST_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

SMOKE_BIN := $(NETLIST_BUILD)/smoke/Vrich_top

# The old binary goes first, because the Verilator build does not relink
# when only the model library has changed.
$(SMOKE_BIN): $(NETLIST) $(NETLIST_MODELS) tb/netlist/TRELLIS_IO.v tb/netlist/smoke_tb.cpp $(TOP_TB) $(MODEL_LIB)
	@mkdir -p $(@D)
	rm -f $@
	$(VERILATOR) --cc --exe --timing --timescale 1ns/1ps --pins-inout-enables $(NETLIST_VFLAGS) --top-module rich_top \
	  --Mdir $(@D) -CFLAGS "$(TB_CFLAGS) -I$(abspath $(TB_DIR)/top)" \
	  tb/netlist/TRELLIS_IO.v $(NETLIST_LIBRARY) $(NETLIST_MODELS) $(NETLIST) \
	  $(abspath tb/netlist/smoke_tb.cpp $(TB_DIR)/top/bench.cpp) $(abspath $(MODEL_LIB)) -o Vrich_top

# idle and traffic by default, SMOKE_TESTS=idle for the first alone
SMOKE_TESTS ?=

tb-netlist-smoke: $(SMOKE_BIN)
	$(SMOKE_BIN) --seed $(TB_SEED) $(SMOKE_TESTS)

# four-state run in Icarus, flip-flops renamed to the model without generate blocks

FOUR_STATE_NETLIST := $(NETLIST_BUILD)/four_state/rich_top_netlist.v
FOUR_STATE_BIN     := $(NETLIST_BUILD)/four_state/four_state.vvp

$(FOUR_STATE_NETLIST): $(NETLIST)
	@mkdir -p $(@D)
	sed 's/^  TRELLIS_FF /  TRELLIS_FF_4S /' $< > $@

$(FOUR_STATE_BIN): $(FOUR_STATE_NETLIST) $(NETLIST_MODELS) tb/netlist/TRELLIS_FF_4S.v tb/netlist/four_state_tb.sv
	iverilog -g2012 -o $@ -s four_state_tb $(NETLIST_LIBRARY) tb/netlist/TRELLIS_FF_4S.v $(NETLIST_MODELS) \
	  $(FOUR_STATE_NETLIST) tb/netlist/four_state_tb.sv

tb-netlist-four-state: $(FOUR_STATE_BIN)
	vvp -n $(FOUR_STATE_BIN)

# copies of the netlist with one output cut from its driver, which the runs must reject

PLANTED_BUILD := $(NETLIST_BUILD)/planted

$(PLANTED_BUILD)/%/rich_top_netlist.v: $(NETLIST) tb/netlist/plant_unknown.py
	@mkdir -p $(@D)
	python3 tb/netlist/plant_unknown.py $< $@ $*

# The traffic test also runs on the real netlist with one expected primitive
# spoiled and one readout hit moved, on a tenth of its events.
tb-netlist-planted: $(SMOKE_BIN) $(PLANTED_BUILD)/led/rich_top_netlist.v $(PLANTED_BUILD)/phy_rst_n/rich_top_netlist.v
	@mkdir -p $(PLANTED_BUILD)
	$(SMOKE_BIN) --seed $(TB_SEED) --scale 0.1 traffic +plant +plant_readout_hit > $(PLANTED_BUILD)/traffic.log; \
	  status=$$?; grep -m1 "primitive 0 differs" $(PLANTED_BUILD)/traffic.log && \
	  grep -m1 "readout of .* the model's window .* or differs" $(PLANTED_BUILD)/traffic.log && test $$status -ne 0
	$(MAKE) NETLIST=$(PLANTED_BUILD)/led/rich_top_netlist.v NETLIST_BUILD=$(PLANTED_BUILD)/led tb-netlist-four-state \
	  > $(PLANTED_BUILD)/four_state.log 2>&1; status=$$?; \
	  grep -m1 "FAIL: led" $(PLANTED_BUILD)/four_state.log && test $$status -ne 0
	$(MAKE) NETLIST=$(PLANTED_BUILD)/phy_rst_n/rich_top_netlist.v NETLIST_BUILD=$(PLANTED_BUILD)/phy_rst_n \
	  SMOKE_TESTS=idle tb-netlist-smoke > $(PLANTED_BUILD)/smoke.log 2>&1; status=$$?; \
	  grep -m1 "FAIL: PHY reset A" $(PLANTED_BUILD)/smoke.log && test $$status -ne 0

netlist_stage = $(STAGE) netlist_$(1) --dir $(FULL_BUILD)/netlist_$(1) --tool verilator --tool iverilog \
  --tool g++ --input $(NETLIST) --input tb --input sim/ecp5 --input model --timeout 7200 -- $(MAKE) $(2)

# the fit engine synthesized alone, in the fit engine testbench, and with one
# expected result spoiled, which it must report

FIT_NETLIST_BUILD := $(NETLIST_BUILD)/fit
FIT_NETLIST_SRCS  := rtl/rich_pkg.sv rtl/fit/fit_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/fit/*.sv)))
FIT_NETLIST       := $(FIT_NETLIST_BUILD)/synth/fit_engine_netlist.v
FIT_NETLIST_BIN   := $(FIT_NETLIST_BUILD)/sim/Vfit_engine

.PHONY: tb-fit-netlist

$(FIT_NETLIST): $(FIT_NETLIST_SRCS) flow/synth.sh scripts/constant_pins.py
	flow/synth.sh $(@D) fit_engine $(FIT_NETLIST_SRCS)

$(FIT_NETLIST_BIN): $(FIT_NETLIST) $(NETLIST_MODELS) $(FIT_TB) $(MODEL_LIB)
	@mkdir -p $(@D)
	rm -f $@
	$(VERILATOR) --cc --exe $(TB_VFLAGS) -Wno-MULTIDRIVEN -Wno-MODDUP --top-module fit_engine --Mdir $(@D) \
	  -CFLAGS "$(TB_CFLAGS) -I$(abspath $(TB_DIR)/fit)" \
	  $(NETLIST_LIBRARY) $(NETLIST_MODELS) $(FIT_NETLIST) $(abspath $(TB_DIR)/fit/fit_tb.cpp) $(abspath $(MODEL_LIB)) \
	  -o Vfit_engine

tb-fit-netlist: $(FIT_NETLIST_BIN)
	$(FIT_NETLIST_BIN) --seed $(TB_SEED) --cases tests/cases/fit_records.txt
	$(FIT_NETLIST_BIN) --seed $(TB_SEED) --plant > $(FIT_NETLIST_BUILD)/planted.log; \
	  status=$$?; grep -m1 "planted record result mismatch" $(FIT_NETLIST_BUILD)/planted.log && test $$status -ne 0

# the unit benches on their unit synthesized alone, each also fed one bad
# input that it must report

UNIT_NETLIST_BUILD := $(NETLIST_BUILD)/unit
unit_netlist       = $(UNIT_NETLIST_BUILD)/$(1)/synth/$(2)_netlist.v
unit_netlist_bin   = $(UNIT_NETLIST_BUILD)/$(1)/sim/V$(2)

# $(1) name, $(2) top module, $(3) sources, $(4) bench source, $(5) Verilator options of the bench
define unit_netlist_rules
$(call unit_netlist,$(1),$(2)): $(3) flow/synth.sh scripts/constant_pins.py
	flow/synth.sh $$(@D) $(2) $(3)

$(call unit_netlist_bin,$(1),$(2)): $(call unit_netlist,$(1),$(2)) $(NETLIST_MODELS) $(filter %.vlt,$(5)) $(4) $(wildcard tb/common/*.h) $(MODEL_LIB)
	@mkdir -p $$(@D)
	rm -f $$@
	$(VERILATOR) --cc --exe $(TB_VFLAGS) $(5) -Wno-MULTIDRIVEN -Wno-MODDUP --top-module $(2) --Mdir $$(@D) \
	  -CFLAGS "$(TB_CFLAGS) -I$(abspath $(dir $(4)))" \
	  $(NETLIST_LIBRARY) $(NETLIST_MODELS) $(call unit_netlist,$(1),$(2)) $(abspath $(4)) $(abspath $(MODEL_LIB)) -o V$(2)
endef

# The seed array bench reads four nets inside the array. With --public-flat-rw
# on the whole netlist, as the RTL bench has it, Verilator writes 240 MB of C++
# that take about 25 minutes to compile, so only those four are made public.
.PHONY: tb-seed-netlist tb-builder-netlist tb-group-netlist

$(eval $(call unit_netlist_rules,seed,seed_array,$(SEED_TB_RTL),$(SEED_TB_SRC),tb/netlist/seed_probes.vlt))
$(eval $(call unit_netlist_rules,builder,builder_unit,$(BUILDER_TB_RTL),$(BUILDER_TB_SRC)))
$(eval $(call unit_netlist_rules,group,group_unit,$(GROUP_TB_RTL),$(GROUP_TB_SRC)))

tb-seed-netlist: $(call unit_netlist_bin,seed,seed_array)
	$< --seed $(SEED_TB_SEED)
	$< --seed $(SEED_TB_SEED) traffic +plant > $(UNIT_NETLIST_BUILD)/seed/planted.log; \
	  status=$$?; grep -m1 "event .* word .* differs" $(UNIT_NETLIST_BUILD)/seed/planted.log && test $$status -ne 0

tb-builder-netlist: $(call unit_netlist_bin,builder,builder_unit)
	$< --seed $(UNIT_SEED)
	$< --seed $(UNIT_SEED) out_of_order +plant > $(UNIT_NETLIST_BUILD)/builder/planted.log; \
	  status=$$?; grep -m1 "primitive .* differs" $(UNIT_NETLIST_BUILD)/builder/planted.log && test $$status -ne 0

tb-group-netlist: $(call unit_netlist_bin,group,group_unit)
	$< --seed $(UNIT_SEED)
	$< --seed $(UNIT_SEED) traffic +plant > $(UNIT_NETLIST_BUILD)/group/planted.log; \
	  status=$$?; grep -m1 "event .* word .* differs" $(UNIT_NETLIST_BUILD)/group/planted.log && test $$status -ne 0

# The latency buffer and the SRAM controller keep their I/O cells, which the
# netlist leaves as ECP5 cells for our models, as in the RTL bench.
BUFFER_NETLIST_SRCS := $(filter-out sim/%,$(BUFFER_RTL))

.PHONY: tb-buffer-netlist

$(eval $(call unit_netlist_rules,buffer,latency_buffer,$(BUFFER_NETLIST_SRCS),tb/buffer/buffer_tb.cpp))
$(eval $(call unit_netlist_rules,zbt,zbt_controller,$(BUFFER_NETLIST_SRCS),tb/buffer/zbt_tb.cpp))

tb-buffer-netlist: $(call unit_netlist_bin,buffer,latency_buffer) $(call unit_netlist_bin,zbt,zbt_controller)
	@seed=0; for corner in $(BUFFER_CORNERS); do seed=$$((seed + 1)); \
	  echo "latency buffer, seed $$seed, $$corner corner"; \
	  $(call unit_netlist_bin,buffer,latency_buffer) --seed $$seed --corner $$corner || exit 1; \
	  echo "ZBT controller, seed $$seed, $$corner corner"; \
	  $(call unit_netlist_bin,zbt,zbt_controller) --seed $$seed --corner $$corner || exit 1; \
	done
	$(call unit_netlist_bin,buffer,latency_buffer) --seed 1 --corner broken > $(UNIT_NETLIST_BUILD)/buffer/broken.log; \
	  status=$$?; grep -m1 "FAIL at" $(UNIT_NETLIST_BUILD)/buffer/broken.log && test $$status -ne 0
	$(call unit_netlist_bin,zbt,zbt_controller) --seed 1 --plant-late-request > $(UNIT_NETLIST_BUILD)/zbt/late_request.log; \
	  status=$$?; grep -m1 "cycles after the reset ended instead of 1" $(UNIT_NETLIST_BUILD)/zbt/late_request.log && test $$status -ne 0
