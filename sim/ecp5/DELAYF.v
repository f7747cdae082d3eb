// Behavioral model of the ECP5 dynamic input delay, for simulation only
`timescale 1ns / 1ps
// A bench that cannot reach the parameter of a nested cell builds with
// +define+DELAYF_TAP_PS=<ps> to get another step.
`ifndef DELAYF_TAP_PS
`define DELAYF_TAP_PS 25.0
`endif

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  // delay of one tap, not part of the cell library
  parameter real TAP_PS = `DELAYF_TAP_PS
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  // 128 taps of TAP_PS each. LOADN low loads DEL_VALUE, a rising edge
  // of MOVE steps one tap, up with DIRECTION low and down with it high, and
  // the count stops at either end. CFLAG shows that the next move in the
  // present direction would leave the range.
  localparam real TAP_NS = TAP_PS / 1000.0;

  integer tap /*verilator public_flat_rd*/;
  reg     out;

  // Edges wait in a small ring until their time comes, so every edge of A
  // survives a delay longer than the bit time (a transport delay).
  real      due [0:7];
  reg       level [0:7];
  reg [2:0] head, tail;

  initial begin
    tap  = DEL_VALUE;
    out  = 1'b0;
    head = 3'd0;
    tail = 3'd0;
    if (DEL_MODE != "USER_DEFINED") begin
      $display("DELAYF model: only DEL_MODE USER_DEFINED is modelled, not %s", DEL_MODE);
      $finish;
    end
  end

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  always @(A) begin
    due[tail]   = $realtime + tap * TAP_NS;
    level[tail] = A;
    tail        = tail + 3'd1;
  end

  // The tap count can be 0, which gives a zero delay on purpose.
  /* verilator lint_off ZERODLY */
  always begin
    wait (head != tail);
    if (due[head] > $realtime) #(due[head] - $realtime);
    out  = level[head];
    head = head + 3'd1;
  end
  /* verilator lint_on ZERODLY */

  assign Z     = out;
  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);
endmodule
