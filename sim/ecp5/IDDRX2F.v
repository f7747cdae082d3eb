// Behavioral model of the ECP5 4:1 input gearbox, for simulation only
`timescale 1ns / 1ps
// A bench that cannot reach the parameter of a nested cell builds with
// +define+IDDRX2F_Q3_OLDEST to get the other bit order.
`ifdef IDDRX2F_Q3_OLDEST
`define IDDRX2F_ORDER_DEFAULT 1
`else
`define IDDRX2F_ORDER_DEFAULT 0
`endif

module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED",
  /* verilator lint_on UNUSEDPARAM */
  // 0: Q0 holds the oldest bit of the four, 1: Q3 does
  parameter int Q3_OLDEST = `IDDRX2F_ORDER_DEFAULT
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);
  // D is sampled on both ECLK edges. On every SCLK rising edge the last four
  // samples appear together.
  reg [3:0] shift;

  initial begin
    shift = 4'b0000;
    {Q0, Q1, Q2, Q3} = 4'b0000;
  end

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) shift <= 4'b0000;
    else     shift <= {shift[2:0], D};

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0000;
    else if (Q3_OLDEST != 0) {Q3, Q2, Q1, Q0} <= shift;
    else                     {Q0, Q1, Q2, Q3} <= shift;

  // word slip is not modelled
  always @(posedge ALIGNWD)
    $display("IDDRX2F model: ALIGNWD is not modelled and is ignored");
endmodule
