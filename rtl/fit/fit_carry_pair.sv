// Two adders on one carry chain. nextpnr puts a feed-in and a feed-out cell
// at the ends of every chain, so a pair of adders that are used side by side
// shares them. The bit between the two passes no carry and generates the
// carry input of the second adder, which takes its LUT from INIT_BREAK.
module fit_carry_pair #(
  parameter int          WIDTH = 16,
  parameter logic [15:0] INIT0 = 16'h6A6A,
  parameter logic [15:0] INIT1 = 16'h6A6A
) (
  input  logic [WIDTH-1:0] a0, b0, c0,
  input  logic             d0, carry_in0,
  input  logic [WIDTH-1:0] a1, b1, c1,
  input  logic             d1, carry_in1,
  output logic [WIDTH-1:0] sum0, sum1
);

  // With d and c high the break bit propagates nothing, and its generate is a.
  localparam logic [15:0] INIT_BREAK = 16'h000A;

  if (INIT0[3:0] != 4'hA || INIT1[3:0] != 4'hA) begin : g_bad_init
    $fatal(1, "fit_carry_pair: INIT %h %h has a low nibble other than A", INIT0, INIT1);
  end

`ifdef SYNTHESIS
  localparam int BITS  = 2 * WIDTH + 1;
  localparam int CELLS = (BITS + 1) / 2;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CELLS-1:0] a_bits, b_bits, c_bits, d_bits, s_bits;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_bits   = (2*CELLS)'({a1, carry_in1, a0});
  assign b_bits   = (2*CELLS)'({b1, 1'b0, b0});
  assign c_bits   = (2*CELLS)'({c1, 1'b1, c0});
  assign d_bits   = (2*CELLS)'({{WIDTH{d1}}, 1'b1, {WIDTH{d0}}});
  assign carry[0] = carry_in0;
  assign sum0     = s_bits[WIDTH-1:0];
  assign sum1     = s_bits[2*WIDTH:WIDTH+1];

  function automatic logic [15:0] init_of(input int position);
    if (position < WIDTH) return INIT0;
    if (position == WIDTH) return INIT_BREAK;
    return INIT1;
  endfunction

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(.INIT0(init_of(2*i)), .INIT1(init_of(2*i+1)), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
      .CIN(carry[i]),
      .A0(a_bits[2*i]),   .B0(b_bits[2*i]),   .C0(c_bits[2*i]),   .D0(d_bits[2*i]),
      .A1(a_bits[2*i+1]), .B1(b_bits[2*i+1]), .C1(c_bits[2*i+1]), .D1(d_bits[2*i+1]),
      .S0(s_bits[2*i]), .S1(s_bits[2*i+1]),
      .COUT(carry[i+1])
    );
  end
`else
  fit_carry #(.WIDTH(WIDTH), .INIT(INIT0)) low (
    .a(a0), .b(b0), .c(c0), .d(d0), .carry_in(carry_in0), .sum(sum0));
  fit_carry #(.WIDTH(WIDTH), .INIT(INIT1)) high (
    .a(a1), .b(b1), .c(c1), .d(d1), .carry_in(carry_in1), .sum(sum1));
`endif

endmodule
