// RICH trigger FPGA, board top level
//
// Four hit links feed the merger and grouper in group_clk, events are fitted in
// fit_clk and the builder hands primitives to port A in sys_clk. The clocks and
// domain resets come from clock_reset, and the board timebase is counted in
// group_clk and carried into the other domains in Gray code.
module rich_top
  import rich_pkg::*;
  import mac_pkg::*;
#(
  parameter int SETTLE_BITS = 12
) (
  input  logic [3:0]      link_clk_p,
  input  logic [3:0][3:0] link_data_p,
  input  logic            exp_clk_p,
  input  logic            accept_p,
  input  logic            osc_25m,
  output logic            sram_clk,
  output logic [18:0]     sram_addr,
  inout  wire  [35:0]     sram_dq,
  output logic            sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld, sram_cke_n,
  output logic [3:0]      sram_bw_n,
  output logic            eth_a_txc, eth_a_tx_ctl,
  output logic [3:0]      eth_a_txd,
  input  logic            eth_a_rxc, eth_a_rx_ctl,
  input  logic [3:0]      eth_a_rxd,
  output logic            eth_b_txc, eth_b_tx_ctl,
  output logic [3:0]      eth_b_txd,
  input  logic            eth_b_rxc, eth_b_rx_ctl,
  input  logic [3:0]      eth_b_rxd,
  output logic            mdc,
  inout  wire             mdio,
  output logic [1:0]      phy_rst_n,
  output logic [3:0]      led
);
  // clocks and resets
  logic sys_clk, sys_clk90, sys_rst, sys_locked;
  logic exp_clk, exp_rst, group_clk, group_rst, fit_clk, fit_rst, exp_locked;

  clock_reset #(.SETTLE_BITS(SETTLE_BITS)) clocks (
    .osc_25m,
    .exp_clk_in(exp_clk_p),
    .cfg_sys_rst(1'b0),
    .cfg_exp_rst(1'b0),
    .cfg_group_rst(1'b0),
    .cfg_fit_rst(1'b0),
    .sys_clk, .sys_clk90, .sys_rst, .sys_locked,
    .exp_clk, .exp_rst, .group_clk, .group_rst, .fit_clk, .fit_rst, .exp_locked
  );

  // Every unit gets its own copy of its domain resets, so no reset net has to
  // cross the whole die within one clock period.
  logic [7:0] engine_rst;
  logic       seed_rst, builder_fit_rst, group_fit_rst, host_fit_rst, timebase_fit_rst, banks_rst;
  logic       merge_rst, group_group_rst, buffer_group_rst, host_group_rst;
  logic       builder_sys_rst, buffer_sys_rst, sram_sys_rst, host_sys_rst, port_a_rst, timebase_sys_rst;

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : engine_reset
    reset_sync copy (.clk(fit_clk), .rst_in(fit_rst), .rst_out(engine_rst[i]));
  end

  reset_sync seed_reset         (.clk(fit_clk),   .rst_in(fit_rst),   .rst_out(seed_rst));
  reset_sync builder_fit_reset  (.clk(fit_clk),   .rst_in(fit_rst),   .rst_out(builder_fit_rst));
  reset_sync group_fit_reset    (.clk(fit_clk),   .rst_in(fit_rst),   .rst_out(group_fit_rst));
  reset_sync host_fit_reset     (.clk(fit_clk),   .rst_in(fit_rst),   .rst_out(host_fit_rst));
  reset_sync timebase_fit_reset (.clk(fit_clk),   .rst_in(fit_rst),   .rst_out(timebase_fit_rst));
  reset_sync banks_reset        (.clk(fit_clk),   .rst_in(fit_rst),   .rst_out(banks_rst));
  reset_sync merge_reset        (.clk(group_clk), .rst_in(group_rst), .rst_out(merge_rst));
  reset_sync group_group_reset  (.clk(group_clk), .rst_in(group_rst), .rst_out(group_group_rst));
  reset_sync buffer_group_reset (.clk(group_clk), .rst_in(group_rst), .rst_out(buffer_group_rst));
  reset_sync host_group_reset   (.clk(group_clk), .rst_in(group_rst), .rst_out(host_group_rst));
  reset_sync builder_sys_reset  (.clk(sys_clk),   .rst_in(sys_rst),   .rst_out(builder_sys_rst));
  reset_sync buffer_sys_reset   (.clk(sys_clk),   .rst_in(sys_rst),   .rst_out(buffer_sys_rst));
  reset_sync sram_sys_reset     (.clk(sys_clk),   .rst_in(sys_rst),   .rst_out(sram_sys_rst));
  reset_sync host_sys_reset     (.clk(sys_clk),   .rst_in(sys_rst),   .rst_out(host_sys_rst));
  reset_sync port_a_reset       (.clk(sys_clk),   .rst_in(sys_rst),   .rst_out(port_a_rst));
  reset_sync timebase_sys_reset (.clk(sys_clk),   .rst_in(sys_rst),   .rst_out(timebase_sys_rst));

  // settings from the register bus, each in the clock of its domain
  group_config_t                group_cfg;
  fit_pkg::fit_config_t         fit_written;
  seed_pkg::seed_config_t       seed_written;
  builder_pkg::builder_config_t builder_written, builder_cfg;
  logic                         fit_update;
  buffer_pkg::buffer_config_t   readout_window;
  mac_config_t                  port_a_settings;
  logic [15:0]                  port_a_flush_cycles;
  logic [23:0]                  port_a_latency_budget;
  logic                         arp_a_valid, arp_a_take;
  logic [335:0]                 arp_a_frame;
  logic                         map_we;
  logic [10:0]                  map_addr;
  logic [31:0]                  map_data;
  logic                         event_valid;
  logic [6:0]                   event_hits;
  logic                         age_valid;
  logic [23:0]                  age;

  // Link configuration reset, held from configuration until sys_clk first
  // leaves reset. The flag starts at zero from its power-up value and is never
  // cleared again, because a later loss of the local clock must not send the
  // links back to their eye search.
  logic links_configured = 1'b0;

  always_ff @(posedge sys_clk)
    if (!sys_rst) links_configured <= 1'b1;

  // fit_clk settings in two banks, reset only at configuration with the
  // register file's own copy
  fit_pkg::fit_config_t [1:0]   fit_cfg;
  seed_pkg::seed_config_t [1:0] seed_cfg;
  logic                         bank_active, banks_cfg_rst;
  logic [7:0][1:0]              engine_taken, engine_done;
  logic [1:0][3:0]              seed_owed_change;

  setting_banks banks (
    .clk(fit_clk), .cfg_rst(banks_cfg_rst), .rst(banks_rst),
    .update(fit_update), .fit_written, .seed_written, .builder_written,
    .engine_taken, .engine_done, .seed_change(seed_owed_change),
    .fit_cfg, .seed_cfg, .builder_cfg, .active(bank_active)
  );

  // hit links
  logic [3:0]        link_clk, link_rst;
  logic [3:0]        q_start, q_push, q_end, q_keep, q_cancel, q_full;
  logic [3:0][31:0]  q_word;
  logic [3:0][35:0]  q_header;
  logic [3:0]        link_up, sob_valid, eye_found, gearing_reversed;
  logic [3:0][23:0]  sob_slot;
  link_pkg::link_counters_t link_counters [4];

  for (genvar i = 0; i < NUM_LINKS; i++) begin : link
    link_unit #(.LINK(i)) receiver (
      .clk_pin(link_clk_p[i]),
      .data_pins(link_data_p[i]),
      .link_clk(link_clk[i]),
      .link_rst(link_rst[i]),
      .q_start(q_start[i]),
      .q_push(q_push[i]),
      .q_word(q_word[i]),
      .q_end(q_end[i]),
      .q_keep(q_keep[i]),
      .q_header(q_header[i]),
      .q_cancel(q_cancel[i]),
      .q_full(q_full[i]),
      .group_clk,
      .group_rst,
      .cfg_rst(!links_configured),
      .clock_loss_limit(group_cfg.clock_loss_limit),
      .gearing(group_cfg.gearing),
      .eye_offset(group_cfg.eye_offset),
      .eye_found(eye_found[i]),
      .gearing_reversed(gearing_reversed[i]),
      .link_up(link_up[i]),
      .sob_valid(sob_valid[i]),
      .sob_slot(sob_slot[i]),
      .counters(link_counters[i])
    );
  end

  // merge and channel map
  logic               hit_valid, hit_ready;
  merged_hit_t        hit;
  logic signed [15:0] hit_x, hit_y;
  logic [23:0]        hit_stamp;
  logic               hit_stall;
  logic               sram_valid, sram_ready, sram_slot_mark;
  merged_hit_t        sram_hit;
  logic [31:0]        timebase;
  merge_pkg::merge_counters_t merge_counters;

  merge_unit merging (
    .group_clk, .group_rst(merge_rst),
    .cfg(group_cfg),
    .link_clk, .link_rst,
    .q_start, .q_push, .q_end, .q_keep, .q_cancel, .q_word, .q_header, .q_full,
    .link_up, .sob_valid, .sob_slot,
    .sys_clk, .sys_rst(host_sys_rst),
    .map_we, .map_addr, .map_data,
    .hit_valid, .hit_ready, .hit, .hit_x, .hit_y, .hit_stamp, .hit_stall,
    .sram_valid, .sram_ready, .sram_hit, .sram_slot_mark,
    .timebase,
    .counters(merge_counters)
  );

  // board timebase into fit_clk and sys_clk, 10 ns ticks
  logic [23:0] timebase_fit, timebase_sys;

  gray_sync #(.WIDTH(24)) timebase_to_fit (
    .src_clk(group_clk), .src_rst(group_rst), .src_count(timebase[23:0]),
    .dst_clk(fit_clk), .dst_rst(timebase_fit_rst), .dst_count(timebase_fit));

  gray_sync #(.WIDTH(24)) timebase_to_sys (
    .src_clk(group_clk), .src_rst(group_rst), .src_count(timebase[23:0]),
    .dst_clk(sys_clk), .dst_rst(timebase_sys_rst), .dst_count(timebase_sys));

  // grouping and dispatch
  logic [7:0][35:0]  engine_data;
  logic [7:0]        engine_valid, engine_ready;
  event_meta_t       meta;
  logic              meta_valid, meta_ready;
  group_pkg::group_counters_t group_counters;

  group_unit grouping (
    .group_clk, .group_rst(group_group_rst),
    .cfg(group_cfg),
    .hit_valid, .hit_ready, .hit, .hit_x, .hit_y, .hit_stamp, .hit_stall,
    .fit_clk, .fit_rst(group_fit_rst),
    .engine_data, .engine_valid, .engine_ready,
    .meta, .meta_valid, .meta_ready,
    .counters(group_counters),
    .event_valid, .event_hits
  );

  // fit engines
  ring_result_t [9:0] results;
  logic [9:0]         result_valid, result_ready;
  logic [7:0][35:0]   sub_data, cand_data;
  logic [7:0]         sub_valid, sub_ready;
  logic [7:0]         cand_request, cand_grant, cand_deny, cand_valid, cand_ready;
  logic [7:0][6:0]    cand_hits;
  logic [7:0]         engine_busy;

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : engine
    fit_engine #(.ENGINE(i)) fit (
      .clk(fit_clk), .rst(engine_rst[i]),
      .cfg(fit_cfg), .cfg_select(bank_active),
      .in_data(engine_data[i]), .in_valid(engine_valid[i]), .in_ready(engine_ready[i]),
      .sub_data(sub_data[i]), .sub_valid(sub_valid[i]), .sub_ready(sub_ready[i]),
      .cand_request(cand_request[i]), .cand_hits(cand_hits[i]),
      .cand_grant(cand_grant[i]), .cand_deny(cand_deny[i]),
      .cand_data(cand_data[i]), .cand_valid(cand_valid[i]), .cand_ready(cand_ready[i]),
      .result(results[i]), .result_valid(result_valid[i]), .result_ready(result_ready[i]),
      .busy(engine_busy[i]),
      .bank_taken(engine_taken[i]), .bank_done(engine_done[i])
    );
  end

  // multi-ring seed search
  logic [31:0] seed_overflow_count, seed_candidate_count, seed_no_ring_count;

  seed_array seeding (
    .clk(fit_clk), .rst(seed_rst),
    .cfg(seed_cfg),
    .cand_request, .cand_hits, .cand_grant, .cand_deny,
    .cand_data, .cand_valid, .cand_ready,
    .sub_data, .sub_valid, .sub_ready,
    .result(results[8]), .result_valid(result_valid[8]), .result_ready(result_ready[8]),
    .overflow_count(seed_overflow_count),
    .candidate_count(seed_candidate_count),
    .no_ring_count(seed_no_ring_count),
    .owed_change(seed_owed_change)
  );

  assign results[9]      = '0;
  assign result_valid[9] = 1'b0;

  // primitive builder
  primitive_t                     prim;
  logic                           prim_valid, prim_ready;
  builder_pkg::builder_counters_t builder_counters;
  logic [23:0]                    builder_finished;

  builder_unit builder (
    .fit_clk, .fit_rst(builder_fit_rst),
    .cfg(builder_cfg),
    .meta, .meta_valid, .meta_ready,
    .results, .result_valid, .result_ready,
    .timebase_fit,
    .sys_clk, .sys_rst(builder_sys_rst),
    .primitive_data(prim), .primitive_valid(prim_valid), .primitive_ready(prim_ready),
    .counters(builder_counters),
    .finished_total(builder_finished)
  );

  // latency buffer and readout
  logic [35:0] sram_dq_out, sram_dq_in, sram_dq_t;
  logic        readout_valid, readout_ready, readout_first, readout_last;
  logic [7:0]  readout_data;
  logic        packer_valid, packer_ready, packer_first, packer_last;
  logic [7:0]  packer_data;
  buffer_pkg::buffer_counters_t buffer_counters;

  // The merger's mark bit is data of its output queue, while the buffer takes
  // slot_mark as a transfer of its own, so it is gated with the valid here.
  // An empty queue would otherwise show a stale mark and write it every cycle.
  latency_buffer buffering (
    .group_clk, .group_rst(buffer_group_rst),
    .hit_valid(sram_valid), .hit_ready(sram_ready), .hit(sram_hit), .slot_mark(sram_slot_mark && sram_valid),
    .exp_clk, .exp_rst,
    .accept_in(accept_p),
    .sys_clk, .sys_rst(buffer_sys_rst), .sram_rst(sram_sys_rst),
    .cfg(readout_window),
    .sram_clk, .sram_addr, .sram_dq_out, .sram_dq_t, .sram_dq_in,
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld, .sram_cke_n, .sram_bw_n,
    .readout_valid, .readout_ready, .readout_data, .readout_first, .readout_last,
    .counters(buffer_counters)
  );

  // port A transmit
  logic        tx_en;
  logic [7:0]  tx_data;
  logic [31:0] sent_count, late_count;
  logic [23:0] worst_age;

  port_a_tx port_a (
    .clk(sys_clk), .rst(port_a_rst),
    .settings(port_a_settings),
    .flush_cycles(port_a_flush_cycles),
    .latency_budget(port_a_latency_budget),
    .timebase(timebase_sys),
    .prim_valid, .prim_ready, .prim,
    .tx_en, .tx_data,
    .arp_valid(arp_a_valid), .arp_frame(arp_a_frame), .arp_take(arp_a_take),
    .sent_count, .late_count, .worst_age,
    .age_valid, .age
  );

  rgmii_tx port_a_pins (
    .sys_clk, .sys_clk90, .tx_en, .tx_data,
    .txc(eth_a_txc), .tx_ctl(eth_a_tx_ctl), .txd(eth_a_txd));

  // ring radius histogram feed, at most one result is taken per cycle
  // Provisional rings are left out, because their sub-events' rings follow.
  logic        ring_valid;
  logic [15:0] ring_radius;

  always_comb begin
    ring_valid  = 1'b0;
    ring_radius = '0;
    for (int i = 0; i < 10; i++)
      if (result_valid[i] && result_ready[i] && !results[i].provisional) begin
        ring_valid  = 1'b1;
        ring_radius = results[i].radius;
      end
  end

  // host side: receive paths, ARP, port B, registers, histograms, MDIO
  logic       mdio_out, mdio_oe, mdio_in;
  logic [1:0] phy_reset;

  // The readout crosses from the buffer at the SRAM pins to the packer of
  // port B, so both directions of its handshake get a register here.
  skid_buffer #(.WIDTH(10)) readout_slice (
    .clk(sys_clk), .rst(buffer_sys_rst),
    .in_valid(readout_valid), .in_ready(readout_ready), .in_data({readout_first, readout_last, readout_data}),
    .out_valid(packer_valid), .out_ready(packer_ready), .out_data({packer_first, packer_last, packer_data}));

  host_unit host (
    .sys_clk, .sys_clk90, .sys_rst(host_sys_rst),
    .group_clk, .group_rst(host_group_rst), .fit_clk, .fit_rst(host_fit_rst), .exp_rst,
    .eth_a_rxc, .eth_a_rx_ctl, .eth_a_rxd,
    .eth_b_rxc, .eth_b_rx_ctl, .eth_b_rxd,
    .eth_b_txc, .eth_b_tx_ctl, .eth_b_txd,
    .port_a_settings, .port_a_flush_cycles, .port_a_latency_budget,
    .arp_a_valid, .arp_a_frame, .arp_a_take,
    .port_a_sent(sent_count), .port_a_late(late_count), .port_a_worst_age(worst_age),
    .readout_valid(packer_valid), .readout_ready(packer_ready), .readout_data(packer_data),
    .readout_first(packer_first), .readout_last(packer_last),
    .readout_window, .buffer_counters,
    .map_we, .map_addr, .map_data,
    .group_cfg,
    .link_counters, .link_up, .link_eye_found(eye_found), .link_gearing_reversed(gearing_reversed),
    .merge_counters, .group_counters,
    .occupancy_valid(hit_valid && hit_ready), .occupancy_channel({hit.link, hit.channel}),
    .event_valid, .event_hits,
    .fit_cfg(fit_written), .builder_cfg(builder_written), .seed_cfg(seed_written), .fit_update,
    .fit_copy_rst(banks_cfg_rst),
    .builder_counters, .builder_finished,
    .seed_overflows(seed_overflow_count), .seed_candidates(seed_candidate_count),
    .seed_no_rings(seed_no_ring_count),
    .ring_valid, .ring_radius,
    .age_valid, .age,
    .mdc, .mdio_out, .mdio_oe, .mdio_in,
    .phy_reset
  );

  // tristate pins go through BB cells, because the front end has no 'z
  for (genvar i = 0; i < 36; i++) begin : sram_dq_pin
    BB buffer (.I(sram_dq_out[i]), .T(sram_dq_t[i]), .O(sram_dq_in[i]), .B(sram_dq[i]));
  end

  BB mdio_pin (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(mdio));

  assign phy_rst_n = ~(phy_reset | {2{sys_rst}});

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_status;
  assign unused_status = ^{sys_locked, engine_busy, timebase[31:24]};
  /* verilator lint_on UNUSEDSIGNAL */

  // status LEDs
  logic links_up, exp_locked_sys, links_up_sys;

  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) links_up <= 1'b0;
    else           links_up <= &link_up;

  // The LED pins are at the far corner of the die from the sys_clk reset, so
  // the status logic takes the reset two cycles late through a pipeline that
  // cuts its route in two.
  logic [1:0] status_rst = '0;

  always_ff @(posedge sys_clk) status_rst <= {status_rst[0], sys_rst};

  sync_bit lock_to_sys (.clk(sys_clk), .rst(status_rst[1]), .d(exp_locked), .q(exp_locked_sys));
  sync_bit links_to_sys (.clk(sys_clk), .rst(status_rst[1]), .d(links_up), .q(links_up_sys));

  always_ff @(posedge sys_clk or posedge status_rst[1])
    if (status_rst[1]) led <= '0;
    else         led <= {late_count != 0, links_up_sys, exp_locked_sys, 1'b1};
endmodule
