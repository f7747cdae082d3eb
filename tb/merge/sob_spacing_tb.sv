// SOB spacing assertion of the merger: +gap=N cycles between SOBs of link 2
module sob_spacing_tb;
  import rich_pkg::*;
  import merge_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  logic [3:0] sob_valid = '0;
  logic [3:0][23:0] sob_slot = '0;
  logic [3:0][QUEUE_ADDR_BITS-1:0] read_address;
  logic [3:0][QUEUE_ADDR_BITS:0]   release_ptr;
  logic out_valid, out_mark;
  merged_hit_t out_hit;
  logic [23:0] out_stamp;
  merge_counters_t counters;
  int gap;

  always #5 clk = !clk;

  merger dut (
    .clk(clk), .rst(rst), .late_limit(16'd200), .timebase(32'd0),
    .link_up(4'b1111), .sob_valid(sob_valid), .sob_slot(sob_slot),
    .commit_ptr('0), .read_address(read_address), .read_data('0), .release_ptr(release_ptr),
    .out_valid(out_valid), .out_mark(out_mark), .out_hit(out_hit), .out_stamp(out_stamp),
    .out_stall(1'b0), .counters(counters));

  initial begin
    if (!$value$plusargs("gap=%d", gap)) gap = 5;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      sob_valid[2]   <= 1'b1;
      sob_slot[2]    <= 24'(100 + k);
      @(posedge clk);
      sob_valid[2]   <= 1'b0;
      repeat (gap - 1) @(posedge clk);
    end
    repeat (10) @(posedge clk);
    $display("sob_spacing_tb: done, gap %0d", gap);
    $finish;
  end
endmodule
