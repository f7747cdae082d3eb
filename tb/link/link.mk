# Link receiver unit testbench

UNIT_BUILD ?= build/tb_unit
UNIT_JOBS  ?= 8
UNIT_SEED  ?= 1
VERILATOR  ?= verilator

ifndef MODEL_LIB
MODEL_BUILD ?= $(UNIT_BUILD)/model
include model/model.mk
endif

UNIT_CFLAGS ?= -O2 -ffp-contract=off -I$(abspath tb/common) -I$(abspath model)
UNIT_VFLAGS ?= -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
               --build -j $(UNIT_JOBS) -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

LINK_TB_RTL := rtl/rich_pkg.sv rtl/link/link_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/link/*.sv))) \
               $(addprefix sim/ecp5/,ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v)
LINK_TB_SRC := tb/link/link_tb.cpp
LINK_TB_BIN := $(UNIT_BUILD)/link/Vlink_unit

.PHONY: tb-link tb-link-planted tb-link-planted-trial tb-link-planted-first-cycle

$(LINK_TB_BIN): $(LINK_TB_RTL) $(LINK_TB_SRC) $(wildcard tb/link/*.h) $(wildcard tb/common/*.h) $(MODEL_LIB)
	@mkdir -p $(UNIT_BUILD)/link
	$(VERILATOR) --cc --exe --timing --timescale 1ns/1ps $(UNIT_VFLAGS) --top-module link_unit \
	  --Mdir $(UNIT_BUILD)/link -CFLAGS "$(UNIT_CFLAGS) -I$(abspath tb/link)" \
	  $(LINK_TB_RTL) $(abspath $(LINK_TB_SRC)) $(abspath $(MODEL_LIB)) -o Vlink_unit

# The same bench on input cells that differ from the assumed ones: the
# gearbox with Q3 as the oldest bit, and delay taps of 12 and 40 ps. The
# cell models take these as build defines, which the bench also sees.
LINK_CELLS := q3_oldest tap12 tap40
LINK_CELL_DEFINE_q3_oldest := IDDRX2F_Q3_OLDEST
LINK_CELL_DEFINE_tap12     := DELAYF_TAP_PS=12.0
LINK_CELL_DEFINE_tap40     := DELAYF_TAP_PS=40.0
LINK_CELL_BINS := $(foreach cell,$(LINK_CELLS),$(UNIT_BUILD)/link_$(cell)/Vlink_unit)

$(UNIT_BUILD)/link_%/Vlink_unit: $(LINK_TB_RTL) $(LINK_TB_SRC) $(wildcard tb/link/*.h) $(wildcard tb/common/*.h) $(MODEL_LIB)
	@mkdir -p $(UNIT_BUILD)/link_$*
	$(VERILATOR) --cc --exe --timing --timescale 1ns/1ps $(UNIT_VFLAGS) --top-module link_unit \
	  +define+$(LINK_CELL_DEFINE_$*) --Mdir $(UNIT_BUILD)/link_$* \
	  -CFLAGS "$(UNIT_CFLAGS) -I$(abspath tb/link) -D$(LINK_CELL_DEFINE_$*)" \
	  $(LINK_TB_RTL) $(abspath $(LINK_TB_SRC)) $(abspath $(MODEL_LIB)) -o Vlink_unit

tb-link: $(LINK_TB_BIN) $(LINK_CELL_BINS)
	$(LINK_TB_BIN) --seed $(UNIT_SEED)
	$(LINK_TB_BIN) --seed $(UNIT_SEED) --group cells
	$(foreach cell,$(LINK_CELLS),$(UNIT_BUILD)/link_$(cell)/Vlink_unit --seed $(UNIT_SEED) --group cells &&) true

# one expected hit word spoiled, and lanes set 10 taps from their eye edge,
# which the testbench must both report
tb-link-planted: $(LINK_TB_BIN)
	$(LINK_TB_BIN) --seed $(UNIT_SEED) good_bursts +plant > $(UNIT_BUILD)/link/planted.log; \
	  status=$$?; grep -m1 "hit .* differs" $(UNIT_BUILD)/link/planted.log && test $$status -ne 0
	$(LINK_TB_BIN) --seed $(UNIT_SEED) cells_bring_up +plant_offset > $(UNIT_BUILD)/link/planted_offset.log; \
	  status=$$?; grep -m1 "a lane is sampled" $(UNIT_BUILD)/link/planted_offset.log && test $$status -ne 0

# link_up taken to rise at the rejoin commit, which the testbench must report
tb-link-planted-trial: $(LINK_TB_BIN)
	$(LINK_TB_BIN) --seed $(UNIT_SEED) clock_stop +plant_trial > $(UNIT_BUILD)/link/planted_trial.log; \
	  status=$$?; grep -m1 "sob_valid of the trial SOB" $(UNIT_BUILD)/link/planted_trial.log && test $$status -ne 0

# an aligner that leaves reset nine link_clk cycles after link_rst, and a
# link-side copy of group_rst that ends 37 cycles late, which lose the SOBs of
# the first cycles and must fail first_cycle and first_cycle_group
LINK_FIRST_DIR := $(UNIT_BUILD)/link_first_cycle
LINK_FIRST_RTL := $(filter-out rtl/link/link_core.sv,$(LINK_TB_RTL)) $(LINK_FIRST_DIR)/link_core.sv

tb-link-planted-first-cycle: $(LINK_TB_RTL) $(LINK_TB_SRC) $(MODEL_LIB)
	@mkdir -p $(LINK_FIRST_DIR)
	sed -e 's/^  link_align align ($$/  logic align_rst;\n  reset_sync #(.STAGES(12)) align_reset (.clk(link_clk), .rst_in(link_rst), .rst_out(align_rst));\n\n  link_align align (/' \
	  -e 's/\.clk(link_clk), \.rst(link_rst), \.eye_rst,/.clk(link_clk), .rst(align_rst), .eye_rst,/' \
	  -e 's/^  reset_sync keep_reset (/  reset_sync #(.STAGES(40)) keep_reset (/' \
	  rtl/link/link_core.sv > $(LINK_FIRST_DIR)/link_core.sv
	grep -q "rst(align_rst), .eye_rst" $(LINK_FIRST_DIR)/link_core.sv
	grep -q "reset_sync #(.STAGES(12)) align_reset" $(LINK_FIRST_DIR)/link_core.sv
	grep -q "reset_sync #(.STAGES(40)) keep_reset" $(LINK_FIRST_DIR)/link_core.sv
	@rm -f $(LINK_FIRST_DIR)/Vlink_unit
	$(VERILATOR) --cc --exe --timing --timescale 1ns/1ps $(UNIT_VFLAGS) --top-module link_unit \
	  --Mdir $(LINK_FIRST_DIR) -CFLAGS "$(UNIT_CFLAGS) -I$(abspath tb/link)" \
	  $(LINK_FIRST_RTL) $(abspath $(LINK_TB_SRC)) $(abspath $(MODEL_LIB)) -o Vlink_unit
	$(LINK_FIRST_DIR)/Vlink_unit --seed $(UNIT_SEED) first_cycle first_cycle_group > $(LINK_FIRST_DIR)/planted.log; \
	  status=$$?; grep -m1 "after the first cycle after link reset .*, its burst not" $(LINK_FIRST_DIR)/planted.log && \
	  grep -m1 "after the first cycle after group reset .*, no sob_valid" $(LINK_FIRST_DIR)/planted.log && \
	  test $$status -ne 0
