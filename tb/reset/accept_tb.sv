// Accept frames in the first cycle after the exp_clk and sys_clk resets, and a reset in mid-frame
module accept_tb;
  import buffer_pkg::*;

  logic exp_clk = 1'b0, sys_clk = 1'b0;
  logic exp_rst = 1'b1, sys_rst = 1'b1;
  logic accept_in = 1'b0;
  logic accept_valid;
  accept_t accept;
  logic [15:0] crc_errors, accepts_lost;

  always #12.5 exp_clk = !exp_clk;
  initial begin
    #3.3;
    forever #4 sys_clk = !sys_clk;
  end

  accept_decoder dut (
    .exp_clk, .exp_rst, .accept_in,
    .sys_clk, .sys_rst, .accept_valid, .accept, .accept_ready(1'b1), .crc_errors, .accepts_lost);

  int errors = 0, checks = 0;

  task automatic check(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("accept_tb: FAIL %s", what);
    end
  endtask

  // accepts as they leave the queue
  accept_t received [$];

  always @(posedge sys_clk)
    if (!sys_rst && accept_valid) received.push_back(accept);

  // One frame, one bit per exp_clk cycle from the falling edge on which it is
  // called, so a frame sent together with a reset release starts in the first
  // cycle after the reset. A stop after some bits leaves the line idle.
  task automatic send(input accept_t frame, input int stop_after);
    logic [52:0] bits;
    logic [7:0]  crc;
    crc = '0;
    for (int i = $bits(accept_t) - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ frame[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? ACCEPT_CRC_POLY : 8'h00);
    end
    bits = {frame, crc};
    accept_in = 1'b1;
    for (int i = ACCEPT_BITS - 1; i >= 0 && ACCEPT_BITS - 1 - i < stop_after; i--) begin
      @(negedge exp_clk);
      accept_in = bits[i];
    end
    @(negedge exp_clk);
    accept_in = 1'b0;
    repeat (4) @(negedge exp_clk);
  endtask

  function automatic accept_t frame_of(input int n);
    return '{slot: 24'(1000 + 77 * n), tdc_time: 16'(1234 * n + 5), trigger_type: 5'(n)};
  endfunction

  initial begin
    accept_t first, cut, after_cut, in_sys_reset, after_sys_reset;
    first           = frame_of(1);
    cut             = frame_of(2);
    after_cut       = frame_of(3);
    in_sys_reset    = frame_of(4);
    after_sys_reset = frame_of(5);

    repeat (4) @(negedge exp_clk);
    sys_rst = 1'b0;
    repeat (4) @(negedge exp_clk);

    // a frame in the first cycle after the exp_clk reset
    exp_rst = 1'b0;
    send(first, ACCEPT_BITS);
    repeat (20) @(negedge exp_clk);
    check("frame sent in the first cycle after the exp_clk reset arrives whole",
          received.size() == 1 && received[0] == first);

    // an exp_clk reset in mid-frame, and a frame right after it
    fork
      send(cut, 20);
      begin
        repeat (20) @(negedge exp_clk);
        exp_rst = 1'b1;
      end
    join
    repeat (30) @(negedge exp_clk);
    exp_rst = 1'b0;
    send(after_cut, ACCEPT_BITS);
    repeat (20) @(negedge exp_clk);
    check($sformatf("after the mid-frame reset %0d accepts, the second whole", received.size()),
          received.size() == 2 && received[1] == after_cut);
    check($sformatf("no CRC error counted (%0d)", crc_errors), crc_errors == 0);

    // a frame while sys_clk is in reset is lost and counted, one in the first
    // exp_clk cycle after the sys_clk reset arrives
    @(negedge sys_clk);
    sys_rst = 1'b1;
    @(negedge exp_clk);
    send(in_sys_reset, ACCEPT_BITS);
    repeat (10) @(negedge exp_clk);
    sys_rst = 1'b0;
    send(after_sys_reset, ACCEPT_BITS);
    repeat (20) @(negedge exp_clk);
    check($sformatf("after the sys_clk reset %0d accepts, the last whole", received.size()),
          received.size() == 3 && received[2] == after_sys_reset);
    check($sformatf("frame during the sys_clk reset counted lost (%0d)", accepts_lost), accepts_lost == 1);

    $display("accept_tb: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $error("accept_tb: failed");
    $finish;
  end
endmodule
