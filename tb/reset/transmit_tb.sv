// Port A primitives and port B readout records offered in the first cycle after the sys_clk reset
`timescale 1ns/1ps
//
// Each port sends one item after a quiet start, which gives the reference
// frame. The same item offered in the first cycle after a reset, and again
// after a reset that cut a frame short, must give exactly that frame.
module transmit_tb;
  import rich_pkg::*;
  import host_pkg::*;

  logic sys_clk = 1'b0, sys_rst = 1'b1;

  always #4 sys_clk = !sys_clk;

  // port A
  logic        prim_valid = 1'b0, prim_ready, a_tx_en, arp_take, age_valid;
  primitive_t  prim = '0;
  logic [7:0]  a_tx_data;
  logic [31:0] sent_count, late_count;
  logic [23:0] worst_age, age;

  port_a_tx port_a (
    .clk(sys_clk), .rst(sys_rst), .settings(mac_pkg::MAC_CONFIG_DEFAULT),
    .flush_cycles(16'd30), .latency_budget(mac_pkg::LATENCY_BUDGET_DEFAULT),
    .timebase(24'd0), .prim_valid, .prim_ready, .prim,
    .tx_en(a_tx_en), .tx_data(a_tx_data), .arp_valid(1'b0), .arp_frame('0), .arp_take,
    .sent_count, .late_count, .worst_age, .age_valid, .age);

  // port B
  port_b_config_t b_settings;
  logic       readout_valid = 1'b0, readout_first = 1'b0, readout_last = 1'b0, readout_ready;
  logic [7:0] readout_data = '0, b_tx_data;
  logic       b_tx_en, arp_b_take, response_busy, datagram_sent, record_packed;

  // readout_flush is the last field
  assign b_settings = {PORT_B_CONFIG_DEFAULT[$bits(port_b_config_t)-1:16], 16'd40};

  port_b_tx port_b (
    .clk(sys_clk), .rst(sys_rst), .settings(b_settings),
    .arp_valid(1'b0), .arp_mac('0), .arp_ip('0), .arp_take(arp_b_take),
    .response_we(1'b0), .response_addr('0), .response_data('0), .response_send(1'b0),
    .response_length('0), .response_mac('0), .response_ip('0), .response_port('0), .response_busy,
    .readout_valid, .readout_ready, .readout_data, .readout_first, .readout_last,
    .tx_en(b_tx_en), .tx_data(b_tx_data), .datagram_sent, .record_packed);

  int errors = 0, checks = 0;

  task automatic check(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("transmit_tb: FAIL %s", what);
    end
  endtask

  // Both inputs show ready while in reset. Their sources in rich_top are held
  // in the same reset, so this is reported on its own.
  int ready_errors = 0;

  // frames on the transmit bytes; a reset drops the frame in progress
  typedef byte unsigned frame_t [$];
  frame_t a_frames [$], b_frames [$];
  frame_t a_open, b_open;
  logic   a_was, b_was;
  int     a_during_reset = 0, b_during_reset = 0;

  always @(posedge sys_clk) begin
    if (sys_rst) begin
      a_open = {};
      b_open = {};
      a_during_reset += int'(a_tx_en);
      b_during_reset += int'(b_tx_en);
    end else begin
      if (a_tx_en) a_open.push_back(a_tx_data);
      else if (a_was && a_open.size() != 0) begin
        a_frames.push_back(a_open);
        a_open = {};
      end
      if (b_tx_en) b_open.push_back(b_tx_data);
      else if (b_was && b_open.size() != 0) begin
        b_frames.push_back(b_open);
        b_open = {};
      end
    end
    a_was = a_tx_en && !sys_rst;
    b_was = b_tx_en && !sys_rst;
  end

  // Inputs change on falling edges and the handshake is sampled just before
  // the rising edge, so an item offered with the reset release is taken in
  // the first cycle after the reset.
  primitive_t item;
  byte unsigned record [22];

  task automatic offer_primitive();
    bit fired;
    prim       = item;
    prim_valid = 1'b1;
    do begin
      #3.9;
      fired = prim_valid && prim_ready;
      @(negedge sys_clk);
    end while (!fired);
    prim_valid = 1'b0;
  endtask

  task automatic offer_record();
    for (int k = 0; k < 22; k++) begin
      bit fired;
      readout_valid = 1'b1;
      readout_data  = record[k];
      readout_first = k == 0;
      readout_last  = k == 21;
      do begin
        #3.9;
        fired = readout_valid && readout_ready;
        @(negedge sys_clk);
      end while (!fired);
    end
    readout_valid = 1'b0;
    readout_first = 1'b0;
    readout_last  = 1'b0;
  endtask

  task automatic offer_both();
    fork
      offer_primitive();
      offer_record();
    join
    repeat (400) @(negedge sys_clk);
  endtask

  function automatic bit same(input frame_t a, input frame_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[k]) if (a[k] != b[k]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    #1ms;
    $display("transmit_tb: FAIL time-out, %0d port A and %0d port B frames", a_frames.size(), b_frames.size());
    $error("transmit_tb: failed");
    $finish;
  end

  initial begin
    item = '{slot: 24'h12_3456, tdc_time: 16'd40001, ring_count: 2'd1, truncated: 1'b0, seed_skipped: 1'b1,
             damage: 4'b0100, rings: {48'd0, 48'd0, {16'sd315, -16'sd722, 16'd412}}, stamp: 24'd0};
    foreach (record[k]) record[k] = byte'(k * 37 + 11);
    record[7] = 8'd2;

    // reference frames
    repeat (5) @(negedge sys_clk);
    sys_rst = 1'b0;
    repeat (50) @(negedge sys_clk);
    offer_both();
    check($sformatf("reference: %0d port A and %0d port B frames", a_frames.size(), b_frames.size()),
          a_frames.size() == 1 && b_frames.size() == 1);

    // the same items in the first cycle after a reset
    sys_rst = 1'b1;
    repeat (6) @(negedge sys_clk);
    if (prim_ready || readout_ready) begin
      ready_errors++;
      $display("transmit_tb: ready in reset, port A %b, port B %b", prim_ready, readout_ready);
    end
    sys_rst = 1'b0;
    offer_both();
    check($sformatf("first cycle: %0d port A and %0d port B frames", a_frames.size(), b_frames.size()),
          a_frames.size() == 2 && b_frames.size() == 2);
    if (a_frames.size() >= 2) check("port A frame from the first cycle equals the reference", same(a_frames[1], a_frames[0]));
    if (b_frames.size() >= 2) check("port B frame from the first cycle equals the reference", same(b_frames[1], b_frames[0]));

    // a reset while both frames are on the wire, and the items again at its end
    fork
      offer_primitive();
      offer_record();
    join
    while (!(a_tx_en && b_tx_en)) @(negedge sys_clk);
    repeat (20) @(negedge sys_clk);
    sys_rst = 1'b1;
    repeat (6) @(negedge sys_clk);
    check($sformatf("transmitters quiet in reset (%0d, %0d cycles)", a_during_reset, b_during_reset),
          a_during_reset == 0 && b_during_reset == 0);
    sys_rst = 1'b0;
    offer_both();
    check($sformatf("after the cut: %0d port A and %0d port B frames", a_frames.size(), b_frames.size()),
          a_frames.size() == 3 && b_frames.size() == 3);
    if (a_frames.size() >= 3) check("port A frame after the cut equals the reference", same(a_frames[2], a_frames[0]));
    if (b_frames.size() >= 3) check("port B frame after the cut equals the reference", same(b_frames[2], b_frames[0]));

    $display("transmit_tb: port A frames of %0d bytes, port B frames of %0d bytes",
             a_frames.size() ? a_frames[0].size() : 0, b_frames.size() ? b_frames[0].size() : 0);
    $display("%s transmit: %0d checks passed, %0d failed", errors ? "FAIL" : "PASS", checks - errors, errors);
    $display("%s ready_in_reset: %0d checks passed, %0d failed", ready_errors ? "FAIL" : "PASS",
             1 - ready_errors, ready_errors);
    if (errors != 0 || ready_errors != 0) $error("transmit_tb: failed");
    $finish;
  end
endmodule
