# Verilator testbenches: fit engine unit, top level short and long runs

TB_DIR      := tb
TB_BUILD    ?= build/tb
VERILATOR   ?= verilator
TB_JOBS     ?= 8
TB_SEED     ?= 1
TB_COVERAGE ?= 0
TB_TOP_ARGS ?=
TB_TRACE    ?= 0

ifndef MODEL_LIB
MODEL_BUILD ?= $(TB_BUILD)/model
include model/model.mk
endif

TB_CFLAGS  := -O2 -ffp-contract=off -I$(abspath $(TB_DIR)/common) -I$(abspath model)
TB_VFLAGS  := -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
              --build -j $(TB_JOBS) -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
ifeq ($(TB_TRACE),1)
TB_VFLAGS  += --trace
endif
ifeq ($(TB_COVERAGE),1)
TB_VFLAGS  += --coverage-line
endif

TB_PKGS := rtl/rich_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv))

.PHONY: tb-selftest tb-fit tb-fit-planted tb-fit-assert-planted tb-top-short tb-top-planted tb-top-host-planted tb-merge-sob-spacing tb-top-sram tb-top-long tb-top-worst tb-top-sustained tb-coverage

# the testbench pieces on their own, each also fed bad input

SELFTEST_BIN := $(TB_BUILD)/selftest

$(SELFTEST_BIN): $(TB_DIR)/common/selftest.cpp $(wildcard $(TB_DIR)/common/*.h) $(MODEL_LIB)
	@mkdir -p $(TB_BUILD)
	$(CXX) -std=c++17 $(TB_CFLAGS) $< $(MODEL_LIB) -o $@

tb-selftest: $(SELFTEST_BIN)
	$(SELFTEST_BIN) --seed $(TB_SEED)
	python3 $(TB_DIR)/common/rtl_coverage.py --self-test

# fit engine

FIT_RTL := $(TB_PKGS) $(sort $(wildcard rtl/common/*.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/fit/*.sv)))
FIT_TB  := $(TB_DIR)/fit/fit_tb.cpp $(TB_DIR)/fit/records.h
FIT_BIN := $(TB_BUILD)/fit/Vfit_engine

# timing rules checked inside every fit_engine, attached by bind
FIT_CHECKS := $(TB_DIR)/fit/fit_engine_checks.sv

# The old binary goes first, because the Verilator build does not relink
# when only the model library has changed.
$(FIT_BIN): $(FIT_RTL) $(FIT_CHECKS) $(FIT_TB) $(MODEL_LIB)
	@mkdir -p $(TB_BUILD)/fit
	rm -f $@
	$(VERILATOR) --cc --exe $(TB_VFLAGS) --top-module fit_engine --Mdir $(TB_BUILD)/fit \
	  -CFLAGS "$(TB_CFLAGS) -I$(abspath $(TB_DIR)/fit)" \
	  $(FIT_RTL) $(FIT_CHECKS) $(abspath $(TB_DIR)/fit/fit_tb.cpp) $(abspath $(MODEL_LIB)) -o Vfit_engine

# The engine must not depend on what its flip-flops and LUT RAM power up
# with, so every run starts from other contents: all ones, then random words
# from two Verilator seeds.
TB_FIT_POWERUP ?= +verilator+rand+reset+1 +verilator+seed+1 +verilator+seed+2

tb-fit: $(FIT_BIN)
	@failed=0; for contents in $(TB_FIT_POWERUP); do \
	  $(FIT_BIN) --seed $(TB_SEED) --cases tests/cases/fit_records.txt $$contents \
	    $(if $(filter 1,$(TB_COVERAGE)),--coverage $(TB_BUILD)/fit/coverage.dat) || failed=1; \
	done; test $$failed -eq 0

# one expected radius spoiled, which the testbench must report, the paced
# phases predicted with strict alternation, whose turn order it must reject
# in the queued-rings case too, and an engine whose pending-result flag lost
# its reset, which only the power-up contents of tb-fit show
FIT_PLANTED_DIR := $(TB_BUILD)/fit_planted
FIT_PLANTED_RTL := $(filter-out rtl/fit/fit_engine.sv,$(FIT_RTL)) $(FIT_PLANTED_DIR)/fit_engine.sv

tb-fit-planted: $(FIT_BIN) $(FIT_RTL) $(FIT_CHECKS) $(FIT_TB) $(MODEL_LIB)
	$(FIT_BIN) --seed $(TB_SEED) --plant > $(TB_BUILD)/fit/planted.log; \
	  status=$$?; grep -m1 "planted record result mismatch" $(TB_BUILD)/fit/planted.log && test $$status -ne 0
	$(FIT_BIN) --seed $(TB_SEED) --plant-turn-order > $(TB_BUILD)/fit/planted_turns.log; \
	  status=$$?; grep -m1 "FAIL paced turn order" $(TB_BUILD)/fit/planted_turns.log && test $$status -ne 0
	grep -m1 "held one-ring event record .* turn order gives" $(TB_BUILD)/fit/planted_turns.log
	@mkdir -p $(FIT_PLANTED_DIR)
	sed "/if (rst) begin/,/end else begin/{/^ *solve_emit_pending *<= 1'b0;$$/d}" rtl/fit/fit_engine.sv > $(FIT_PLANTED_DIR)/fit_engine.sv
	! cmp -s rtl/fit/fit_engine.sv $(FIT_PLANTED_DIR)/fit_engine.sv
	$(VERILATOR) --cc --exe $(TB_VFLAGS) --top-module fit_engine --Mdir $(FIT_PLANTED_DIR) \
	  -CFLAGS "$(TB_CFLAGS) -I$(abspath $(TB_DIR)/fit)" \
	  $(FIT_PLANTED_RTL) $(FIT_CHECKS) $(abspath $(TB_DIR)/fit/fit_tb.cpp) $(abspath $(MODEL_LIB)) -o Vfit_engine
	@caught=0; for contents in $(TB_FIT_POWERUP); do \
	  $(FIT_PLANTED_DIR)/Vfit_engine --seed $(TB_SEED) --cases tests/cases/fit_records.txt $$contents \
	    > $(FIT_PLANTED_DIR)/planted.log; \
	  status=$$?; echo "$$contents: exit $$status"; \
	  grep -m1 -e "result mismatch" -e "result for no record" $(FIT_PLANTED_DIR)/planted.log && \
	    test $$status -ne 0 && caught=1; \
	done; test $$caught -eq 1

# Each rule of fit_engine_checks.sv on an engine copy that breaks it, where
# the check must fire: a record's last solve frees its context one step
# early, so a seed band clears the band limits 2 cycles after the band
# write; the solve's center written as the context's next token passes
# stage 6; and reads that land on the word being written, in the round
# passes of the hit memory, the pass flags and the token port. Outside CI.
FIT_ASSERT_DIR := $(TB_BUILD)/fit_assert_planted

fit_assert_end       := (solve_fail || solve_final) \&\& !solve_candidate
fit_assert_band      := s/if (solve_step\[STEP_READY\]) begin/if (solve_step[STEP_READY - 1] \&\& $(fit_assert_end) || solve_step[STEP_READY] \&\& !($(fit_assert_end))) begin/
fit_assert_reference := s/(solve_step\[STEP_CENTER\] || center_pending)/((p6_token \&\& p6_ctx == solve_ctx) || center_pending)/
fit_assert_hits      := s/{turn_kind == TURN_CAND, turn_ctx, issue_index\[5:0\]};/ram_write_address;/
fit_assert_flags     := s/assign kept_read_address = .*;/assign kept_read_address = kept_write_address;/
fit_assert_token     := s/assign ref_token_address = .*;/assign ref_token_address = ref_write_address;/

# $(1) plant, $(2) message that must appear
define fit_assert_run
@mkdir -p $(FIT_ASSERT_DIR)/$(1)
sed '$(fit_assert_$(1))' rtl/fit/fit_engine.sv > $(FIT_ASSERT_DIR)/$(1)/fit_engine.sv
! cmp -s rtl/fit/fit_engine.sv $(FIT_ASSERT_DIR)/$(1)/fit_engine.sv
$(VERILATOR) --cc --exe $(TB_VFLAGS) --top-module fit_engine --Mdir $(FIT_ASSERT_DIR)/$(1) \
  -CFLAGS "$(TB_CFLAGS) -I$(abspath $(TB_DIR)/fit)" \
  $(filter-out rtl/fit/fit_engine.sv,$(FIT_RTL)) $(FIT_ASSERT_DIR)/$(1)/fit_engine.sv $(FIT_CHECKS) \
  $(abspath $(TB_DIR)/fit/fit_tb.cpp) $(abspath $(MODEL_LIB)) -o Vfit_engine > $(FIT_ASSERT_DIR)/$(1)/build.log
$(FIT_ASSERT_DIR)/$(1)/Vfit_engine --seed $(TB_SEED) --cases tests/cases/fit_records.txt \
  > $(FIT_ASSERT_DIR)/$(1)/run.log 2>&1; \
  status=$$?; echo "$(1): exit $$status"; grep -m1 "$(2)" $(FIT_ASSERT_DIR)/$(1)/run.log && test $$status -ne 0
endef

tb-fit-assert-planted: $(FIT_RTL) $(FIT_CHECKS) $(FIT_TB) $(MODEL_LIB)
	$(call fit_assert_run,band,clears its band limits 2 cycles after the band write)
	$(call fit_assert_run,reference,changed in the cycle before its token read)
	$(call fit_assert_run,hits,hit memory word [0-9]* was read in the cycle it was written)
	$(call fit_assert_run,flags,pass flag [0-9]* is read in the cycle it is written)
	$(call fit_assert_run,token,reference word [0-9]* was read for the token port in the cycle it was written)

# top level, real pins, primitive models of the ECP5 cells

# The domain resets settle for 256 cycles instead of 4,096, which saves about
# 100 us of simulated time at the start of every test.
TB_TOP_PARAMS ?= -GSETTLE_BITS=8

TOP_RTL := $(TB_PKGS) $(filter-out $(TB_PKGS),$(sort $(wildcard rtl/*/*.sv))) $(sort $(wildcard sim/ecp5/*.v))
TOP_TB  := $(wildcard $(TB_DIR)/top/*.cpp $(TB_DIR)/top/*.h $(TB_DIR)/top/*.vlt $(TB_DIR)/common/*.h)
TOP_BIN := $(TB_BUILD)/top/Vrich_top

$(TOP_BIN): $(TOP_RTL) $(FIT_CHECKS) $(TOP_TB) $(MODEL_LIB)
	@mkdir -p $(TB_BUILD)/top
	$(VERILATOR) --cc --exe --timing --timescale 1ns/1ps --pins-inout-enables $(TB_VFLAGS) --top-module rich_top $(TB_TOP_PARAMS) \
	  --Mdir $(TB_BUILD)/top -CFLAGS "$(TB_CFLAGS) -I$(abspath $(TB_DIR)/top)" \
	  $(TB_DIR)/top/waits.vlt $(TOP_RTL) $(FIT_CHECKS) $(abspath $(wildcard $(TB_DIR)/top/*.cpp)) $(abspath $(MODEL_LIB)) -o Vrich_top

tb-top-short: $(TOP_BIN)
	$(TOP_BIN) --seed $(TB_SEED) --cases tests/cases --group short $(TB_TOP_ARGS)

# one spoiled primitive; a hit and a primitive hidden from the readings of
# queue drops and missing events, where no queue was full and no age limit
# was reached, which the bounds and the board's counters must both refuse;
# three spoiled readout datagram header fields; a port A header that
# mixes two register states; and the wait probe on a run too light for any
# record to queue behind another, then with a record and a ring hidden from it
tb-top-planted: $(TOP_BIN)
	$(TOP_BIN) --seed $(TB_SEED) nominal +plant > $(TB_BUILD)/top/planted.log; \
	  status=$$?; grep -m1 "primitive 0 differs" $(TB_BUILD)/top/planted.log && test $$status -ne 0
	$(TOP_BIN) --seed $(TB_SEED) stalls +queue_full_from_wire +missing_from_wire +read_overload_counters \
	  +plant_queue_drop +plant_missing > $(TB_BUILD)/top/overload_planted.log; \
	  status=$$?; grep -m1 "missing from the merged stream, while its queue held" $(TB_BUILD)/top/overload_planted.log && \
	  grep -m1 "never sent, but the next primitive left" $(TB_BUILD)/top/overload_planted.log && \
	  grep -m1 "link 0 queue-full drops counter reads 0, the wire shows 1 to 1" $(TB_BUILD)/top/overload_planted.log && \
	  grep -m1 "missing counter reads 0, the wire shows 1 events skipped" $(TB_BUILD)/top/overload_planted.log && \
	  test $$status -ne 0
	$(TOP_BIN) --seed $(TB_SEED) readout +plant_readout_header > $(TB_BUILD)/top/readout_planted.log; \
	  status=$$?; grep -m1 "readout datagram 0 .*: first sequence 1, expected 0" $(TB_BUILD)/top/readout_planted.log && \
	  grep -m1 "readout datagram 0 .*: record count" $(TB_BUILD)/top/readout_planted.log && \
	  grep -m1 "readout datagram 1 .*: continuation flag without a record cut" $(TB_BUILD)/top/readout_planted.log && \
	  test $$status -ne 0
	$(TOP_BIN) --seed $(TB_SEED) --scale 0.25 port_a_header_writes +plant_port_a_header > $(TB_BUILD)/top/header_planted.log; \
	  status=$$?; grep -m1 " [1-9][0-9]* frames mixing register states" $(TB_BUILD)/top/header_planted.log && \
	  test $$status -ne 0
	$(TOP_BIN) --seed $(TB_SEED) nominal +report_waits > $(TB_BUILD)/top/waits_planted.log; \
	  status=$$?; grep -m1 "no record waited in an engine input queue behind another one" $(TB_BUILD)/top/waits_planted.log && \
	  test $$status -ne 0
	$(TOP_BIN) --seed $(TB_SEED) --group worst +plant_wait_probe > $(TB_BUILD)/top/waits_probe_planted.log; \
	  status=$$?; grep -m1 "wait probe: [0-9]* errors, the first: engine 0 took a header" $(TB_BUILD)/top/waits_probe_planted.log && \
	  grep -m1 "wait probe: [0-9]* errors, the first: engine [0-7] loaded ring" $(TB_BUILD)/top/waits_probe_planted.log && \
	  test $$status -ne 0

# the merger's SOB spacing assertion, which must pass at five cycles and fire at four
tb-merge-sob-spacing:
	BUILD=$(BUILD) sh tb/merge/sob_spacing.sh

# the register bus test with one expected read value spoiled, which must fail
tb-top-host-planted: $(TOP_BIN)
	$(TOP_BIN) --seed $(TB_SEED) host_registers +plant_host > $(TB_BUILD)/top/host_planted.log; \
	  status=$$?; grep -m1 "read .* gives .*, expected" $(TB_BUILD)/top/host_planted.log && test $$status -ne 0

# the readout test at the fast and slow SRAM corners, and on a board a whole
# clock slower than budgeted, where it must fail
tb-top-sram: $(TOP_BIN)
	$(TOP_BIN) --seed $(TB_SEED) readout +sram_corner=fast
	$(TOP_BIN) --seed $(TB_SEED) readout +sram_corner=slow
	$(TOP_BIN) --seed $(TB_SEED) readout +sram_corner=broken > $(TB_BUILD)/top/sram_broken.log; \
	  status=$$?; grep -m1 "driven from both sides" $(TB_BUILD)/top/sram_broken.log && test $$status -ne 0

tb-top-long: $(TOP_BIN)
	$(TOP_BIN) --seed $(TB_SEED) --cases tests/cases --group long $(TB_TOP_ARGS)

# the worst admissible episode: full-rate episode with 64-hit multi-ring
# events at 3 in 20 from 50 us on, every counter of loss and the deadline zero
tb-top-worst: $(TOP_BIN)
	$(TOP_BIN) --seed $(TB_SEED) --group worst $(TB_TOP_ARGS)

# 2 MHz of events and 100 kHz of accepts until the SRAM has wrapped, 15 ms
# of board time and about 18 minutes on one core, outside CI
tb-top-sustained: $(TOP_BIN)
	set -o pipefail; $(TOP_BIN) --seed $(TB_SEED) sustained $(TB_TOP_ARGS) | tee $(TB_BUILD)/top/sustained.log

# line coverage of rtl/, from instrumented builds in their own folder
TB_COVERAGE_BUILD := $(TB_BUILD)/coverage

tb-coverage:
	python3 $(TB_DIR)/common/rtl_coverage.py --self-test
	@mkdir -p $(TB_COVERAGE_BUILD)/top/data
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) TB_COVERAGE=1 TB_BUILD=$(TB_COVERAGE_BUILD) \
	  TB_TOP_ARGS=+coverage_dir=$(abspath $(TB_COVERAGE_BUILD)/top/data) tb-fit tb-top-short; \
	  status=$$?; \
	  python3 $(TB_DIR)/common/rtl_coverage.py --per-file --minimum 90 \
	    $(TB_COVERAGE_BUILD)/fit/coverage.dat $(TB_COVERAGE_BUILD)/top/data; \
	  covered=$$?; \
	  test $$status -eq 0 -a $$covered -eq 0
