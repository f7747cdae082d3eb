// Settings and timing constants of the circle-fit engines
package fit_pkg;

  typedef struct packed {
    logic [15:0] band;            // band half-width, P/64
    logic [15:0] first_band;      // band half-width of round 1 of a whole event, P/64
    logic [7:0]  reach;           // load window about the first hit, P/8
    logic [7:0]  outlier_limit;   // 1/64 of the hits of the record
    logic [11:0] residual_limit;  // P/64
    logic [1:0]  decision_round;  // 2 for round 2, anything else for round 1
  } fit_config_t;

  // verilator lint_off UNUSEDPARAM
  // band, first_band, reach, outlier_limit, residual_limit, decision_round
  localparam fit_config_t FIT_CONFIG_DEFAULT = {16'd64, 16'd128, 8'd96, 8'd16, 12'd80, 2'd2};
  // verilator lint_on UNUSEDPARAM

  // Solve steps at which results appear. A context's next turn starts at the
  // earliest TURN_MIN cycles after its last one ended, and its first hit needs
  // the band five cycles after issue, so TURN_MIN follows the band step.
  localparam int STEP_CENTER = 14;
  localparam int STEP_RADIUS = 20;
  localparam int STEP_BAND   = 22;
  localparam int SOLVE_STEPS = 23;
  localparam int TURN_MIN    = STEP_BAND + 3;
  localparam int STEP_READY  = TURN_MIN - 9;

endpackage
