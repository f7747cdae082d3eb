# Merge unit testbench against the model's merge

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

MERGE_TB_RTL := rtl/rich_pkg.sv rtl/merge/merge_pkg.sv $(sort $(wildcard rtl/common/*.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/merge/*.sv)))
MERGE_TB_SRC := tb/merge/merge_tb.cpp
MERGE_TB_BIN := $(UNIT_BUILD)/merge/Vmerge_unit

.PHONY: tb-merge tb-merge-planted

# The bench reads registers of link_queue by their flattened names, so every
# module is inlined (--inline-mult -1), whatever its size.
# Verilator's own make does not relink when only the model library changed,
# so the old binary is removed first.
$(MERGE_TB_BIN): $(MERGE_TB_RTL) $(MERGE_TB_SRC) $(wildcard tb/common/*.h) $(MODEL_LIB)
	@mkdir -p $(UNIT_BUILD)/merge
	@rm -f $@
	$(VERILATOR) --cc --exe $(UNIT_VFLAGS) --inline-mult -1 --top-module merge_unit \
	  --Mdir $(UNIT_BUILD)/merge -CFLAGS "$(UNIT_CFLAGS)" \
	  $(MERGE_TB_RTL) $(abspath $(MERGE_TB_SRC)) $(abspath $(MODEL_LIB)) -o Vmerge_unit

tb-merge: $(MERGE_TB_BIN)
	$(MERGE_TB_BIN) --seed $(UNIT_SEED) --cases tests/cases

# Planted faults the testbench must report: an expected word spoiled, a model
# whose first committed header sets the merge slot, and a unit with two faults
# of its own, a merger whose later, older header no longer replaces its
# candidate (header_race) and link queues whose q_full ignores the group
# reset (group_reset) and falls while a burst lost whole goes on (queue_full)
MERGE_PLANTED_DIR := $(UNIT_BUILD)/merge_planted
MERGE_PLANTED_RTL := $(filter-out rtl/merge/merger.sv rtl/merge/link_queue.sv,$(MERGE_TB_RTL)) \
                     $(MERGE_PLANTED_DIR)/merger.sv $(MERGE_PLANTED_DIR)/link_queue.sv

tb-merge-planted: $(MERGE_TB_BIN)
	$(MERGE_TB_BIN) --seed $(UNIT_SEED) traffic +plant > $(UNIT_BUILD)/merge/planted.log; \
	  status=$$?; grep -m1 "latency buffer word .* differs" $(UNIT_BUILD)/merge/planted.log && test $$status -ne 0
	$(MERGE_TB_BIN) --seed $(UNIT_SEED) header_race +first_header > $(UNIT_BUILD)/merge/first_header.log; \
	  status=$$?; grep -m1 "latency buffer word .* differs: mark slot 802" $(UNIT_BUILD)/merge/first_header.log && \
	  test $$status -ne 0
	@mkdir -p $(MERGE_PLANTED_DIR)
	sed "s/head_header\[i\] && (!slot_candidate || head_older\[i\]);/head_header[i] \&\& !slot_candidate;/" \
	  rtl/merge/merger.sv > $(MERGE_PLANTED_DIR)/merger.sv
	! cmp -s rtl/merge/merger.sv $(MERGE_PLANTED_DIR)/merger.sv
	sed "s/assign q_full *= queue_rst || full || lost;/assign q_full = full;/" rtl/merge/link_queue.sv > $(MERGE_PLANTED_DIR)/link_queue.sv
	! cmp -s rtl/merge/link_queue.sv $(MERGE_PLANTED_DIR)/link_queue.sv
	@rm -f $(MERGE_PLANTED_DIR)/Vmerge_unit
	$(VERILATOR) --cc --exe $(UNIT_VFLAGS) --inline-mult -1 --top-module merge_unit \
	  --Mdir $(MERGE_PLANTED_DIR) -CFLAGS "$(UNIT_CFLAGS)" \
	  $(MERGE_PLANTED_RTL) $(abspath $(MERGE_TB_SRC)) $(abspath $(MODEL_LIB)) -o Vmerge_unit
	$(MERGE_PLANTED_DIR)/Vmerge_unit --seed $(UNIT_SEED) header_race group_reset queue_full > $(MERGE_PLANTED_DIR)/planted.log; \
	  status=$$?; grep -m1 "merge slot 803, expected 802" $(MERGE_PLANTED_DIR)/planted.log && \
	  grep -m1 "q_full low during or right after group_rst" $(MERGE_PLANTED_DIR)/planted.log && \
	  grep -m1 "pushes of bursts lost whole found room" $(MERGE_PLANTED_DIR)/planted.log && test $$status -ne 0

# A channel map that takes writes only from the second cycle after a sys_clk
# reset, and link queues whose commit number is cleared by a link reset while
# it crosses, which channel_map and link_reset_commit must report
MERGE_RESET_DIR := $(UNIT_BUILD)/merge_planted_resets
MERGE_RESET_RTL := $(filter-out rtl/merge/channel_map.sv rtl/merge/link_queue.sv,$(MERGE_TB_RTL)) \
                   $(MERGE_RESET_DIR)/channel_map.sv $(MERGE_RESET_DIR)/link_queue.sv

.PHONY: tb-merge-planted-resets

tb-merge-planted-resets: $(MERGE_TB_BIN)
	@mkdir -p $(MERGE_RESET_DIR)
	sed -e 's/^  always_ff @(posedge sys_clk)$$/  logic sys_rst_late;\n  always_ff @(posedge sys_clk) sys_rst_late <= sys_rst;\n\n  always_ff @(posedge sys_clk)/' \
	  -e 's/if (write_enable \&\& !sys_rst) map/if (write_enable \&\& !sys_rst \&\& !sys_rst_late) map/' \
	  rtl/merge/channel_map.sv > $(MERGE_RESET_DIR)/channel_map.sv
	grep -q "sys_rst_late <= sys_rst" $(MERGE_RESET_DIR)/channel_map.sv
	grep -q "!sys_rst_late) map" $(MERGE_RESET_DIR)/channel_map.sv
	sed "s/    if (queue_rst) commit_gray <= '0;/    if (queue_rst || link_down) commit_gray <= '0;/" \
	  rtl/merge/link_queue.sv > $(MERGE_RESET_DIR)/link_queue.sv
	! cmp -s rtl/merge/link_queue.sv $(MERGE_RESET_DIR)/link_queue.sv
	@rm -f $(MERGE_RESET_DIR)/Vmerge_unit
	$(VERILATOR) --cc --exe $(UNIT_VFLAGS) --inline-mult -1 --top-module merge_unit \
	  --Mdir $(MERGE_RESET_DIR) -CFLAGS "$(UNIT_CFLAGS)" \
	  $(MERGE_RESET_RTL) $(abspath $(MERGE_TB_SRC)) $(abspath $(MODEL_LIB)) -o Vmerge_unit
	$(MERGE_RESET_DIR)/Vmerge_unit --seed $(UNIT_SEED) channel_map link_reset_commit > $(MERGE_RESET_DIR)/planted.log; \
	  status=$$?; grep -m1 "grouper hits carry wrong coordinates" $(MERGE_RESET_DIR)/planted.log && \
	  grep -m1 "link_reset_commit: .* [1-9][0-9]* failed" $(MERGE_RESET_DIR)/planted.log && test $$status -ne 0
