// Timing rules that the fit engine relies on, bound into every fit_engine
module fit_engine_checks import fit_pkg::*; (
  input logic                   clk,
  input logic                   rst,

  // band limits and seed band
  input logic [SOLVE_STEPS-1:0] solve_step,
  input logic                   solve_start,
  input logic                   solve_ctx,
  input logic                   p5_valid,
  input logic                   p5_seed_band,
  input logic                   p5_ctx,

  // reference points and their token port
  input logic                   ref_load_write,
  input logic                   ref_solve_write,
  input logic [1:0]             ref_write_address,
  input logic [1:0]             ref_token_address,
  input logic                   ref_select [2],
  input logic                   p7_token,
  input logic                   p7_ctx,
  input logic                   turn_last,
  input logic                   turn_granted,

  // hit memory
  input logic                   ram_write,
  input logic [7:0]             ram_write_address,
  input logic [7:0]             ram_read_address,
  input logic                   p1_valid,
  input logic                   p1_hit,
  input logic                   p1_load,
  input logic                   answer_now,
  input logic                   answer_grant,
  input logic                   cand_grant,
  input logic                   stream_load,

  // pass flags
  input logic                   kept_write,
  input logic [6:0]             kept_write_address,
  input logic [6:0]             kept_read_address
);

  // Nothing is checked before the first reset, since the bench starts every
  // flip-flop at random contents.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;

  // band limits written before the seed band clears them
  // A solve is owed its band write from the token that starts it to its
  // band step, and band_age counts the cycles since that write, up to 3.
  logic [1:0] band_written, band_owed;
  logic [1:0] band_age [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      band_written[c] = solve_step[STEP_BAND] && solve_ctx == 1'(c);
      band_owed[c]    = (solve_start && p7_ctx == 1'(c)) || (solve_step[STEP_BAND-1:0] != '0 && solve_ctx == 1'(c));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      band_age[0] <= 2'd3;
      band_age[1] <= 2'd3;
    end else begin
      for (int c = 0; c < 2; c++)
        band_age[c] <= band_written[c] ? 2'd1 : band_age[c] == 2'd3 ? 2'd3 : band_age[c] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && p5_valid && p5_seed_band) begin
      if (band_owed[p5_ctx])
        $error("seed band of context %0d clears its band limits before the running solve writes them", p5_ctx);
      else if (band_written[p5_ctx] || band_age[p5_ctx] < 2'd3)
        $error("seed band of context %0d clears its band limits %0d cycles after the band write, 3 needed",
               p5_ctx, band_written[p5_ctx] ? 2'd0 : band_age[p5_ctx]);
    end
  end

  // reference points steady in the cycle before the token port is used
  // The block RAM copy is addressed a cycle before a token reaches stage 7
  // or a granted candidate turn copies its provisional ring, so a write to
  // either point of that context, or a flip of its ref_select, in that cycle
  // breaks the read.
  logic [1:0] ref_changed, ref_changed_q;
  logic       select_q [2];
  logic       token_read;

  assign token_read = p7_token || (turn_last && turn_granted);

  always_comb begin
    for (int c = 0; c < 2; c++)
      ref_changed[c] = (ref_load_write || ref_solve_write) && ref_write_address[1] == 1'(c);
  end

  always_ff @(posedge clk) begin
    ref_changed_q <= ref_changed;
    select_q      <= ref_select;
    if (reset_seen && token_read && (ref_changed_q[p7_ctx] || select_q[p7_ctx] != ref_select[p7_ctx])) begin
      if (p7_token) $error("reference points of context %0d changed in the cycle before its token read", p7_ctx);
      else          $error("reference points of context %0d changed in the cycle before its provisional read", p7_ctx);
    end
  end

  // no block RAM word read in the cycle it is written
  // The hit memory and the token port also read words that nothing uses,
  // and some of those meet a write, so for them only the reads whose word is
  // taken in the next cycle count. The pass flags are checked on every read.
  logic       hit_meets, token_meets;
  logic [7:0] hit_address;
  logic [1:0] token_address;

  always_ff @(posedge clk) begin
    hit_meets     <= ram_write && ram_write_address == ram_read_address;
    hit_address   <= ram_read_address;
    token_meets   <= (ref_load_write || ref_solve_write) && ref_write_address == ref_token_address;
    token_address <= ref_token_address;
    if (reset_seen) begin
      if (hit_meets && ((p1_valid && p1_hit && !p1_load) || (answer_now && (answer_grant || cand_grant)) ||
                        stream_load))
        $error("hit memory word %0d was read in the cycle it was written", hit_address);
      if (kept_write && kept_write_address == kept_read_address)
        $error("pass flag %0d is read in the cycle it is written", kept_read_address);
      if (token_meets && token_read)
        $error("reference word %0d was read for the token port in the cycle it was written", token_address);
    end
  end

endmodule

bind fit_engine fit_engine_checks checks (.*);
