// gray_sync from exp_clk to sys_clk, with the source reset asserted at random instants
//
// The testbench compiles a copy of gray_sync whose Gray bits reach the
// synchronizer with a skew of SKEW_STEP ns per bit, as routing would give
// them. Every copied value must be zero or one that the counter held.
module gray_sync_tb #(
  parameter int DECODE_CYCLES = 1
);
  localparam int WIDTH = 16;

  logic src_clk = 1'b0, dst_clk = 1'b0;
  logic src_rst = 1'b1, dst_rst = 1'b1;
  logic [WIDTH-1:0] count, copy;

  always #12.5 src_clk = !src_clk;
  initial begin
    #1.37;
    forever #4 dst_clk = !dst_clk;
  end

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) count <= '0;
    else         count <= count + 1'b1;

  gray_sync #(.WIDTH(WIDTH), .DECODE_CYCLES(DECODE_CYCLES)) dut (
    .src_clk, .src_rst, .src_count(count), .dst_clk, .dst_rst, .dst_count(copy));

  // checks on the falling edge of dst_clk, away from the register updates
  int unsigned floor_value = 0, before_reset = 0;
  int          errors = 0, samples = 0, reset_samples = 0;
  logic        zero_seen = 1'b0;

  always @(negedge dst_clk)
    if (!dst_rst) begin
      int unsigned value;
      logic        good;
      value = copy;
      samples++;
      if (src_rst) reset_samples++;
      if (value == 0)            good = 1'b1;
      else if (src_rst)          good = !zero_seen && value >= floor_value && value <= before_reset;
      else                       good = value >= floor_value && value <= count;
      if (!good) begin
        errors++;
        if (errors <= 10)
          $display("gray_sync_tb: %0t copy %0d, counter %0d, last copy %0d, in reset %b",
                   $time, value, count, floor_value, src_rst);
      end
      if (value == 0 && src_rst) zero_seen = 1'b1;
      floor_value = good ? value : floor_value;
    end

  initial begin
    int resets;
    if (!$value$plusargs("resets=%d", resets)) resets = 300;
    repeat (4) @(posedge dst_clk);
    dst_rst = 1'b0;
    for (int k = 0; k < resets; k++) begin
      @(posedge src_clk);
      src_rst <= 1'b0;
      zero_seen = 1'b0;
      repeat ($urandom_range(3000, 20)) @(posedge src_clk);
      // an asynchronous assertion anywhere in the source period
      #($urandom_range(24000, 100) / 1000.0);
      before_reset = count;
      src_rst = 1'b1;
      repeat ($urandom_range(40, 10)) @(posedge src_clk);
    end
    $display("gray_sync_tb: %0d resets, %0d samples, %0d in reset, %0d errors",
             resets, samples, reset_samples, errors);
    if (errors != 0) $error("gray_sync_tb: copies that the counter never held");
    $finish;
  end
endmodule
