// Counter value carried across clocks in Gray code
//
// The source value must change by at most one per source cycle (a counter),
// so every sampled Gray word decodes to a value that the counter really held.
module gray_sync #(
  parameter int WIDTH = 24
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

  sync_bit #(.WIDTH(WIDTH)) gray_to_dst (.clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray));

  logic [WIDTH-1:0] decoded;

  gray_decode #(.WIDTH(WIDTH)) decode (.gray(dst_gray), .binary(decoded));

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_count <= '0;
    else         dst_count <= decoded;
endmodule
