// Host side of the board: both receivers, ARP, port B, registers, counters, histograms, MDIO
module host_unit
  import rich_pkg::*;
  import host_pkg::*;
#(
  parameter int RX_LOSS_CYCLES = 64,
  parameter int MDIO_HALF      = 32,
  parameter bit IO_CELLS       = 1'b1
) (
  // clocks and domain resets
  input  logic                          sys_clk,
  input  logic                          sys_clk90,
  input  logic                          sys_rst,
  // the domain resets are also sampled in sys_clk for the in-reset status
  /* verilator lint_off SYNCASYNCNET */
  input  logic                          group_clk,
  input  logic                          group_rst,
  input  logic                          fit_clk,
  input  logic                          fit_rst,
  input  logic                          exp_rst,
  /* verilator lint_on SYNCASYNCNET */

  // RGMII pins
  input  logic                          eth_a_rxc,
  input  logic                          eth_a_rx_ctl,
  input  logic [3:0]                    eth_a_rxd,
  input  logic                          eth_b_rxc,
  input  logic                          eth_b_rx_ctl,
  input  logic [3:0]                    eth_b_rxd,
  output logic                          eth_b_txc,
  output logic                          eth_b_tx_ctl,
  output logic [3:0]                    eth_b_txd,

  // port A settings and ARP replies, sys_clk
  output mac_pkg::mac_config_t          port_a_settings,
  output logic [15:0]                   port_a_flush_cycles,
  output logic [23:0]                   port_a_latency_budget,
  output logic                          arp_a_valid,
  output logic [335:0]                  arp_a_frame,
  input  logic                          arp_a_take,
  input  logic [31:0]                   port_a_sent,
  input  logic [31:0]                   port_a_late,
  input  logic [23:0]                   port_a_worst_age,

  // readout records and the latency buffer, sys_clk
  input  logic                          readout_valid,
  output logic                          readout_ready,
  input  logic [7:0]                    readout_data,
  input  logic                          readout_first,
  input  logic                          readout_last,
  output buffer_pkg::buffer_config_t    readout_window,
  input  buffer_pkg::buffer_counters_t  buffer_counters,

  // channel map write port, sys_clk
  output logic                          map_we,
  output logic [10:0]                   map_addr,
  output logic [31:0]                   map_data,

  // group_clk settings, counters and histogram feeds
  output group_config_t                 group_cfg,
  input  link_pkg::link_counters_t      link_counters [4],
  input  logic [3:0]                    link_up,
  // link_clk of each link
  input  logic [3:0]                    link_eye_found,
  input  logic [3:0]                    link_gearing_reversed,
  input  merge_pkg::merge_counters_t    merge_counters,
  input  group_pkg::group_counters_t    group_counters,
  input  logic                          occupancy_valid,
  input  logic [10:0]                   occupancy_channel,
  input  logic                          event_valid,
  input  logic [6:0]                    event_hits,

  // fit_clk settings, counters and histogram feed
  output fit_pkg::fit_config_t          fit_cfg,
  output builder_pkg::builder_config_t  builder_cfg,
  output seed_pkg::seed_config_t        seed_cfg,
  output logic                          fit_update,
  output logic                          fit_copy_rst,
  input  builder_pkg::builder_counters_t builder_counters,
  input  logic [23:0]                   builder_finished,
  input  logic [31:0]                   seed_overflows,
  input  logic [31:0]                   seed_candidates,
  input  logic [31:0]                   seed_no_rings,
  // the bins are coarser than the feeds, so the low bits go unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          ring_valid,
  input  logic [15:0]                   ring_radius,

  // primitive ages at port A, sys_clk
  input  logic                          age_valid,
  input  logic [23:0]                   age,
  /* verilator lint_on UNUSEDSIGNAL */

  // MDIO and PHY resets, sys_clk
  output logic                          mdc,
  output logic                          mdio_out,
  output logic                          mdio_oe,
  input  logic                          mdio_in,
  output logic [1:0]                    phy_reset
);
  // domain resets seen from sys_clk
  logic group_in_reset, fit_in_reset, exp_in_reset;

  sync_bit #(.RESET_VALUE(1'b1)) group_state (.clk(sys_clk), .rst(sys_rst), .d(group_rst), .q(group_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) fit_state (.clk(sys_clk), .rst(sys_rst), .d(fit_rst), .q(fit_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) exp_state (.clk(sys_clk), .rst(sys_rst), .d(exp_rst), .q(exp_in_reset));

  // link status levels
  logic [3:0] link_up_sys, eye_found_sys, gearing_reversed_sys;

  sync_bit #(.WIDTH(4)) link_up_sync (.clk(sys_clk), .rst(sys_rst), .d(link_up), .q(link_up_sys));
  sync_bit #(.WIDTH(8)) link_eye_sync (
    .clk(sys_clk), .rst(sys_rst), .d({link_gearing_reversed, link_eye_found}),
    .q({gearing_reversed_sys, eye_found_sys}));

  // port A receive and ARP
  logic       a_valid, a_last;
  logic [7:0] a_data;
  logic       a_good, a_bad, a_dropped, a_lost, a_arp_sent;
  mac_pkg::mac_config_t port_a;

  rgmii_rx #(.ADDR_BITS(11), .LOSS_CYCLES(RX_LOSS_CYCLES), .IO_CELLS(IO_CELLS)) receiver_a (
    .rxc(eth_a_rxc), .rx_ctl(eth_a_rx_ctl), .rxd(eth_a_rxd),
    .sys_clk, .sys_rst,
    .frame_valid(a_valid), .frame_data(a_data), .frame_last(a_last), .frame_ready(1'b1),
    .good_frame(a_good), .bad_frame(a_bad), .dropped_frame(a_dropped), .clock_lost(a_lost));

  /* verilator lint_off PINCONNECTEMPTY */
  arp arp_a (
    .clk(sys_clk), .rst(sys_rst), .own_mac(port_a.src_mac), .own_ip(port_a.src_ip),
    .byte_valid(a_valid), .byte_data(a_data), .byte_last(a_last),
    .reply_valid(arp_a_valid), .reply_frame(arp_a_frame), .reply_mac(), .reply_ip(),
    .reply_take(arp_a_take), .reply_sent(a_arp_sent));
  /* verilator lint_on PINCONNECTEMPTY */

  assign port_a_settings = port_a;

  // port B receive, ARP and request filter
  logic       b_valid, b_last, b_ready;
  logic [7:0] b_data;
  logic       b_good, b_bad, b_dropped, b_lost, b_arp_sent;
  port_b_config_t port_b;

  rgmii_rx #(.ADDR_BITS(12), .LOSS_CYCLES(RX_LOSS_CYCLES), .IO_CELLS(IO_CELLS)) receiver_b (
    .rxc(eth_b_rxc), .rx_ctl(eth_b_rx_ctl), .rxd(eth_b_rxd),
    .sys_clk, .sys_rst,
    .frame_valid(b_valid), .frame_data(b_data), .frame_last(b_last), .frame_ready(b_ready),
    .good_frame(b_good), .bad_frame(b_bad), .dropped_frame(b_dropped), .clock_lost(b_lost));

  logic        arp_b_valid, arp_b_take;
  logic [47:0] arp_b_mac;
  logic [31:0] arp_b_ip;

  /* verilator lint_off PINCONNECTEMPTY */
  arp arp_b (
    .clk(sys_clk), .rst(sys_rst), .own_mac(port_b.src_mac), .own_ip(port_b.src_ip),
    .byte_valid(b_valid && b_ready), .byte_data(b_data), .byte_last(b_last),
    .reply_valid(arp_b_valid), .reply_frame(), .reply_mac(arp_b_mac), .reply_ip(arp_b_ip),
    .reply_take(arp_b_take), .reply_sent(b_arp_sent));
  /* verilator lint_on PINCONNECTEMPTY */

  logic        request_start, request_ready;
  logic [47:0] sender_mac;
  logic [31:0] sender_ip;
  logic [15:0] sender_port, payload_length;
  logic        payload_valid, payload_last, payload_ready;
  logic [7:0]  payload_data;

  udp_rx request_filter (
    .clk(sys_clk), .rst(sys_rst),
    .own_mac(port_b.src_mac), .own_ip(port_b.src_ip), .register_port(port_b.register_port),
    .frame_valid(b_valid), .frame_data(b_data), .frame_last(b_last), .frame_ready(b_ready),
    .request_start, .request_ready, .sender_mac, .sender_ip, .sender_port, .payload_length,
    .payload_valid, .payload_data, .payload_last, .payload_ready);

  // register bus
  logic        access_valid, access_write, access_done;
  logic [31:0] access_addr, access_wdata, access_rdata;
  logic [7:0]  access_status;
  logic        response_we, response_send, response_busy;
  logic [10:0] response_addr, response_length;
  logic [7:0]  response_data;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic        request_seen, malformed_seen;

  register_bus protocol (
    .clk(sys_clk), .rst(sys_rst),
    .request_start, .request_ready, .sender_mac, .sender_ip, .sender_port, .payload_length,
    .payload_valid, .payload_data, .payload_last, .payload_ready,
    .access_valid, .access_write, .access_addr, .access_wdata,
    .access_done, .access_status, .access_rdata,
    .response_we, .response_addr, .response_data, .response_send, .response_length,
    .response_mac, .response_ip, .response_port, .response_busy,
    .request_seen, .malformed_seen);

  // registers
  logic              snapshot_request;
  logic [2:0]        snapshot_busy, snapshot_failed;
  logic [2:0]        counter_enable;
  logic [5:0]        counter_index;
  logic [2:0][31:0]  counter_data;
  logic [3:0]        clear_request, clear_busy;
  logic [3:0]        hist_enable;
  logic [10:0]       hist_bin;
  logic [3:0][31:0]  hist_data;
  logic              mdio_command_valid, mdio_busy;
  logic [26:0]       mdio_command;
  logic [15:0]       mdio_read_data;

  config_regs registers (
    .sys_clk, .sys_rst,
    .access_valid, .access_write, .access_addr, .access_wdata,
    .access_done, .access_status, .access_rdata,
    .group_in_reset, .fit_in_reset, .exp_in_reset, .rx_a_lost(a_lost), .rx_b_lost(b_lost),
    .link_up(link_up_sys), .link_eye_found(eye_found_sys), .link_gearing_reversed(gearing_reversed_sys),
    .port_a, .flush_cycles(port_a_flush_cycles), .latency_budget(port_a_latency_budget),
    .port_b, .readout_window, .phy_reset,
    .group_clk, .group_cfg, .fit_clk, .fit_cfg, .builder_cfg, .seed_cfg, .fit_update, .fit_copy_rst,
    .map_we, .map_addr, .map_data,
    .snapshot_request, .snapshot_busy, .snapshot_failed, .counter_enable, .counter_index, .counter_data,
    .clear_request, .clear_busy, .hist_enable, .hist_bin, .hist_data,
    .mdio_command_valid, .mdio_command, .mdio_busy, .mdio_read_data);

  // port B transmit
  logic       tx_en;
  logic [7:0] tx_data;
  logic       datagram_sent, record_packed;

  port_b_tx transmitter (
    .clk(sys_clk), .rst(sys_rst), .settings(port_b),
    .arp_valid(arp_b_valid), .arp_mac(arp_b_mac), .arp_ip(arp_b_ip), .arp_take(arp_b_take),
    .response_we, .response_addr, .response_data, .response_send, .response_length,
    .response_mac, .response_ip, .response_port, .response_busy,
    .readout_valid, .readout_ready, .readout_data, .readout_first, .readout_last,
    .tx_en, .tx_data, .datagram_sent, .record_packed);

  if (IO_CELLS) begin : tx_cells
    rgmii_tx port_b_pins (
      .sys_clk, .sys_clk90, .tx_en, .tx_data,
      .txc(eth_b_txc), .tx_ctl(eth_b_tx_ctl), .txd(eth_b_txd));

  // fabric registers for place and route without pads
  end else begin : tx_fabric
    always_ff @(posedge sys_clk) begin
      eth_b_tx_ctl <= tx_en;
      eth_b_txd    <= tx_data[3:0] ^ tx_data[7:4];
    end
    always_ff @(posedge sys_clk90) eth_b_txc <= !eth_b_txc;
  end

  // host side events, counted in sys_clk in the order of their snapshot words
  logic a_lost_seen, b_lost_seen;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      a_lost_seen <= 1'b1;
      b_lost_seen <= 1'b1;
    end else begin
      a_lost_seen <= a_lost;
      b_lost_seen <= b_lost;
    end

  logic [SYS_EVENTS-1:0] sys_events;

  assign sys_events = {record_packed, datagram_sent, malformed_seen, request_seen,
                       b_lost && !b_lost_seen, b_arp_sent, b_dropped, b_bad, b_good,
                       a_lost && !a_lost_seen, a_arp_sent, a_dropped, a_bad, a_good};

  // snapshot words, in the order of each counter struct
  if ($bits(link_pkg::link_counters_t) != 9 * 32 || $bits(merge_pkg::merge_counters_t) != 9 * 32
      || $bits(group_pkg::group_counters_t) != 4 * 32 || $bits(builder_pkg::builder_counters_t) != 5 * 32)
  begin : counter_sizes
    $error("host_unit: a counter struct changed size, the snapshot word map must follow it");
  end

  logic [GROUP_WORDS-1:0][31:0] group_words;
  logic [FIT_WORDS-1:0][31:0]   fit_words;
  logic [SYS_EXTERNAL-1:0][31:0] sys_words;

  for (genvar i = 0; i < 4; i++) begin : link_words
    for (genvar k = 0; k < 9; k++) begin : word
      assign group_words[9 * i + k] = link_counters[i][(8 - k) * 32 +: 32];
    end
  end

  for (genvar k = 0; k < 9; k++) begin : merge_words
    assign group_words[36 + k] = merge_counters[(8 - k) * 32 +: 32];
  end

  for (genvar k = 0; k < 4; k++) begin : grouping_words
    assign group_words[45 + k] = group_counters[(3 - k) * 32 +: 32];
  end

  assign fit_words[0] = builder_counters.primitives;
  assign fit_words[1] = builder_counters.missing;
  assign fit_words[2] = builder_counters.dropped_results;
  assign fit_words[3] = builder_counters.overflows;
  assign fit_words[4] = seed_overflows;
  assign fit_words[5] = seed_candidates;
  assign fit_words[6] = seed_no_rings;
  assign fit_words[7] = builder_counters.seed_deadline;

  assign sys_words[0]  = buffer_counters.hits_written;
  assign sys_words[1]  = buffer_counters.markers_written;
  assign sys_words[2]  = buffer_counters.accepts;
  assign sys_words[3]  = 32'(buffer_counters.crc_errors);
  assign sys_words[4]  = 32'(buffer_counters.accepts_lost);
  assign sys_words[5]  = 32'(buffer_counters.too_old);
  assign sys_words[6]  = 32'(buffer_counters.timeouts);
  assign sys_words[7]  = 32'(buffer_counters.truncated);
  assign sys_words[8]  = 32'(buffer_counters.fifo_peak);
  assign sys_words[9]  = port_a_sent;
  assign sys_words[10] = port_a_late;
  assign sys_words[11] = 32'(port_a_worst_age);

  counter_snapshot #(.WORDS(GROUP_WORDS)) group_snapshot (
    .domain_clk(group_clk), .counters(group_words),
    .sys_clk, .sys_rst, .domain_in_reset(group_in_reset), .request(snapshot_request),
    .busy(snapshot_busy[0]), .failed(snapshot_failed[0]),
    .read_enable(counter_enable[0]), .read_index(counter_index), .read_data(counter_data[0]));

  counter_snapshot #(.WORDS(FIT_WORDS)) fit_snapshot (
    .domain_clk(fit_clk), .counters(fit_words),
    .sys_clk, .sys_rst, .domain_in_reset(fit_in_reset), .request(snapshot_request),
    .busy(snapshot_busy[1]), .failed(snapshot_failed[1]),
    .read_enable(counter_enable[1]), .read_index(counter_index[2:0]), .read_data(counter_data[1]));

  logic [31:0] sys_read, totals_read;

  // The index is still from step 0 of an access, and the enable rises only in
  // step 2, so the range compare can take a cycle of its own.
  logic sys_word_index;

  always_ff @(posedge sys_clk) sys_word_index <= counter_index < 6'(SYS_TOTALS);

  sys_counters #(.EXTERNAL(SYS_EXTERNAL), .EVENTS(SYS_EVENTS)) sys_snapshot (
    .clk(sys_clk), .rst(sys_rst), .events(sys_events), .words(sys_words),
    .request(snapshot_request), .busy(snapshot_busy[2]),
    .read_enable(counter_enable[2] && sys_word_index),
    .read_index(counter_index[4:0]), .read_data(sys_read));

  assign counter_data[2] = sys_read | totals_read;

  // events lost in domain resets
  //
  // Dispatched and finished events are counted in their own clocks from
  // configuration on and are cleared by no reset. The group_clk reset always
  // comes with a fit_clk reset, and while either is in reset no event moves,
  // so the events dispatched but not finished during a fit_clk reset are
  // exactly those the two resets destroyed. fit_clk takes that difference in
  // every one of its resets, because its clock runs for at least the 4,096
  // settle cycles of each reset whatever sys_clk does, and a sys_clk reset can
  // then no longer hide one.
  // These registers rely on their configuration-time value.
  /* verilator lint_off PROCASSINIT */
  logic [23:0] dispatched = '0;

  always_ff @(posedge group_clk)
    if (event_valid) dispatched <= dispatched + 1'b1;

  logic [23:0] dispatched_fit;

  gray_sync #(.WIDTH(24), .DECODE_CYCLES(2)) dispatched_to_fit (
    .src_clk(group_clk), .src_rst(1'b0), .src_count(dispatched),
    .dst_clk(fit_clk), .dst_rst(1'b0), .dst_count(dispatched_fit));

  // The difference is taken from the 16th cycle of the reset on, once the
  // last dispatch has crossed. The copy of dispatched has no reset, so this
  // also keeps its power-up contents out of the count. The age counter only
  // leaves zero while fit_rst is high, so an asynchronous assertion cannot
  // set its top bit.
  logic [4:0]  reset_age = '0;
  logic [23:0] lost_target = '0, lost_total = '0;

  always_ff @(posedge fit_clk) begin
    if (!fit_rst)           reset_age <= '0;
    else if (!reset_age[4]) reset_age <= reset_age + 1'b1;

    if (fit_rst && reset_age[4]) lost_target <= dispatched_fit - builder_finished;
  end

  // The total steps by one towards the difference, so that it can cross in
  // Gray code. A reset loses at most about 530 events (reorder buffer and
  // metadata queue), well inside the settle count.
  always_ff @(posedge fit_clk)
    if (lost_total != lost_target) lost_total <= lost_total + 1'b1;
  /* verilator lint_on PROCASSINIT */

  // The copies of this section decode in two cycles, because the 24-bit
  // decode in one cycle limited sys_clk in the whole design on grade 7.
  logic [23:0] dispatched_sys, lost_sys, finished_sys;

  gray_sync #(.WIDTH(24), .DECODE_CYCLES(2)) dispatched_to_sys (
    .src_clk(group_clk), .src_rst(1'b0), .src_count(dispatched),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_count(dispatched_sys));

  gray_sync #(.WIDTH(24), .DECODE_CYCLES(2)) lost_to_sys (
    .src_clk(fit_clk), .src_rst(1'b0), .src_count(lost_total),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_count(lost_sys));

  gray_sync #(.WIDTH(24), .DECODE_CYCLES(2)) finished_to_sys (
    .src_clk(fit_clk), .src_rst(1'b0), .src_count(builder_finished),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_count(finished_sys));

  // snapshot words 26 to 28, read with the timing of the other sys_clk words
  logic [2:0][23:0] totals_held;
  logic [2:0]       totals_select;
  logic [23:0]      totals_picked;

  always_ff @(posedge sys_clk)
    if (snapshot_request) totals_held <= {finished_sys, dispatched_sys, lost_sys};

  always_ff @(posedge sys_clk)
    for (int k = 0; k < 3; k++)
      totals_select[k] <= counter_enable[2] && counter_index == 6'(SYS_TOTALS + k);

  always_comb begin
    totals_picked = '0;
    for (int k = 0; k < 3; k++) totals_picked |= totals_held[k] & {24{totals_select[k]}};
  end

  always_ff @(posedge sys_clk) totals_read <= 32'(totals_picked);

  assign snapshot_failed[2] = 1'b0;

  // histogram feeds, registered in their own clocks
  logic        occupancy_take, hits_take, radius_take, latency_take;
  logic [10:0] occupancy_bin;
  logic [5:0]  hits_bin;
  logic [7:0]  radius_bin;
  logic [8:0]  latency_bin;

  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) begin
      occupancy_take <= 1'b0;
      hits_take      <= 1'b0;
    end else begin
      occupancy_take <= occupancy_valid;
      hits_take      <= event_valid;
    end

  always_ff @(posedge group_clk) begin
    occupancy_bin <= occupancy_channel;
    hits_bin      <= event_hits == 7'd0 ? 6'd0 : 6'(event_hits - 7'd1);
  end

  always_ff @(posedge fit_clk or posedge fit_rst)
    if (fit_rst) radius_take <= 1'b0;
    else         radius_take <= ring_valid;

  always_ff @(posedge fit_clk)
    radius_bin <= ring_radius[15:10] != '0 ? 8'hFF : ring_radius[9:2];

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) latency_take <= 1'b0;
    else         latency_take <= age_valid;

  always_ff @(posedge sys_clk)
    latency_bin <= age[23:15] != '0 ? 9'h1FF : age[14:6];

  histogram #(.BIN_BITS(11)) occupancy (
    .feed_clk(group_clk), .feed_rst(group_rst), .feed_valid(occupancy_take), .feed_bin(occupancy_bin),
    .sys_clk, .sys_rst,
    .clear_request(clear_request[0]), .clear_busy(clear_busy[0]),
    .read_enable(hist_enable[0]), .read_bin(hist_bin), .read_data(hist_data[0]));

  histogram #(.BIN_BITS(6)) hits_per_event (
    .feed_clk(group_clk), .feed_rst(group_rst), .feed_valid(hits_take), .feed_bin(hits_bin),
    .sys_clk, .sys_rst,
    .clear_request(clear_request[1]), .clear_busy(clear_busy[1]),
    .read_enable(hist_enable[1]), .read_bin(hist_bin[5:0]), .read_data(hist_data[1]));

  histogram #(.BIN_BITS(8)) ring_radius_bins (
    .feed_clk(fit_clk), .feed_rst(fit_rst), .feed_valid(radius_take), .feed_bin(radius_bin),
    .sys_clk, .sys_rst,
    .clear_request(clear_request[2]), .clear_busy(clear_busy[2]),
    .read_enable(hist_enable[2]), .read_bin(hist_bin[7:0]), .read_data(hist_data[2]));

  histogram #(.BIN_BITS(9)) latency (
    .feed_clk(sys_clk), .feed_rst(sys_rst), .feed_valid(latency_take), .feed_bin(latency_bin),
    .sys_clk, .sys_rst,
    .clear_request(clear_request[3]), .clear_busy(clear_busy[3]),
    .read_enable(hist_enable[3]), .read_bin(hist_bin[8:0]), .read_data(hist_data[3]));

  // MDIO
  mdio #(.HALF_CYCLES(MDIO_HALF)) management (
    .clk(sys_clk), .rst(sys_rst),
    .command_valid(mdio_command_valid), .command_read(mdio_command[26]),
    .command_phy(mdio_command[25:21]), .command_register(mdio_command[20:16]),
    .command_data(mdio_command[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in);
endmodule
