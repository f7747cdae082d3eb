# Reset, first-cycle and counter benches of single units, in SystemVerilog

RESET_BUILD  ?= $(BUILD)/reset
RESET_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
RESET_COMMON := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv \
                rtl/common/gray_decode.sv rtl/common/gray_sync.sv rtl/common/bus_sync.sv rtl/common/dc_fifo.sv

.PHONY: tb-reset tb-reset-planted tb-reset-powerup tb-reset-powerup-planted \
        tb-reset-sys-counters tb-reset-sys-counters-planted

tb-reset: tb-reset-powerup tb-reset-sys-counters
tb-reset-planted: tb-reset-powerup-planted tb-reset-sys-counters-planted

# commit FIFO and port A from random power-up, twenty seeds

POWERUP_RTL := rtl/rich_pkg.sv rtl/mac/mac_pkg.sv $(RESET_COMMON) rtl/mac/prim_packer.sv rtl/mac/udp_tx.sv \
               rtl/mac/latency_monitor.sv rtl/common/skid_buffer.sv sim/ecp5/DP16KD.v
POWERUP_SEEDS := $(shell seq 1 20)

$(RESET_BUILD)/powerup/powerup_tb: $(POWERUP_RTL) rtl/group/commit_fifo.sv rtl/mac/port_a_tx.sv tb/reset/powerup_tb.sv
	@mkdir -p $(RESET_BUILD)/powerup
	verilator $(RESET_VFLAGS) --top-module powerup_tb --Mdir $(RESET_BUILD)/powerup/obj -o ../powerup_tb \
	  $(POWERUP_RTL) rtl/group/commit_fifo.sv rtl/mac/port_a_tx.sv tb/reset/powerup_tb.sv > $(RESET_BUILD)/powerup/build.log 2>&1 || { tail -20 $(RESET_BUILD)/powerup/build.log; false; }

tb-reset-powerup: $(RESET_BUILD)/powerup/powerup_tb
	@fired=0; for seed in $(POWERUP_SEEDS); do \
	  $< +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+error+limit+100 > $(RESET_BUILD)/powerup/seed$$seed.log 2>&1; \
	  grep -q "powerup_tb: done" $(RESET_BUILD)/powerup/seed$$seed.log || { echo "seed $$seed: did not finish"; fired=1; }; \
	  grep "Assertion failed\|%Error" $(RESET_BUILD)/powerup/seed$$seed.log && fired=1; \
	done; test $$fired -eq 0 && echo "powerup: $(words $(POWERUP_SEEDS)) random power-up seeds, no assertion fired"

# the same with the reset gate of both assertions taken out, which must fire
tb-reset-powerup-planted: $(POWERUP_RTL) rtl/group/commit_fifo.sv rtl/mac/port_a_tx.sv tb/reset/powerup_tb.sv
	@mkdir -p $(RESET_BUILD)/powerup_planted
	sed 's/ && reset_seen) begin/) begin/' rtl/group/commit_fifo.sv > $(RESET_BUILD)/powerup_planted/commit_fifo.sv
	sed 's/if (reset_seen \&\& /if (/' rtl/mac/port_a_tx.sv > $(RESET_BUILD)/powerup_planted/port_a_tx.sv
	! cmp -s rtl/group/commit_fifo.sv $(RESET_BUILD)/powerup_planted/commit_fifo.sv
	! cmp -s rtl/mac/port_a_tx.sv $(RESET_BUILD)/powerup_planted/port_a_tx.sv
	verilator $(RESET_VFLAGS) --top-module powerup_tb --Mdir $(RESET_BUILD)/powerup_planted/obj -o ../powerup_tb \
	  $(POWERUP_RTL) $(RESET_BUILD)/powerup_planted/commit_fifo.sv $(RESET_BUILD)/powerup_planted/port_a_tx.sv \
	  tb/reset/powerup_tb.sv > $(RESET_BUILD)/powerup_planted/build.log 2>&1 || { tail -20 $(RESET_BUILD)/powerup_planted/build.log; false; }
	@for seed in $(POWERUP_SEEDS); do \
	  $(RESET_BUILD)/powerup_planted/powerup_tb +verilator+rand+reset+2 +verilator+seed+$$seed +verilator+error+limit+100 2>&1; \
	done > $(RESET_BUILD)/powerup_planted/run.log; \
	grep -m1 "commit_fifo: overrun" $(RESET_BUILD)/powerup_planted/run.log && \
	grep -m1 "port_a_tx: frame started" $(RESET_BUILD)/powerup_planted/run.log

# sys_counters: snapshots against our own counts with events four cycles
# apart and two resets, from zero and from random power-up contents, and the
# spacing assertion, which must fire at three

$(RESET_BUILD)/sys_counters/sys_counters_tb: rtl/host/sys_counters.sv tb/reset/sys_counters_tb.sv
	@mkdir -p $(RESET_BUILD)/sys_counters
	verilator $(RESET_VFLAGS) --top-module sys_counters_tb --Mdir $(RESET_BUILD)/sys_counters/obj -o ../sys_counters_tb \
	  $^ > $(RESET_BUILD)/sys_counters/build.log 2>&1 || { tail -20 $(RESET_BUILD)/sys_counters/build.log; false; }

tb-reset-sys-counters: $(RESET_BUILD)/sys_counters/sys_counters_tb
	$< +gap=4 > $(RESET_BUILD)/sys_counters/gap4.log 2>&1 || { cat $(RESET_BUILD)/sys_counters/gap4.log; false; }
	grep "gap 4, 40 snapshots, 0 errors" $(RESET_BUILD)/sys_counters/gap4.log
	! grep "Assertion failed" $(RESET_BUILD)/sys_counters/gap4.log
	@for seed in 1 2 3; do \
	  log=$(RESET_BUILD)/sys_counters/powerup$$seed.log; \
	  $< +gap=4 +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep "gap 4, 40 snapshots, 0 errors" $$log || exit 1; \
	  ! grep "Assertion failed" $$log || exit 1; \
	done

tb-reset-sys-counters-planted: $(RESET_BUILD)/sys_counters/sys_counters_tb
	! $< +gap=3 > $(RESET_BUILD)/sys_counters/gap3.log 2>&1
	grep -m1 "sys_counters: events of counter .* only 3 cycles apart" $(RESET_BUILD)/sys_counters/gap3.log

# gray_sync with 0.45 ns of routing skew per Gray bit and 300 source resets at
# random instants, then a copy without the hold in the source reset, which must
# show values that the counter never held. Both are built with the decode in
# one and in two destination cycles.

GRAY_SKEW := -e 's/\.d(src_gray)/.d(src_skewed)/' \
  -e 's/^  logic \[WIDTH-1:0\] src_gray, dst_gray;$$/  logic [WIDTH-1:0] src_gray, dst_gray, src_skewed;\n  for (genvar i = 0; i < WIDTH; i++) begin : skew\n    assign \#(`SKEW_STEP * i) src_skewed[i] = src_gray[i];\n  end/'
GRAY_TB_RTL := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/gray_decode.sv

.PHONY: tb-reset-gray-sync tb-reset-gray-sync-planted
tb-reset: tb-reset-gray-sync
tb-reset-planted: tb-reset-gray-sync-planted

$(RESET_BUILD)/gray_sync/%/gray_sync_tb: rtl/common/gray_sync.sv $(GRAY_TB_RTL) tb/reset/gray_sync_tb.sv
	@mkdir -p $(RESET_BUILD)/gray_sync/$*
	sed $(GRAY_SKEW) $(if $(findstring planted,$*),-e 's/dst_rst || source_held;/dst_rst;/') rtl/common/gray_sync.sv \
	  > $(RESET_BUILD)/gray_sync/$*/gray_sync.sv
	grep -q "src_skewed\[i\] = src_gray" $(RESET_BUILD)/gray_sync/$*/gray_sync.sv
	$(if $(findstring planted,$*),! grep -q "dst_rst || source_held" $(RESET_BUILD)/gray_sync/$*/gray_sync.sv)
	verilator $(RESET_VFLAGS) --timescale 1ns/1ps +define+SKEW_STEP=0.45 --top-module gray_sync_tb \
	  -GDECODE_CYCLES=$(if $(findstring staged,$*),2,1) \
	  --Mdir $(RESET_BUILD)/gray_sync/$*/obj -o ../gray_sync_tb \
	  $(GRAY_TB_RTL) $(RESET_BUILD)/gray_sync/$*/gray_sync.sv tb/reset/gray_sync_tb.sv \
	  > $(RESET_BUILD)/gray_sync/$*/build.log 2>&1 || { tail -20 $(RESET_BUILD)/gray_sync/$*/build.log; false; }

tb-reset-gray-sync: $(RESET_BUILD)/gray_sync/skewed/gray_sync_tb $(RESET_BUILD)/gray_sync/skewed_staged/gray_sync_tb
	for variant in skewed skewed_staged; do \
	  $(RESET_BUILD)/gray_sync/$$variant/gray_sync_tb > $(RESET_BUILD)/gray_sync/$$variant/run.log 2>&1 \
	    || { tail -20 $(RESET_BUILD)/gray_sync/$$variant/run.log; exit 1; }; \
	  grep "300 resets, .* 0 errors" $(RESET_BUILD)/gray_sync/$$variant/run.log || exit 1; \
	done

tb-reset-gray-sync-planted: $(RESET_BUILD)/gray_sync/planted/gray_sync_tb $(RESET_BUILD)/gray_sync/planted_staged/gray_sync_tb
	for variant in planted planted_staged; do \
	  ! $(RESET_BUILD)/gray_sync/$$variant/gray_sync_tb > $(RESET_BUILD)/gray_sync/$$variant/run.log 2>&1 || exit 1; \
	  grep -m1 "copy .* counter 0, .* in reset 1" $(RESET_BUILD)/gray_sync/$$variant/run.log || exit 1; \
	  grep "300 resets, .* [1-9][0-9]* errors" $(RESET_BUILD)/gray_sync/$$variant/run.log || exit 1; \
	done

# histogram clears against domain resets, then a copy whose clear handshake is
# also reset by the domain reset, which must fail

HIST_TB_RTL := rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/block_ram.sv rtl/common/tiled_ram.sv \
               sim/ecp5/DP16KD.v
HIST_PLANT  := 's/\.rst_in(sys_rst), \.rst_out(handshake_rst)/.rst_in(sys_rst || feed_rst), .rst_out(handshake_rst)/'

.PHONY: tb-reset-histogram tb-reset-histogram-planted
tb-reset: tb-reset-histogram
tb-reset-planted: tb-reset-histogram-planted

$(RESET_BUILD)/histogram/%/histogram_tb: rtl/host/histogram.sv $(HIST_TB_RTL) tb/reset/histogram_tb.sv
	@mkdir -p $(RESET_BUILD)/histogram/$*
	sed $(if $(filter planted,$*),$(HIST_PLANT),'') rtl/host/histogram.sv > $(RESET_BUILD)/histogram/$*/histogram.sv
	$(if $(filter planted,$*),! cmp -s rtl/host/histogram.sv $(RESET_BUILD)/histogram/$*/histogram.sv)
	verilator $(RESET_VFLAGS) --timescale 1ns/1ps --top-module histogram_tb --Mdir $(RESET_BUILD)/histogram/$*/obj \
	  -o ../histogram_tb $(HIST_TB_RTL) $(RESET_BUILD)/histogram/$*/histogram.sv tb/reset/histogram_tb.sv \
	  > $(RESET_BUILD)/histogram/$*/build.log 2>&1 || { tail -20 $(RESET_BUILD)/histogram/$*/build.log; false; }

tb-reset-histogram: $(RESET_BUILD)/histogram/rtl/histogram_tb
	$< > $(RESET_BUILD)/histogram/rtl/run.log 2>&1 || { cat $(RESET_BUILD)/histogram/rtl/run.log; false; }
	grep "histogram_tb: 15 checks, 0 failed" $(RESET_BUILD)/histogram/rtl/run.log

tb-reset-histogram-planted: $(RESET_BUILD)/histogram/planted/histogram_tb
	! $< > $(RESET_BUILD)/histogram/planted/run.log 2>&1
	grep -m1 "FAIL HIST_CLEAR still busy after the reset" $(RESET_BUILD)/histogram/planted/run.log
	grep -m1 "FAIL reset without a clear" $(RESET_BUILD)/histogram/planted/run.log

# register file accesses in the first cycle after the sys_clk and group_clk
# resets and the setting floors and ceiling, then a copy that latches the
# address only once it has run a cycle and has no floors or ceiling, which
# must fail

RESET_PKGS := rtl/rich_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv))
REGS_TB_RTL := $(RESET_PKGS) rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/bus_sync.sv \
               rtl/common/block_ram.sv rtl/common/tiled_ram.sv sim/ecp5/DP16KD.v
REGS_PLANT  := -e "s/            addr  <= access_addr;/            addr  <= running ? access_addr : '0;/" \
               -e "s/    keep_floor <= word_select\[KEEP_HITS_WORD\] \&\& wdata\[6:0\] == '0;/    keep_floor <= 1'b0;/" \
               -e "s/    loss_floor <= word_select\[CLOCK_LOSS_WORD\] \&\& wdata\[15:2\] == '0;/    loss_floor <= 1'b0;/" \
               -e "s/    budget_ceiling <= word_select\[BUDGET_WORD\] \&\& wdata\[15:0\] > builder_pkg::BUDGET_CEILING;/    budget_ceiling <= 1'b0;/"

.PHONY: tb-reset-register-bus tb-reset-register-bus-planted
tb-reset: tb-reset-register-bus
tb-reset-planted: tb-reset-register-bus-planted

$(RESET_BUILD)/register_bus/%/register_bus_tb: rtl/host/config_regs.sv $(REGS_TB_RTL) tb/reset/register_bus_tb.sv
	@mkdir -p $(RESET_BUILD)/register_bus/$*
	sed $(if $(filter planted,$*),$(REGS_PLANT),'') rtl/host/config_regs.sv > $(RESET_BUILD)/register_bus/$*/config_regs.sv
	$(if $(filter planted,$*),! cmp -s rtl/host/config_regs.sv $(RESET_BUILD)/register_bus/$*/config_regs.sv)
	$(if $(filter planted,$*),grep -q "keep_floor <= 1'b0;" $(RESET_BUILD)/register_bus/$*/config_regs.sv)
	$(if $(filter planted,$*),grep -q "loss_floor <= 1'b0;" $(RESET_BUILD)/register_bus/$*/config_regs.sv)
	$(if $(filter planted,$*),grep -q "budget_ceiling <= 1'b0;" $(RESET_BUILD)/register_bus/$*/config_regs.sv)
	verilator $(RESET_VFLAGS) --timescale 1ns/1ps --top-module register_bus_tb --Mdir $(RESET_BUILD)/register_bus/$*/obj \
	  -o ../register_bus_tb $(REGS_TB_RTL) $(RESET_BUILD)/register_bus/$*/config_regs.sv tb/reset/register_bus_tb.sv \
	  > $(RESET_BUILD)/register_bus/$*/build.log 2>&1 || { tail -20 $(RESET_BUILD)/register_bus/$*/build.log; false; }

tb-reset-register-bus: $(RESET_BUILD)/register_bus/rtl/register_bus_tb
	$< > $(RESET_BUILD)/register_bus/rtl/run.log 2>&1 || { cat $(RESET_BUILD)/register_bus/rtl/run.log; false; }
	grep "register_bus_tb: 43 checks, 0 failed" $(RESET_BUILD)/register_bus/rtl/run.log

tb-reset-register-bus-planted: $(RESET_BUILD)/register_bus/planted/register_bus_tb
	! $< > $(RESET_BUILD)/register_bus/planted/run.log 2>&1
	grep -m1 "FAIL first-cycle read of VERSION" $(RESET_BUILD)/register_bus/planted/run.log
	grep -m1 "FAIL keep_hits written as 0 reads 0" $(RESET_BUILD)/register_bus/planted/run.log
	grep -m1 "FAIL clock-loss limit written as 2 reads 2" $(RESET_BUILD)/register_bus/planted/run.log
	grep -m1 "FAIL budget written as 65535 reads 65535" $(RESET_BUILD)/register_bus/planted/run.log

# accept frames in the first exp_clk cycle after each reset, then a copy whose
# line synchronizer comes out of reset high, which must fail

ACCEPT_TB_RTL := rtl/rich_pkg.sv rtl/buffer/buffer_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
                 rtl/common/gray_decode.sv rtl/common/gray_sync.sv rtl/common/dc_fifo.sv
ACCEPT_PLANT  := "s/  sync_bit line_sync (/  sync_bit \#(.RESET_VALUE(1'b1)) line_sync (/"

.PHONY: tb-reset-accept tb-reset-accept-planted
tb-reset: tb-reset-accept
tb-reset-planted: tb-reset-accept-planted

$(RESET_BUILD)/accept/%/accept_tb: rtl/buffer/accept_decoder.sv $(ACCEPT_TB_RTL) tb/reset/accept_tb.sv
	@mkdir -p $(RESET_BUILD)/accept/$*
	sed $(if $(filter planted,$*),$(ACCEPT_PLANT),'') rtl/buffer/accept_decoder.sv > $(RESET_BUILD)/accept/$*/accept_decoder.sv
	$(if $(filter planted,$*),! cmp -s rtl/buffer/accept_decoder.sv $(RESET_BUILD)/accept/$*/accept_decoder.sv)
	verilator $(RESET_VFLAGS) --timescale 1ns/1ps --top-module accept_tb --Mdir $(RESET_BUILD)/accept/$*/obj \
	  -o ../accept_tb $(ACCEPT_TB_RTL) $(RESET_BUILD)/accept/$*/accept_decoder.sv tb/reset/accept_tb.sv \
	  > $(RESET_BUILD)/accept/$*/build.log 2>&1 || { tail -20 $(RESET_BUILD)/accept/$*/build.log; false; }

tb-reset-accept: $(RESET_BUILD)/accept/rtl/accept_tb
	$< > $(RESET_BUILD)/accept/rtl/run.log 2>&1 || { cat $(RESET_BUILD)/accept/rtl/run.log; false; }
	grep "accept_tb: 5 checks, 0 failed" $(RESET_BUILD)/accept/rtl/run.log

tb-reset-accept-planted: $(RESET_BUILD)/accept/planted/accept_tb
	! $< > $(RESET_BUILD)/accept/planted/run.log 2>&1
	grep -m1 "FAIL frame sent in the first cycle after the exp_clk reset" $(RESET_BUILD)/accept/planted/run.log

# port A and port B transmit: items in the first cycle after the sys_clk reset
# and after a reset in mid-frame, against reference frames; then copies whose
# input register or readout buffer flags come out of reset set, which must fail

TX_TB_RTL := $(RESET_PKGS) rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/mac/udp_tx.sv \
             rtl/mac/latency_monitor.sv rtl/mac/port_a_tx.sv rtl/host/port_b_tx.sv rtl/common/block_ram.sv \
             rtl/common/tiled_ram.sv rtl/common/skid_buffer.sv sim/ecp5/DP16KD.v
TX_PLANT_A := 's/    if (rst)                            hold_valid <= 1.b0;/    if (rst) hold_valid <= 1'"'"'b1;/'
TX_PLANT_B := "s/      ready           <= '0;/      ready           <= '1;/"

.PHONY: tb-reset-transmit tb-reset-transmit-planted
tb-reset: tb-reset-transmit
tb-reset-planted: tb-reset-transmit-planted

$(RESET_BUILD)/transmit/%/transmit_tb: rtl/mac/prim_packer.sv rtl/host/readout_packer.sv $(TX_TB_RTL) tb/reset/transmit_tb.sv
	@mkdir -p $(RESET_BUILD)/transmit/$*
	sed $(if $(filter planted,$*),$(TX_PLANT_A),'') rtl/mac/prim_packer.sv > $(RESET_BUILD)/transmit/$*/prim_packer.sv
	sed $(if $(filter planted,$*),$(TX_PLANT_B),'') rtl/host/readout_packer.sv > $(RESET_BUILD)/transmit/$*/readout_packer.sv
	$(if $(filter planted,$*),! cmp -s rtl/mac/prim_packer.sv $(RESET_BUILD)/transmit/$*/prim_packer.sv)
	$(if $(filter planted,$*),! cmp -s rtl/host/readout_packer.sv $(RESET_BUILD)/transmit/$*/readout_packer.sv)
	verilator $(RESET_VFLAGS) --timescale 1ns/1ps --top-module transmit_tb --Mdir $(RESET_BUILD)/transmit/$*/obj \
	  -o ../transmit_tb $(TX_TB_RTL) $(RESET_BUILD)/transmit/$*/prim_packer.sv \
	  $(RESET_BUILD)/transmit/$*/readout_packer.sv tb/reset/transmit_tb.sv \
	  > $(RESET_BUILD)/transmit/$*/build.log 2>&1 || { tail -20 $(RESET_BUILD)/transmit/$*/build.log; false; }

tb-reset-transmit: $(RESET_BUILD)/transmit/rtl/transmit_tb
	$< > $(RESET_BUILD)/transmit/rtl/run.log 2>&1; grep "^PASS\|^FAIL\|ready in reset" $(RESET_BUILD)/transmit/rtl/run.log
	! grep -q "^FAIL" $(RESET_BUILD)/transmit/rtl/run.log && grep -q "^PASS transmit: 8 checks passed" $(RESET_BUILD)/transmit/rtl/run.log

tb-reset-transmit-planted: $(RESET_BUILD)/transmit/planted/transmit_tb
	! $< > $(RESET_BUILD)/transmit/planted/run.log 2>&1
	grep -m1 "FAIL port A frame from the first cycle" $(RESET_BUILD)/transmit/planted/run.log
	grep -m1 "FAIL port B frame from the first cycle" $(RESET_BUILD)/transmit/planted/run.log

# port B receiver: a frame from the first receive edge after the sys_clk reset
# and after a reset in mid-frame, then a copy whose receiver reset is nine
# edges longer, which must lose them

RX_TB_RTL := $(RESET_PKGS) rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/pulse_sync.sv \
             rtl/common/gray_decode.sv rtl/common/skid_buffer.sv rtl/host/frame_fifo.sv rtl/common/block_ram.sv \
             rtl/common/tiled_ram.sv sim/ecp5/IDDRX1F.v sim/ecp5/DELAYF.v sim/ecp5/DP16KD.v
RX_PLANT  := 's/  reset_sync receiver_reset (/  reset_sync \#(.STAGES(12)) receiver_reset (/'

.PHONY: tb-reset-receive tb-reset-receive-planted
tb-reset: tb-reset-receive
tb-reset-planted: tb-reset-receive-planted

$(RESET_BUILD)/receive/%/receive_tb: rtl/host/rgmii_rx.sv $(RX_TB_RTL) tb/reset/receive_tb.sv
	@mkdir -p $(RESET_BUILD)/receive/$*
	sed $(if $(filter planted,$*),$(RX_PLANT),'') rtl/host/rgmii_rx.sv > $(RESET_BUILD)/receive/$*/rgmii_rx.sv
	$(if $(filter planted,$*),! cmp -s rtl/host/rgmii_rx.sv $(RESET_BUILD)/receive/$*/rgmii_rx.sv)
	verilator $(RESET_VFLAGS) --timescale 1ns/1ps --top-module receive_tb --Mdir $(RESET_BUILD)/receive/$*/obj \
	  -o ../receive_tb $(RX_TB_RTL) $(RESET_BUILD)/receive/$*/rgmii_rx.sv tb/reset/receive_tb.sv \
	  > $(RESET_BUILD)/receive/$*/build.log 2>&1 || { tail -20 $(RESET_BUILD)/receive/$*/build.log; false; }

tb-reset-receive: $(RESET_BUILD)/receive/rtl/receive_tb
	$< > $(RESET_BUILD)/receive/rtl/run.log 2>&1 || { cat $(RESET_BUILD)/receive/rtl/run.log; false; }
	grep "receive_tb: 2 checks, 0 failed" $(RESET_BUILD)/receive/rtl/run.log

tb-reset-receive-planted: $(RESET_BUILD)/receive/planted/receive_tb
	! $< > $(RESET_BUILD)/receive/planted/run.log 2>&1
	grep -m1 "FAIL first-cycle frame" $(RESET_BUILD)/receive/planted/run.log
