// Adder on hand-placed carry cells with the second operand formed inside the LUTs

// Each bit adds a[i] to y[i] = INIT[{d, c[i], b[i], a[i]}] ^ a[i]. The carry
// cell takes its generate from the low four INIT bits, addressed by b[i] and
// a[i] alone, which gives a[i] only for INIT[3:0] = 4'hA. So y[i] must be 0
// whenever c[i] and d are low, and an operand that is inverted must come in
// through c or d with that polarity. We use this to put a gate, a two-way
// select or a sign flip on the second operand without a LUT in front of the
// chain:
//   16'h6A6A  a + (c ? b : 0)
//   16'h665A  a + (d ? b : c)
//   16'hA55A  a + (c ^ d)
//   16'h99AA  a + ~b, with d high
//   16'h995A  a + (d ? ~b : c)
module fit_carry #(
  parameter int          WIDTH = 16,
  parameter logic [15:0] INIT  = 16'h6A6A
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             d,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Any other low nibble gives a generate that is not a[i], and the sum is
  // wrong in hardware.
  if (INIT[3:0] != 4'hA) begin : g_bad_init
    $fatal(1, "fit_carry: INIT %h has a low nibble other than A, so the carry cell generates from the wrong term", INIT);
  end

`ifdef SYNTHESIS
  localparam int CELLS = (WIDTH + 1) / 2;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CELLS-1:0] a_bits, b_bits, c_bits, s_bits;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_bits   = (2*CELLS)'(a);
  assign b_bits   = (2*CELLS)'(b);
  assign c_bits   = (2*CELLS)'(c);
  assign carry[0] = carry_in;
  assign sum      = s_bits[WIDTH-1:0];

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(.INIT0(INIT), .INIT1(INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
      .CIN(carry[i]),
      .A0(a_bits[2*i]),   .B0(b_bits[2*i]),   .C0(c_bits[2*i]),   .D0(d),
      .A1(a_bits[2*i+1]), .B1(b_bits[2*i+1]), .C1(c_bits[2*i+1]), .D1(d),
      .S0(s_bits[2*i]), .S1(s_bits[2*i+1]),
      .COUT(carry[i+1])
    );
  end
`else
  always_comb begin
    logic propagate, carry;
    carry = carry_in;
    for (int i = 0; i < WIDTH; i++) begin
      propagate = INIT[{d, c[i], b[i], a[i]}];
      sum[i]    = propagate ^ carry;
      carry     = propagate ? carry : INIT[{2'b00, b[i], a[i]}];
    end
  end
`endif

endmodule
