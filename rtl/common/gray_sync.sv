// Counter value carried across clocks in Gray code
//
// The source value must change by at most one per source cycle (a counter),
// so every sampled Gray word decodes to a value that the counter really held.
// The source reset is the exception, because it clears many bits at once. We
// therefore hold the destination at zero from the moment that reset is
// asserted until its release has been re-timed to the destination clock.
// With DECODE_CYCLES of 2 the first decode step is registered, and the copy
// is one destination cycle later.
module gray_sync #(
  parameter int WIDTH         = 24,
  parameter int DECODE_CYCLES = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);
  logic [WIDTH-1:0] src_gray, dst_gray;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);

  // source reset seen in the destination clock
  logic source_held, hold_rst;

  reset_sync source_reset (.clk(dst_clk), .rst_in(src_rst), .rst_out(source_held));

  assign hold_rst = dst_rst || source_held;

  sync_bit #(.WIDTH(WIDTH)) gray_to_dst (.clk(dst_clk), .rst(hold_rst), .d(src_gray), .q(dst_gray));

  logic [WIDTH-1:0] decoded;

  if (DECODE_CYCLES == 2) begin : staged
    logic [WIDTH-1:0] partial, partial_q;

    gray_decode #(.WIDTH(WIDTH), .TO_STEP(1)) first_step (.gray(dst_gray), .binary(partial));

    always_ff @(posedge dst_clk or posedge hold_rst)
      if (hold_rst) partial_q <= '0;
      else          partial_q <= partial;

    gray_decode #(.WIDTH(WIDTH), .FROM_STEP(1)) later_steps (.gray(partial_q), .binary(decoded));
  end else begin : direct
    gray_decode #(.WIDTH(WIDTH)) decode (.gray(dst_gray), .binary(decoded));
  end

  always_ff @(posedge dst_clk or posedge hold_rst)
    if (hold_rst) dst_count <= '0;
    else          dst_count <= decoded;
endmodule
