// Two banks of the fit_clk settings, so that each event runs on one set.
// An engine gives a whole event the active bank when it takes its header,
// and the bank goes with the candidate and its sub-events. For each bank we
// count the final results still owed by its events. A new set from the
// register bus goes into the other bank once that bank owes nothing, and
// becomes the active bank in the same cycle as the builder's settings change.
module setting_banks
  import rich_pkg::*;
(
  input  logic                                clk,
  input  logic                                cfg_rst,
  input  logic                                rst,

  input  logic                                update,
  input  fit_pkg::fit_config_t                fit_written,
  input  seed_pkg::seed_config_t              seed_written,
  input  builder_pkg::builder_config_t        builder_written,

  input  logic [NUM_ENGINES-1:0][1:0]         engine_taken,
  input  logic [NUM_ENGINES-1:0][1:0]         engine_done,
  input  logic [1:0][3:0]                     seed_change,

  output fit_pkg::fit_config_t [1:0]          fit_cfg,
  output seed_pkg::seed_config_t [1:0]        seed_cfg,
  output builder_pkg::builder_config_t        builder_cfg,
  output logic                                active
);
  // counts of the cycle's pulses, registered
  logic [1:0][3:0] taken_count, done_count, seed_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_count <= '0;
      done_count  <= '0;
      seed_q      <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        logic [3:0] taken, done;
        taken = '0;
        done  = '0;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          taken = taken + 4'(engine_taken[e][b]);
          done  = done + 4'(engine_done[e][b]);
        end
        taken_count[b] <= taken;
        done_count[b]  <= done;
      end
      seed_q <= seed_change;
    end

  // results owed per bank
  logic [1:0][8:0] owed;

  always_ff @(posedge clk or posedge rst)
    if (rst) owed <= '0;
    else
      for (int b = 0; b < 2; b++)
        owed[b] <= owed[b] + 9'(taken_count[b]) - 9'(done_count[b]) + {{5{seed_q[b][3]}}, seed_q[b]};

  // A take in the cycle of a switch still gets the old bank and reaches its
  // count three cycles later, so the next switch waits four.
  logic       pending, apply;
  logic [1:0] settle;

  assign apply = pending && settle == '0 && owed[!active] == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)        settle <= '0;
    else if (apply) settle <= 2'd3;
    else if (settle != '0) settle <= settle - 2'd1;

  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      pending     <= 1'b0;
      active      <= 1'b0;
      fit_cfg     <= {2{fit_pkg::FIT_CONFIG_DEFAULT}};
      seed_cfg    <= {2{seed_pkg::SEED_CONFIG_DEFAULT}};
      builder_cfg <= builder_pkg::BUILDER_CONFIG_DEFAULT;
    end else begin
      pending <= update || (pending && !apply);
      if (apply) begin
        fit_cfg[!active]  <= fit_written;
        seed_cfg[!active] <= seed_written;
        builder_cfg       <= builder_written;
        active            <= !active;
      end
    end

`ifndef SYNTHESIS
  // a count that leaves its range would hold the next write back for good
  always_ff @(posedge clk)
    if (!rst)
      for (int b = 0; b < 2; b++) begin
        int next_owed;
        next_owed = int'(owed[b]) + int'(taken_count[b]) - int'(done_count[b]) + int'($signed(seed_q[b]));
        if (next_owed < 0 || next_owed > 255) $error("setting_banks: bank %0d owes %0d results", b, next_owed);
      end
`endif
endmodule
