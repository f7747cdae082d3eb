// Add or subtract on carry cells, the choice made inside their LUTs
module seed_carry #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             subtract,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  // Each bit adds a[i] to subtract ? ~b[i] : b[i], with b[i] on both B and C
  // and subtract on D (INIT 16'h995A), and subtract is the carry in. The
  // carry cell generates from the low nibble, addressed by a[i] and b[i]
  // alone, which must stay 4'hA for the generate to be a[i].
  localparam int CELLS = (WIDTH + 1) / 2;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CELLS-1:0] a_bits, b_bits, s_bits;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_bits   = (2*CELLS)'(a);
  assign b_bits   = (2*CELLS)'(b);
  assign carry[0] = subtract;
  assign sum      = s_bits[WIDTH-1:0];

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(.INIT0(16'h995A), .INIT1(16'h995A), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
      .CIN(carry[i]),
      .A0(a_bits[2*i]),   .B0(b_bits[2*i]),   .C0(b_bits[2*i]),   .D0(subtract),
      .A1(a_bits[2*i+1]), .B1(b_bits[2*i+1]), .C1(b_bits[2*i+1]), .D1(subtract),
      .S0(s_bits[2*i]), .S1(s_bits[2*i+1]),
      .COUT(carry[i+1])
    );
  end
`else
  assign sum = subtract ? a - b : a + b;
`endif

endmodule
