// Seed search settings and sizes
package seed_pkg;

  localparam int LEADERS = 2;
  localparam int LEADER_BITS = 1;
  localparam int LANES   = 4;     // hits per cycle in the scan and the pass

  // lengths in P/8, band factors in 1/256 of R^2
  typedef struct packed {
    logic [4:0]  max_triplets;
    logic [15:0] chord2_min;
    logic [15:0] chord2_split;
    logic [15:0] chord2_max;
    logic [11:0] radius2_min;
    logic [11:0] radius2_max;
    logic [7:0]  center_tolerance;
    logic [4:0]  min_votes;
    logic [9:0]  band_low;
    logic [9:0]  band_high;
    logic [9:0]  absorb_low;
    logic [9:0]  absorb_high;
    logic [6:0]  min_hits;
    logic [6:0]  keep_hits;
    logic [1:0]  max_anchors;
    logic [3:0]  max_anchors_total;
  } seed_config_t;

  // field order as above, written as a concatenation for Icarus
  localparam seed_config_t SEED_CONFIG_DEFAULT = {
    5'd12,                                  // max_triplets
    16'd576, 16'd1936, 16'd10816,           // chord2_min, chord2_split, chord2_max
    12'd256, 12'd4095,                      // radius2_min, radius2_max
    8'd8, 5'd2,                             // center_tolerance, min_votes
    10'd164, 10'd369, 10'd144, 10'd400,     // band and absorb factors
    7'd7, 7'd6, 2'd3,                       // min_hits, keep_hits, max_anchors
    4'd6                                    // max_anchors_total
  };

  // Short counters in logic cells. Yosys builds every sum of five bits and
  // more on a carry chain, and nextpnr adds a carry cell at each end of a
  // chain, so a counter of a few bits costs less as plain logic.
  function automatic logic [9:0] increment(input logic [9:0] value, input logic enable);
    logic carry;
    carry = enable;
    for (int i = 0; i < 10; i++) begin
      increment[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
  endfunction

endpackage
