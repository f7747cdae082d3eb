// Register slice whose ready is a register too, so that neither direction of
// the handshake crosses it within one cycle. A word that arrives while the
// output is stalled waits in the spare register.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);
  logic             spare_valid, moving;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;
  assign moving   = out_ready || !out_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (moving) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready)
      spare_valid <= 1'b1;

  // The spare register loads whenever it is empty, so that the output
  // enable drives the output register alone and can sit beside it.
  always_ff @(posedge clk) begin
    if (moving)       out_data   <= spare_valid ? spare_data : in_data;
    if (!spare_valid) spare_data <= in_data;
  end
endmodule
