# Latency buffer and ZBT controller testbenches: Verilator, ZBT model at five delay corners

BUFFER_RTL := rtl/rich_pkg.sv rtl/buffer/buffer_pkg.sv $(wildcard rtl/common/*.sv) \
              $(filter-out %_pkg.sv,$(wildcard rtl/buffer/*.sv)) sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/DP16KD.v
BUFFER_TB  := tb/buffer/buffer_tb.cpp tb/common/zbt_sram.h
ZBT_TB     := tb/buffer/zbt_tb.cpp tb/common/zbt_sram.h
BUFFER_OUT ?= build/tb/buffer
BUFFER_VFLAGS := --cc --exe --build -j $(TB_JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                 -CFLAGS "-O2 -I$(abspath tb/common)"
BUFFER_CORNERS := typical fast slow early_enable late_enable

.PHONY: tb-buffer tb-buffer-planted

$(BUFFER_OUT)/gap/Vlatency_buffer: $(BUFFER_RTL) $(BUFFER_TB)
	@mkdir -p $(@D)
	verilator $(BUFFER_VFLAGS) --top-module latency_buffer --Mdir $(@D) $(BUFFER_RTL) $(abspath tb/buffer/buffer_tb.cpp) -o Vlatency_buffer

# Without the write-to-read gap, reads follow writes directly.
$(BUFFER_OUT)/no_gap/Vlatency_buffer: $(BUFFER_RTL) $(BUFFER_TB)
	@mkdir -p $(@D)
	verilator $(BUFFER_VFLAGS) --top-module latency_buffer -GWRITE_READ_GAP=0 --Mdir $(@D) $(BUFFER_RTL) $(abspath tb/buffer/buffer_tb.cpp) -o Vlatency_buffer

$(BUFFER_OUT)/zbt/Vzbt_controller: $(BUFFER_RTL) $(ZBT_TB)
	@mkdir -p $(@D)
	verilator $(BUFFER_VFLAGS) --top-module zbt_controller --Mdir $(@D) $(BUFFER_RTL) $(abspath tb/buffer/zbt_tb.cpp) -o Vzbt_controller

# the controller without the read-to-write gap, as it was before the gap
$(BUFFER_OUT)/no_read_gap/Vzbt_controller: $(BUFFER_RTL) $(ZBT_TB)
	@mkdir -p $(@D)
	verilator $(BUFFER_VFLAGS) --top-module zbt_controller -GREAD_WRITE_GAP=0 --Mdir $(@D) $(BUFFER_RTL) $(abspath tb/buffer/zbt_tb.cpp) -o Vzbt_controller

tb-buffer: $(BUFFER_OUT)/gap/Vlatency_buffer $(BUFFER_OUT)/no_gap/Vlatency_buffer $(BUFFER_OUT)/zbt/Vzbt_controller
	@seed=0; for corner in $(BUFFER_CORNERS); do seed=$$((seed + 1)); \
	  echo "latency buffer, seed $$seed, $$corner corner"; \
	  $(BUFFER_OUT)/gap/Vlatency_buffer --seed $$seed --corner $$corner || exit 1; \
	  echo "ZBT controller, seed $$seed, $$corner corner"; \
	  $(BUFFER_OUT)/zbt/Vzbt_controller --seed $$seed --corner $$corner || exit 1; \
	done
	$(BUFFER_OUT)/no_gap/Vlatency_buffer --seed 1 --allow-write-read
	@failed=0; for slot in 0xb84df8 0x52e6cf; do \
	  $(BUFFER_OUT)/gap/Vlatency_buffer --seed 1 --first-accept $$slot || failed=1; \
	done; test $$failed -eq 0

# Each run must fail, and with the expected report: a board a whole clock
# slower than budgeted, reads right after writes, the SRAM and our drivers
# on the bus together at a read-to-write turn, and a first write after a
# reset that comes one cycle late.
tb-buffer-planted: $(BUFFER_OUT)/gap/Vlatency_buffer $(BUFFER_OUT)/no_gap/Vlatency_buffer \
                   $(BUFFER_OUT)/zbt/Vzbt_controller $(BUFFER_OUT)/no_read_gap/Vzbt_controller
	$(BUFFER_OUT)/gap/Vlatency_buffer --seed 1 --corner broken > $(BUFFER_OUT)/broken.log; \
	  status=$$?; grep -m1 "FAIL at" $(BUFFER_OUT)/broken.log && test $$status -ne 0
	$(BUFFER_OUT)/no_gap/Vlatency_buffer --seed 1 > $(BUFFER_OUT)/no_gap.log; \
	  status=$$?; grep -m1 "reads directly after writes" $(BUFFER_OUT)/no_gap.log && test $$status -ne 0
	$(BUFFER_OUT)/no_read_gap/Vzbt_controller --seed 4 --corner early_enable > $(BUFFER_OUT)/no_read_gap.log; \
	  status=$$?; grep -m1 "at a read-to-write turn" $(BUFFER_OUT)/no_read_gap.log && test $$status -ne 0
	$(BUFFER_OUT)/zbt/Vzbt_controller --seed 1 --plant-late-request > $(BUFFER_OUT)/late_request.log; \
	  status=$$?; grep -m1 "cycles after the reset ended instead of 1" $(BUFFER_OUT)/late_request.log && test $$status -ne 0
