// Port A datagram headers against settings written around the take of each datagram
`timescale 1ns/1ps
//
// The settings change at random, most often in the cycles after the
// transmitter takes a datagram. Every frame must carry exactly the settings of
// its take cycle with a good IPv4 header checksum.
module header_tb;
  import rich_pkg::*;
  import mac_pkg::*;

  localparam int FRAMES = 400;

  logic sys_clk = 1'b0, sys_rst = 1'b1;

  always #4 sys_clk = !sys_clk;

  mac_config_t settings = MAC_CONFIG_DEFAULT;
  logic        prim_valid = 1'b0, prim_ready, tx_en, arp_take, age_valid;
  primitive_t  prim = '0;
  logic [7:0]  tx_data;
  logic [31:0] sent_count, late_count;
  logic [23:0] worst_age, age;

  port_a_tx port_a (
    .clk(sys_clk), .rst(sys_rst), .settings,
    .flush_cycles(16'd12), .latency_budget(LATENCY_BUDGET_DEFAULT),
    .timebase(24'd0), .prim_valid, .prim_ready, .prim,
    .tx_en, .tx_data, .arp_valid(1'b0), .arp_frame('0), .arp_take,
    .sent_count, .late_count, .worst_age, .age_valid, .age);

  int errors = 0, checks = 0;

  task automatic check(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 10) $display("header_tb: FAIL %s", what);
    end
  endtask

  // settings of each take, in frame order
  mac_config_t taken [$];
  int          since_take = 1000;

  always @(posedge sys_clk) begin
    since_take++;
    if (!sys_rst && port_a.transmitter.desc_take) begin
      taken.push_back(settings);
      since_take = 0;
    end
  end

  // frames on the transmit bytes
  typedef byte unsigned frame_t [$];
  frame_t frames [$];
  frame_t open_frame;
  logic   was_on = 1'b0;

  always @(posedge sys_clk) begin
    if (tx_en) open_frame.push_back(tx_data);
    else if (was_on) begin
      frames.push_back(open_frame);
      open_frame = {};
    end
    was_on = tx_en;
  end

  // primitives with gaps, so that most datagrams close on the flush time
  initial begin
    prim = '{slot: 24'h00_0100, tdc_time: 16'd1234, ring_count: 2'd1, truncated: 1'b0, seed_skipped: 1'b0,
             damage: 4'b0000, rings: {48'd0, 48'd0, {16'sd100, -16'sd200, 16'd300}}, stamp: 24'd0};
    repeat (5) @(negedge sys_clk);
    sys_rst = 1'b0;
    forever begin
      prim_valid = 1'b1;
      do @(negedge sys_clk); while (!prim_ready);
      @(negedge sys_clk);
      prim_valid = 1'b0;
      prim.slot = prim.slot + 1'b1;
      repeat ($urandom_range(0, 90)) @(negedge sys_clk);
    end
  end

  // Field writes on falling edges: in one of the ten cycles after a take
  // when one has just happened, otherwise now and then.
  function automatic mac_config_t changed(input mac_config_t old);
    mac_config_t next = old;
    case ($urandom_range(0, 6))
      0: next.ttl      = 8'($urandom);
      1: next.src_ip   = $urandom;
      2: next.dst_ip   = $urandom;
      3: next.src_port = 16'($urandom);
      4: next.dst_port = 16'($urandom);
      5: next.src_mac  = {16'($urandom), $urandom};
      default: next.dst_mac = {16'($urandom), $urandom};
    endcase
    return next;
  endfunction

  initial begin
    int wait_cycles;
    @(negedge sys_clk);
    forever begin
      @(negedge sys_clk);
      if (since_take == 0) begin
        wait_cycles = $urandom_range(0, 9);
        repeat (wait_cycles) @(negedge sys_clk);
        settings = changed(settings);
      end else if ($urandom_range(0, 199) == 0)
        settings = changed(settings);
    end
  end

  // IPv4 header sum over bytes 22 to 41 of the frame, preamble included
  function automatic bit header_sum_good(input frame_t f);
    logic [31:0] sum = 0;
    for (int k = 0; k < 20; k += 2) sum += {f[22 + k], f[23 + k]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0] == 16'hFFFF;
  endfunction

  function automatic logic [47:0] mac_at(input frame_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3], f[at + 4], f[at + 5]};
  endfunction

  function automatic logic [31:0] word_at(input frame_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3]};
  endfunction

  initial begin
    #20ms;
    $display("header_tb: FAIL time-out, %0d frames", frames.size());
    $error("header_tb: failed");
    $finish;
  end

  initial begin
    wait (frames.size() >= FRAMES);
    foreach (frames[n]) begin
      frame_t f;
      mac_config_t want;
      if (n >= taken.size()) break;
      f    = frames[n];
      want = taken[n];
      check($sformatf("frame %0d: %0d bytes", n, f.size()), f.size() >= 64 + 8);
      if (f.size() < 64 + 8) continue;
      check($sformatf("frame %0d: IPv4 header checksum", n), header_sum_good(f));
      check($sformatf("frame %0d: destination MAC %012h, taken %012h", n, mac_at(f, 8), want.dst_mac),
            mac_at(f, 8) == want.dst_mac);
      check($sformatf("frame %0d: source MAC %012h, taken %012h", n, mac_at(f, 14), want.src_mac),
            mac_at(f, 14) == want.src_mac);
      check($sformatf("frame %0d: TTL %0d, taken %0d", n, f[30], want.ttl), f[30] == want.ttl);
      check($sformatf("frame %0d: source IP %08h, taken %08h", n, word_at(f, 34), want.src_ip),
            word_at(f, 34) == want.src_ip);
      check($sformatf("frame %0d: destination IP %08h, taken %08h", n, word_at(f, 38), want.dst_ip),
            word_at(f, 38) == want.dst_ip);
      check($sformatf("frame %0d: UDP ports %08h, taken %04h%04h", n, word_at(f, 42), want.src_port, want.dst_port),
            word_at(f, 42) == {want.src_port, want.dst_port});
    end
    check($sformatf("%0d frames seen, %0d takes", frames.size(), taken.size()), taken.size() >= FRAMES);
    $display("header_tb: %0d frames", frames.size());
    $display("%s header: %0d checks passed, %0d failed", errors ? "FAIL" : "PASS", checks - errors, errors);
    if (errors != 0) $error("header_tb: failed");
    $finish;
  end
endmodule
