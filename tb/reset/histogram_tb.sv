// Histogram clears against domain resets, and feed and clear in the first cycle after each reset
module histogram_tb;
  localparam int BIN_BITS = 8;
  localparam int BINS     = 1 << BIN_BITS;

  logic feed_clk = 1'b0, sys_clk = 1'b0;
  logic feed_rst = 1'b1, sys_rst = 1'b1;
  logic feed_valid = 1'b0;
  logic [BIN_BITS-1:0] feed_bin = '0, read_bin = '0;
  logic clear_request = 1'b0, clear_busy, read_enable = 1'b0;
  logic [31:0] read_data;

  always #5 feed_clk = !feed_clk;
  initial begin
    #1.3;
    forever #4 sys_clk = !sys_clk;
  end

  histogram #(.BIN_BITS(BIN_BITS)) dut (
    .feed_clk, .feed_rst, .feed_valid, .feed_bin,
    .sys_clk, .sys_rst, .clear_request, .clear_busy, .read_enable, .read_bin, .read_data);

  int unsigned expected [BINS];
  int errors = 0, checks = 0;

  task automatic check(input string what, input bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("histogram_tb: FAIL %s", what);
    end
  endtask

  // samples at random bins, one per cycle when dense
  task automatic feed(input int samples, input bit dense);
    for (int k = 0; k < samples; k++) begin
      @(negedge feed_clk);
      feed_valid = dense || $urandom_range(1) == 0;
      feed_bin   = BIN_BITS'($urandom_range(BINS - 1) % 11);
      if (feed_valid) expected[feed_bin]++;
    end
    @(negedge feed_clk);
    feed_valid = 1'b0;
    repeat (6) @(negedge feed_clk);
  endtask

  task automatic compare(input string what);
    int wrong;
    wrong = 0;
    @(negedge sys_clk);
    read_enable = 1'b1;
    for (int b = 0; b < BINS; b++) begin
      read_bin = BIN_BITS'(b);
      repeat (3) @(negedge sys_clk);
      if (read_data != expected[b]) begin
        if (wrong < 4) $display("histogram_tb: %s, bin %0d reads %0d, expected %0d", what, b, read_data, expected[b]);
        wrong++;
      end
    end
    read_enable = 1'b0;
    check($sformatf("%s: %0d bins wrong", what, wrong), wrong == 0);
  endtask

  task automatic request_clear();
    @(negedge sys_clk);
    clear_request = 1'b1;
    @(negedge sys_clk);
    clear_request = 1'b0;
  endtask

  task automatic wait_clear(input int limit);
    int cycles;
    cycles = 0;
    while (clear_busy && cycles < limit) begin
      @(negedge sys_clk);
      cycles++;
    end
    check("clear ends", !clear_busy);
    for (int b = 0; b < BINS; b++) expected[b] = 0;
  endtask

  // a reset released on the clock edge, as from domain_reset
  // Inputs change on falling edges, so a sample offered with the release is
  // taken in the first cycle after the reset.
  task automatic feed_reset(input int cycles, input bit first_sample);
    @(negedge feed_clk);
    feed_rst = 1'b1;
    repeat (cycles) @(negedge feed_clk);
    feed_rst = 1'b0;
    if (first_sample) begin
      feed_valid = 1'b1;
      feed_bin   = 8'd5;
      expected[5]++;
      @(negedge feed_clk);
      feed_valid = 1'b0;
    end
  endtask

  initial begin
    for (int b = 0; b < BINS; b++) expected[b] = 0;
    repeat (3) @(posedge sys_clk);
    sys_rst <= 1'b0;
    // the clear of configuration, so that the block RAM starts from zero
    @(negedge sys_clk);
    clear_request = 1'b1;
    @(negedge sys_clk);
    clear_request = 1'b0;
    check("a clear taken while the domain is in reset is held", clear_busy);
    repeat (40) @(posedge feed_clk);

    @(posedge feed_clk);
    feed_rst <= 1'b0;
    wait_clear(2 * BINS + 20);
    compare("clear run after the reset");
    feed(300, 1'b1);
    compare("feed");

    // a clear cut short by a domain reset ends whole after it
    request_clear();
    repeat (BINS / 2) @(posedge feed_clk);
    check("walk half way", dut.clearing && dut.clear_bin > 8'd64 && dut.clear_bin < 8'd192);
    feed_reset(50, 1'b0);
    check("HIST_CLEAR still busy after the reset", clear_busy);
    wait_clear(2 * BINS + 20);
    compare("clear cut short by a reset");

    // a domain reset with no clear pending keeps the bins, after an odd and
    // an even number of clears
    // and take a sample in the first cycle after it
    feed(400, 1'b0);
    feed_reset(30, 1'b1);
    repeat (BINS + 20) @(posedge feed_clk);
    check("no clear after the reset, and the first-cycle sample counted", !clear_busy && !dut.clearing);
    compare("reset without a clear, after three clears");
    request_clear();
    wait_clear(2 * BINS + 20);
    feed(200, 1'b1);
    feed_reset(30, 1'b1);
    repeat (BINS + 20) @(posedge feed_clk);
    compare("reset without a clear, after four clears");

    // clear request in the first sys_clk cycle after a sys_clk reset
    @(negedge sys_clk);
    sys_rst = 1'b1;
    repeat (5) @(negedge sys_clk);
    sys_rst       = 1'b0;
    clear_request = 1'b1;
    @(negedge sys_clk);
    clear_request = 1'b0;
    check("clear taken in the first cycle after the sys_clk reset", clear_busy);
    wait_clear(2 * BINS + 20);
    compare("clear from the first cycle after the sys_clk reset");

    $display("histogram_tb: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $error("histogram_tb: failed");
    $finish;
  end
endmodule
