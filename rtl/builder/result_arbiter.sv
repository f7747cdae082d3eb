// Round-robin choice of ring results
//
// A source is picked one cycle and its result taken the next, so the wide
// multiplexer is driven by a registered one-hot select and nothing from the
// reorder pipeline reaches the ready outputs. A source must hold its valid and
// result until it sees ready, which every valid/ready source does. The next
// pick is made while a result is being taken, so a result can be taken every
// second cycle.
module result_arbiter
  import rich_pkg::*;
#(
  parameter int SOURCES = 10
) (
  input  logic                       clk,
  input  logic                       rst,
  input  ring_result_t [SOURCES-1:0] results,
  input  logic [SOURCES-1:0]         result_valid,
  output logic [SOURCES-1:0]         result_ready,
  output ring_result_t               out,
  output logic                       out_valid,
  input  logic                       out_ready
);
  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // pick the next requester above the one picked last, wrapping
  // The source being taken still shows its valid, so the selected one is
  // masked. The mask of sources above the last pick is kept as a register, and
  // the lowest request is isolated with prefix ORs (bit s set when a lower bit
  // is set) instead of a carry chain, so the pick depends on registers and
  // the valid inputs only.
  logic [SOURCES-1:0] selected, above_last, requests, upper, upper_prefix, requests_prefix, pick, pick_prefix;
  logic               have_selected, upper_any, capture;

  assign capture = running && have_selected && !out_valid;

  always_comb begin
    requests = result_valid & ~selected;
    upper    = requests & above_last;

    upper_prefix    = '0;
    requests_prefix = '0;
    for (int s = 1; s < SOURCES; s++) begin
      upper_prefix[s]    = upper_prefix[s-1] | upper[s-1];
      requests_prefix[s] = requests_prefix[s-1] | requests[s-1];
    end

    upper_any  = upper != '0;
    pick        = upper_any ? upper & ~upper_prefix : requests & ~requests_prefix;
    pick_prefix = upper_any ? upper_prefix : requests_prefix;
  end

  assign result_ready = capture ? selected : '0;

  // The fields that the builder ignores (hits, fit failed) stay out of the
  // multiplexer, which is most of this block.
  ring_result_t chosen;

  always_comb begin
    chosen = '0;
    for (int s = 0; s < SOURCES; s++)
      chosen = chosen | (results[s] & {$bits(ring_result_t){selected[s]}});
    chosen.hits       = '0;
    chosen.fit_failed = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      selected      <= '0;
      have_selected <= 1'b0;
      above_last    <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (capture || !have_selected) begin
        selected      <= running ? pick : '0;
        have_selected <= running && requests != '0;
        if (running && requests != '0) above_last <= pick_prefix;
      end
      if (capture)        out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (capture) out <= chosen;
endmodule
