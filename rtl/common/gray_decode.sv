// Gray code to binary in radix-4 steps, a few LUT levels deep
//
// Bit i of the binary value is the XOR of the Gray bits from i up. Step l
// extends, for every bit, the XOR up to the end of its block of 4^(l+1) bits,
// with at most four inputs per bit. Each XOR is a module of its own, which
// flow/synth.sh keeps, because synthesis otherwise shares the XORs into one
// chain through the bits (8 LUT levels for 16 bits in the whole design).
// FROM_STEP and TO_STEP select a part of the steps, so that a register can be
// placed between two parts.
module gray_decode #(
  parameter int WIDTH     = 8,
  parameter int FROM_STEP = 0,
  parameter int TO_STEP   = (WIDTH <= 4) ? 1 : (WIDTH <= 16) ? 2 : (WIDTH <= 64) ? 3 : 4
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);
  localparam int STEPS = TO_STEP - FROM_STEP;

  if (STEPS < 0) begin : step_check
    $error("gray_decode: TO_STEP below FROM_STEP");
  end

  // bit i and the first bit of each later sub-block of 4^l bits in its block
  function automatic logic [WIDTH-1:0] terms(input int l, input int i);
    int sub, block_end;
    logic [WIDTH-1:0] mask;
    sub       = 4 ** l;
    block_end = (i / (4 * sub) + 1) * (4 * sub);
    mask      = '0;
    mask[i]   = 1'b1;
    for (int j = (i / sub + 1) * sub; j < block_end && j < WIDTH; j += sub) mask[j] = 1'b1;
    return mask;
  endfunction

  logic [STEPS:0][WIDTH-1:0] level;

  assign level[0] = gray;

  for (genvar l = 0; l < STEPS; l++) begin : step
    for (genvar i = 0; i < WIDTH; i++) begin : bits
      localparam logic [WIDTH-1:0] TERMS = terms(FROM_STEP + l, i);
      gray_xor #(.WIDTH(WIDTH), .TERMS(TERMS)) xor_bit (.bits(level[l]), .parity(level[l+1][i]));
    end
  end

  assign binary = level[STEPS];
endmodule

// one LUT of a decode step, kept beside its only user
/* verilator lint_off DECLFILENAME */
module gray_xor #(
  parameter int                WIDTH = 8,
  parameter logic [WIDTH-1:0]  TERMS = '0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] bits,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             parity
);
  assign parity = ^(bits & TERMS);
endmodule
/* verilator lint_on DECLFILENAME */
