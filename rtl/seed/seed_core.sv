// Ring search of one seed unit.
// Four lanes read the hits in P/8 from two packed copies of the candidate. For
// each anchor a scan puts the hits in play into near and far neighbour lists,
// circles through the anchor and one near and one far neighbour are clustered
// under two leaders, and a pass over every hit gives each hit to the closest
// ring whose band holds it. The lanes, the circle pipeline and the mean circle
// share most multipliers, because they are never busy at the same time.
module seed_core import seed_pkg::*; (
  input  logic              clk,
  input  logic              rst,
  input  seed_config_t [1:0] cfg,
  input  logic              bank,      // bank of the candidate at the head

  input  logic              start,
  input  logic [6:0]        hit_count,
  output logic              idle,

  // pair reads, data one cycle later
  output logic [1:0][4:0]   pair_address,
  input  logic [1:0][35:0]  pair_data,

  // result, held until taken
  output logic              done,
  input  logic              taken,
  output logic [1:0]        ring_count,
  output logic [2:0][15:0]  seed_x,
  output logic [2:0][15:0]  seed_y,
  output logic [2:0][18:0]  seed_radius2,
  output logic [2:0][6:0]   ring_hits,
  output logic [2:0]        ring_kept,

  // 65536 div votes from the shared table, two cycles after the votes
  output logic [4:0]        vote_count,
  input  logic [16:0]       reciprocal,

  // final labels and shared flags for the writer, four hits a word
  input  logic [3:0]        label_group,
  output logic [11:0]       label_word
);

  typedef enum logic [3:0] {
    IDLE, CHECK, SCAN, SCAN_WAIT, LOAD, WALK, WALK_WAIT, SELECT, SETUP1, SETUP2,
    PASS, PASS_WAIT, DECIDE, DONE
  } state_t;

  typedef struct packed {
    logic signed [8:0] x;
    logic signed [8:0] y;
  } grid_t;

  function automatic grid_t pick(input logic [35:0] word, input logic half);
    return half ? word[17:0] : word[35:18];
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] flags);
    return 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  state_t state;
  logic [6:0] free_count;
  logic [1:0] tail;  // hits in the last group of four, 0 for four
  logic [3:0] last_group;
  logic [3:0] step;
  logic [3:0] wait_count;
  logic [1:0] rings, attempt;
  logic       copy;
  logic [1:0] bank_current, bank_next, bank_writer;
  logic [2:0][5:0] anchors;
  logic [5:0] anchor;
  logic signed [8:0] origin_x, origin_y;
  logic       origin_load;

  // decisions
  logic       decide_now, accept;
  logic [1:0] retry_attempt;
  logic       stop_retry, stop_accept, stop;
  logic [3:0] anchors_left;
  logic       anchors_spent;
  logic [5:0] next_anchor;

  // settings copy
  // Each unit registers its own copy, and synthesis keeps the units apart
  // (flow/synth.sh), so logic fed only by the settings is not shared by the
  // two units on their far sides of the die. Between searches the copy
  // follows the bank of the head candidate, which is in place at least two
  // cycles before a start. Only the bank bit is held during a search, so the
  // copy itself needs no enable. keep_hits is held from the start, because
  // the copy moves on while the result waits in DONE.
  seed_config_t settings;
  logic         settings_bank, bank_now;
  logic [6:0]   keep_hits;

  assign bank_now = state == IDLE || state == DONE ? bank : settings_bank;

  always_ff @(posedge clk) begin
    settings_bank <= bank_now;
    settings      <= cfg[bank_now];
  end

  always_ff @(posedge clk)
    if (state == IDLE && start) keep_hits <= settings.keep_hits;

  // The clamp is registered, because its carry chain sat in front of every
  // stop compare (97.2 MHz on grade 7 without it).
  logic [6:0] min_hits;

  always_ff @(posedge clk) min_hits <= settings.min_hits < 7'd3 ? 7'd3 : settings.min_hits;

  // ---------------------------------------------------------------------------
  // phases of the lane pipeline

  localparam logic [1:0] MODE_SCAN = 2'd0;
  localparam logic [1:0] MODE_PASS = 2'd1;
  localparam logic [1:0] MODE_WALK = 2'd2;

  logic       lane_issue, walk_issue, last_step;
  assign last_step = step == last_group;
  logic [1:0] issue_mode;
  assign lane_issue = state == SCAN || state == PASS;
  assign issue_mode = walk_issue ? MODE_WALK : state == PASS ? MODE_PASS : MODE_SCAN;

  logic [3:0] s1_valid, s2_valid, s3_valid, s4_valid;
  logic [1:0] s1_mode, s2_mode, s3_mode, s4_mode;
  logic [3:0] s1_step, s2_step, s3_step, s4_step;
  logic       s1_any, s2_any, s3_any, s4_any;

  // shared multipliers: 0 to 7 lanes, 8 to 11 numerators and mean, 12 and 13
  // offsets, 14 and 15 the cross products of the determinant
  logic signed [17:0] mult_a [16], mult_b [16];
  logic signed [35:0] product [16];

  always_ff @(posedge clk)
    for (int m = 0; m < 16; m++) product[m] <= mult_a[m] * mult_b[m];

  // thresholds of the four lane compares, scan or band limits
  logic [15:0] limit [4];

  // ring of the pass
  logic signed [9:0] ring_x, ring_y;
  logic [11:0] ring_radius2;

  // walker
  logic        w1_valid, w1_half_p, w1_half_q;

  // ---------------------------------------------------------------------------
  // hit reads

  logic [5:0] walk_p, walk_q;

  always_comb begin
    pair_address[0] = {step, 1'b0};
    pair_address[1] = {step, 1'b1};
    if (walk_issue) begin
      pair_address[0] = walk_p[5:1];
      pair_address[1] = walk_q[5:1];
    end else if (!lane_issue)
      pair_address[0] = next_anchor[5:1];
  end

  // ---------------------------------------------------------------------------
  // lanes: select, difference, square, sum, compare

  logic signed [10:0] lane_dx [4], lane_dy [4];
  logic [16:0]        lane_distance2 [4];  // bit 16 set for 65536 and above, the rest then unused

  always_ff @(posedge clk)
    if (rst) begin
      s1_valid <= '0;
      s1_mode <= '0;
      s1_step <= '0;
      s1_any <= 1'b0;
      w1_valid <= 1'b0;
      w1_half_p <= 1'b0;
      w1_half_q <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++) s1_valid[j] <= lane_issue && (!last_step || tail == 2'd0 || 2'(j) < tail);
      s1_mode <= issue_mode;
      s1_step <= step;
      s1_any <= lane_issue || walk_issue;
      w1_valid <= walk_issue;
      w1_half_p <= walk_p[0];
      w1_half_q <= walk_q[0];
    end

  // In a walk lane 0 takes the first neighbour, lane 2 the second and lane 3
  // the second from the first, which keeps the walk off lanes 1 and 3's hit
  // selection except for one half select.
  logic  s1_walk;
  grid_t hit_p, hit_q;
  assign s1_walk = s1_mode == MODE_WALK;
  assign hit_p = pick(pair_data[0], s1_walk && w1_half_p);
  assign hit_q = pick(pair_data[1], s1_walk && w1_half_q);

  always_ff @(posedge clk)
    if (rst) begin
      s2_valid <= '0;
      s2_mode <= '0;
      s2_step <= '0;
      s2_any <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        lane_dx[j] <= '0;
        lane_dy[j] <= '0;
      end
    end else begin
      s2_mode <= s1_mode;
      s2_step <= s1_step;
      s2_any <= s1_any;
      for (int j = 0; j < 4; j++) begin
        grid_t hit;
        logic signed [9:0] center_x, center_y;
        center_x = s1_mode == MODE_PASS ? ring_x : 10'(origin_x);
        center_y = s1_mode == MODE_PASS ? ring_y : 10'(origin_y);
        case (j)
          0: hit = hit_p;
          1: hit = pair_data[0][17:0];
          2: hit = hit_q;
          default: begin
            hit = s1_walk ? hit_q : pair_data[1][17:0];
            if (s1_walk) begin
              center_x = 10'(hit_p.x);
              center_y = 10'(hit_p.y);
            end
          end
        endcase
        s2_valid[j] <= s1_mode == MODE_WALK ? w1_valid : s1_valid[j] && (s1_mode == MODE_PASS || {s1_step, 2'(j)} != anchor);
        lane_dx[j] <= 11'(hit.x) - 11'(center_x);
        lane_dy[j] <= 11'(hit.y) - 11'(center_y);
      end
    end

  // Squares are below 2^20, so only bits 19:16 can push a sum past 16 bits. No
  // limit is above 65535, so bit 16 alone decides every compare of such a sum,
  // and the compares themselves are 16 bits wide. They are made on the sum
  // before it is registered, which keeps them off the list write path, so the
  // limits must be set a cycle earlier. Each is written as x >= y, because
  // synthesis adds an equality check beside the carry chain for x <= y.
  logic [16:0] sum_distance2 [4];
  logic [3:0]  at_low, at_high, at_split, at_top;
  logic [3:0]  above_low, below_high, above_split, below_top;

  always_comb
    for (int j = 0; j < 4; j++) begin
      logic [16:0] sum;
      logic        over;
      sum = 17'(product[2 * j][15:0]) + 17'(product[2 * j + 1][15:0]);
      over = product[2 * j][19:16] != '0 || product[2 * j + 1][19:16] != '0 || sum[16];
      sum_distance2[j] = {over, sum[15:0]};
      at_low[j] = over || sum[15:0] >= limit[0];
      at_high[j] = !over && limit[1] >= sum[15:0];
      at_split[j] = over || sum[15:0] >= limit[2];
      at_top[j] = !over && limit[3] >= sum[15:0];
    end

  always_ff @(posedge clk)
    if (rst) begin
      s3_valid <= '0;
      s3_mode <= '0;
      s3_step <= '0;
      s3_any <= 1'b0;
      s4_valid <= '0;
      s4_mode <= '0;
      s4_step <= '0;
      s4_any <= 1'b0;
      above_low <= '0;
      below_high <= '0;
      above_split <= '0;
      below_top <= '0;
      for (int j = 0; j < 4; j++) lane_distance2[j] <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_mode <= s2_mode;
      s3_step <= s2_step;
      s3_any <= s2_any;
      s4_valid <= s3_valid;
      s4_mode <= s3_mode;
      s4_step <= s3_step;
      s4_any <= s3_any;
      above_low <= at_low;
      below_high <= at_high;
      above_split <= at_split;
      below_top <= at_top;
      for (int j = 0; j < 4; j++) lane_distance2[j] <= sum_distance2[j];
    end

  // ---------------------------------------------------------------------------
  // per-hit state, one LUT RAM per lane holding two copies

  localparam int SCORE_BITS = 8;
  typedef struct packed {
    logic [1:0]            label;
    logic                  absorbed;
    logic                  shared;
    logic [SCORE_BITS-1:0] score;
  } hit_state_t;

  hit_state_t state_read [4];
  logic [3:0] read_absorbed, absorbed_now;
  hit_state_t state_write_data [4];
  logic       state_write;
  logic [3:0] state_write_step;

  // Labels, scores and shared flags of the four lanes are in one block RAM,
  // and the absorbed flags in LUT RAM, because the flags take part in the
  // list writes and the block RAM output is slow. The pass writes the other
  // copy from the one read, so neither RAM needs read-during-write logic.
  // label and score of lane j at 10 j, shared flags at 40
  (* no_rw_check, ram_style = "block" *) logic [43:0] claim_memory [32];
  (* no_rw_check *) logic [3:0] absorbed_memory [32];
  logic [43:0] claim_write_data, claim_read;
  logic [3:0]  absorbed_write_data;

  always_ff @(posedge clk) begin
    if (state_write) begin
      claim_memory[{!copy, state_write_step}] <= claim_write_data;
      absorbed_memory[{!copy, state_write_step}] <= absorbed_write_data;
    end

    // read one stage early to keep the RAMs off the list write path
    claim_read <= claim_memory[{copy, s3_step}];
    read_absorbed <= absorbed_now;
  end

  assign absorbed_now = absorbed_memory[{copy, s3_step}];

  always_comb
    for (int j = 0; j < 4; j++) begin
      logic [9:0] claim;
      hit_state_t next;
      claim = claim_read[10 * j +: 10];
      state_read[j] = {claim[9:8], read_absorbed[j], claim_read[40 + j], claim[7:0]};
      next = state_write_data[j];
      claim_write_data[10 * j +: 10] = {next.label, next.score};
      claim_write_data[40 + j] = next.shared;
      absorbed_write_data[j] = next.absorbed;
    end

  // labels and shared flags for the writer, three banks of four hits a word
  // The writer reads a bank that the pass never writes, and takes the word a
  // cycle after it sends the group.
  (* no_rw_check, ram_style = "block" *) logic [11:0] label_memory [64];
  logic [11:0] label_write_data;

  always_ff @(posedge clk) begin
    if (state_write) label_memory[{bank_next, state_write_step}] <= label_write_data;
    label_word <= label_memory[{bank_writer, label_group}];
  end

  // ---------------------------------------------------------------------------
  // scan: near and far lists, four banks each so that four lanes can append

  logic [6:0] near_count, far_count;
  logic [3:0] near_flag, far_flag;
  logic       scan_clear;

  // neighbour flags, registered with the compares
  always_ff @(posedge clk)
    if (rst) begin
      near_flag <= '0;
      far_flag <= '0;
    end else
      for (int j = 0; j < 4; j++) begin
        logic neighbour;
        neighbour = s3_mode == MODE_SCAN && s3_valid[j] && !(rings != 2'd0 && absorbed_now[j]) &&
                    at_low[j] && at_high[j];
        near_flag[j] <= neighbour && !at_split[j];
        far_flag[j] <= neighbour && at_split[j];
      end

  logic [3:0][2:0] near_read_address, far_read_address;
  logic [3:0][5:0] near_entry, far_entry;

  // The k-th flagged lane goes to bank count + k, so bank b takes flagged
  // lane b - count when there is one. Both the count of flags and the lane of
  // the k-th flag depend on the four flags alone, which keeps the compares
  // close to the list write enables.
  logic [3:0]      near_more, far_more;
  logic [3:0][1:0] near_nth, far_nth;

  always_comb begin
    logic [2:0] near_seen, far_seen;
    near_seen = '0;
    far_seen = '0;
    near_nth = '0;
    far_nth = '0;
    for (int j = 0; j < 4; j++) begin
      if (near_flag[j]) near_nth[near_seen[1:0]] = 2'(j);
      if (far_flag[j]) far_nth[far_seen[1:0]] = 2'(j);
      near_seen = near_seen + 3'(near_flag[j]);
      far_seen = far_seen + 3'(far_flag[j]);
    end
    for (int k = 0; k < 4; k++) begin
      near_more[k] = near_seen > 3'(k);
      far_more[k] = far_seen > 3'(k);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_list
    logic [5:0] near_memory [8], far_memory [8];
    logic       near_carry, far_carry, near_hit, far_hit;
    logic [1:0] near_lane, far_lane;
    logic [2:0] near_address, far_address;
    logic       near_write, far_write;

    // entries past 31 are never read, and a wrap moves one row on
    logic [1:0] near_rank, far_rank;
    assign near_rank = 2'(b) - near_count[1:0];
    assign far_rank = 2'(b) - far_count[1:0];
    assign near_hit = near_more[near_rank];
    assign far_hit = far_more[far_rank];
    assign near_lane = near_nth[near_rank];
    assign far_lane = far_nth[far_rank];
    assign near_carry = 3'(near_count[1:0]) + 3'(near_rank) > 3'd3;
    assign far_carry = 3'(far_count[1:0]) + 3'(far_rank) > 3'd3;
    assign near_address = near_count[4:2] + 3'(near_carry);
    assign far_address = far_count[4:2] + 3'(far_carry);
    assign near_write = near_hit && near_count[6:5] == 2'd0 && !(&near_count[4:2] && near_carry);
    assign far_write = far_hit && far_count[6:5] == 2'd0 && !(&far_count[4:2] && far_carry);

    always_ff @(posedge clk) begin
      if (near_write) near_memory[near_address] <= {s4_step, near_lane};
      if (far_write) far_memory[far_address] <= {s4_step, far_lane};
    end

    assign near_entry[b] = near_memory[near_read_address[b]];
    assign far_entry[b] = far_memory[far_read_address[b]];
  end

  // Whether a list is empty or holds one entry at most is registered with
  // the count, to keep the count compares off the walk decision.
  logic near_none, far_none, near_few, far_few;

  always_ff @(posedge clk)
    if (rst) begin
      near_count <= '0;
      far_count <= '0;
      near_none <= 1'b1;
      far_none <= 1'b1;
      near_few <= 1'b1;
      far_few <= 1'b1;
    end else if (scan_clear) begin
      near_count <= '0;
      far_count <= '0;
      near_none <= 1'b1;
      far_none <= 1'b1;
      near_few <= 1'b1;
      far_few <= 1'b1;
    end else begin
      logic [6:0] near_next, far_next;
      near_next = near_count + 7'(ones(near_flag));
      far_next = far_count + 7'(ones(far_flag));
      near_count <= near_next;
      far_count <= far_next;
      near_none <= near_next == '0;
      far_none <= far_next == '0;
      near_few <= near_next <= 7'd1;
      far_few <= far_next <= 7'd1;
    end

  // ---------------------------------------------------------------------------
  // walker: a near and a far neighbour a pair, the shorter list wrapping, or
  // neighbours t and t + 1 of the only list

  logic [4:0] near_index, far_index;
  logic [4:0] pairs, issued, next_issued;
  logic       both_lists, single_near, no_pair;
  logic [4:0] pairs_now;

  assign both_lists = !near_none && !far_none;
  assign single_near = far_none;

  always_comb begin
    logic [6:0] longer, wanted;
    longer = far_count < near_count ? near_count : far_count;
    wanted = both_lists ? longer : near_none && far_none ? 7'd0 : near_count + far_count - 7'd1;
    pairs_now = 7'(settings.max_triplets) < wanted ? settings.max_triplets : 5'(wanted);
  end

  always_comb
    for (int b = 0; b < 4; b++) begin
      near_read_address[b] = near_index[4:2] + 3'(2'(b) < near_index[1:0]);
      far_read_address[b] = far_index[4:2] + 3'(2'(b) < far_index[1:0]);
    end

  always_comb begin
    logic [5:0] near_first, near_second, far_first, far_second;
    near_first = near_entry[near_index[1:0]];
    near_second = near_entry[2'(near_index[1:0] + 2'd1)];
    far_first = far_entry[far_index[1:0]];
    far_second = far_entry[2'(far_index[1:0] + 2'd1)];
    walk_p = both_lists || single_near ? near_first : far_first;
    walk_q = both_lists ? far_first : single_near ? near_second : far_second;
  end

  // The count of pairs is too slow for the decision, so the decision only
  // asks whether there is a pair at all and the count is kept for the walk.
  assign no_pair = settings.max_triplets == '0 || (near_none && far_few) || (far_none && near_few);
  assign walk_issue = (state == LOAD && !no_pair) || (state == WALK && issued != pairs);
  assign next_issued = 5'(increment(10'(issued), 1'b1));

  logic [5:0] near_next_index, far_next_index;

  assign near_next_index = 6'(increment(10'(near_index), 1'b1));
  assign far_next_index = 6'(increment(10'(far_index), 1'b1));

  always_ff @(posedge clk)
    if (rst) begin
      near_index <= '0;
      far_index <= '0;
    end else if (scan_clear) begin
      near_index <= '0;
      far_index <= '0;
    end else if (walk_issue) begin
      if (both_lists) begin
        near_index <= 7'(near_next_index) == near_count ? 5'd0 : 5'(near_next_index);
        far_index <= 7'(far_next_index) == far_count ? 5'd0 : 5'(far_next_index);
      end else if (single_near)
        near_index <= 5'(near_next_index);
      else
        far_index <= 5'(far_next_index);
    end

  // ---------------------------------------------------------------------------
  // circle through the anchor and two neighbours

  // lengths and determinant
  logic        w3_valid, w4_valid;
  logic signed [10:0] w2_ax, w2_ay, w2_bx, w2_by, w3_ax, w3_ay, w3_bx, w3_by;
  logic [16:0] w4_divisor;
  logic        w4_det_negative, w4_det_zero;
  logic        w4_c2_short;

  always_ff @(posedge clk)
    if (rst) begin
      w2_ax <= '0;
      w2_ay <= '0;
      w2_bx <= '0;
      w2_by <= '0;
      w3_valid <= 1'b0;
      w3_ax <= '0;
      w3_ay <= '0;
      w3_bx <= '0;
      w3_by <= '0;
      w4_valid <= 1'b0;
      w4_divisor <= '0;
      w4_det_negative <= 1'b0;
      w4_det_zero <= 1'b0;
    end else begin
      w2_ax <= lane_dx[0];
      w2_ay <= lane_dy[0];
      w2_bx <= lane_dx[2];
      w2_by <= lane_dy[2];

      w3_valid <= s2_mode == MODE_WALK && s2_valid[0];
      w3_ax <= w2_ax;
      w3_ay <= w2_ay;
      w3_bx <= w2_bx;
      w3_by <= w2_by;

      // both differences, so that the magnitude needs no negation after
      begin
        logic signed [19:0] forward;
        logic [16:0] backward;
        forward = 20'(product[14]) - 20'(product[15]);
        backward = 17'(product[15]) - 17'(product[14]);
        w4_valid <= w3_valid;
        w4_det_negative <= forward[19];
        w4_det_zero <= forward == '0;
        w4_divisor <= forward[19] ? backward : forward[16:0];
      end
    end

  // lanes 0, 2 and 3 now hold a2, b2 and c2
  assign w4_c2_short = !above_low[3];

  // numerators
  logic        w5_valid;
  logic [16:0] w5_divisor;
  logic        w5_det_negative, w4_keep;

  assign w4_keep = w4_valid && !w4_det_zero && !w4_c2_short;

  always_ff @(posedge clk)
    if (rst) begin
      w5_valid <= 1'b0;
      w5_divisor <= '0;
      w5_det_negative <= 1'b0;
    end else begin
      w5_valid <= w4_keep;
      w5_divisor <= w4_divisor;
      w5_det_negative <= w4_det_negative;
    end

  logic        w6_valid, w6_negative_x, w6_negative_y;
  logic [24:0] w6_num_x, w6_num_y;
  logic [16:0] w6_divisor;

  always_ff @(posedge clk)
    if (rst) begin
      w6_valid <= 1'b0;
      w6_negative_x <= 1'b0;
      w6_negative_y <= 1'b0;
      w6_num_x <= '0;
      w6_num_y <= '0;
      w6_divisor <= '0;
    end else begin
      logic signed [25:0] x_forward, y_forward;
      logic [24:0] x_backward, y_backward;
      x_forward = 26'(product[8]) - 26'(product[9]);
      x_backward = 25'(product[9]) - 25'(product[8]);
      y_forward = 26'(product[10]) - 26'(product[11]);
      y_backward = 25'(product[11]) - 25'(product[10]);
      w6_valid <= w5_valid;
      w6_num_x <= x_forward[25] ? x_backward[24:0] : x_forward[24:0];
      w6_num_y <= y_forward[25] ? y_backward[24:0] : y_forward[24:0];
      w6_negative_x <= x_forward[25] ^ w5_det_negative;
      w6_negative_y <= y_forward[25] ^ w5_det_negative;
      w6_divisor <= w5_divisor;
    end

  // Quotients below 64, one bit a stage, the first stage also checks the
  // range. The divisor is |det|, and each stage adds it to or subtracts it
  // from the remainder shifted one bit further, which is the step of 2 |det|
  // against the remainder. The stages do not restore: after a negative
  // remainder the next stage adds, which gives the same quotient bits and
  // needs no select on the remainder. With a quotient below 64 every
  // remainder lies within |det| of zero, so 18 bits hold it.
  logic        div_valid [7], div_negative_x [7], div_negative_y [7];
  logic [16:0] div_divisor [7];
  logic [24:0] div_rem_x [7], div_rem_y [7];
  logic [5:0]  div_q_x [7], div_q_y [7];

  // Icarus takes no continuous assignment to one element of these, so stage 0
  // reads the numerator stage directly.
  for (genvar g = 0; g < 6; g++) begin : g_divide
    localparam int BIT = 5 - g;
    logic        in_valid, in_negative_x, in_negative_y;
    logic [16:0] in_divisor;
    logic [24:0] in_rem_x, in_rem_y, rem_x, rem_y;
    logic [5:0]  in_q_x, in_q_y;
    logic [17:0] trial_x, trial_y;
    logic        bit_x, bit_y, in_range;

    if (g == 0) begin : g_first
      assign in_valid = w6_valid;
      assign in_negative_x = w6_negative_x;
      assign in_negative_y = w6_negative_y;
      assign in_divisor = w6_divisor;
      assign in_rem_x = w6_num_x;
      assign in_rem_y = w6_num_y;
      assign in_q_x = '0;
      assign in_q_y = '0;
      assign in_range = 18'(w6_num_x >> 7) < 18'(w6_divisor) && 18'(w6_num_y >> 7) < 18'(w6_divisor);
      assign trial_x = 18'(w6_num_x >> 6) - 18'(w6_divisor);
      assign trial_y = 18'(w6_num_y >> 6) - 18'(w6_divisor);
    end else begin : g_next
      assign in_valid = div_valid[g];
      assign in_negative_x = div_negative_x[g];
      assign in_negative_y = div_negative_y[g];
      assign in_divisor = div_divisor[g];
      assign in_rem_x = div_rem_x[g];
      assign in_rem_y = div_rem_y[g];
      assign in_q_x = div_q_x[g];
      assign in_q_y = div_q_y[g];
      assign in_range = 1'b1;

      seed_carry step_x (.a(18'(in_rem_x >> (BIT + 1))), .b(18'(in_divisor)), .subtract(in_q_x[BIT + 1]), .sum(trial_x));
      seed_carry step_y (.a(18'(in_rem_y >> (BIT + 1))), .b(18'(in_divisor)), .subtract(in_q_y[BIT + 1]), .sum(trial_y));
    end

    assign bit_x = !trial_x[17];
    assign bit_y = !trial_y[17];
    assign rem_x = 25'(trial_x[16:0]) << (BIT + 1) | (in_rem_x & 25'((2 << BIT) - 1));
    assign rem_y = 25'(trial_y[16:0]) << (BIT + 1) | (in_rem_y & 25'((2 << BIT) - 1));

    always_ff @(posedge clk)
      if (rst) begin
        div_valid[g+1] <= 1'b0;
        div_negative_x[g+1] <= 1'b0;
        div_negative_y[g+1] <= 1'b0;
        div_divisor[g+1] <= '0;
        div_rem_x[g+1] <= '0;
        div_rem_y[g+1] <= '0;
        div_q_x[g+1] <= '0;
        div_q_y[g+1] <= '0;
      end else begin
        div_valid[g+1] <= in_valid && in_range;
        div_negative_x[g+1] <= in_negative_x;
        div_negative_y[g+1] <= in_negative_y;
        div_divisor[g+1] <= in_divisor;
        div_rem_x[g+1] <= rem_x;
        div_rem_y[g+1] <= rem_y;
        div_q_x[g+1] <= in_q_x | (6'(bit_x) << BIT);
        div_q_y[g+1] <= in_q_y | (6'(bit_y) << BIT);
      end
  end

  // ---------------------------------------------------------------------------
  // leaders

  logic [LEADERS-1:0] leader_used;
  logic signed [10:0] leader_x_low [LEADERS], leader_x_high [LEADERS], leader_y_low [LEADERS], leader_y_high [LEADERS];
  logic [4:0]         leader_votes [LEADERS];
  logic               leader_clear;

  // center, squared offsets, radius check and the leader window
  logic        w13_valid, circle_valid;
  logic signed [9:0] w13_center_x, w13_center_y, circle_x, circle_y;
  logic [11:0] circle_radius2;
  logic signed [10:0] circle_x_low, circle_x_high, circle_y_low, circle_y_high;

  function automatic logic in_window(input logic signed [9:0] x, input logic signed [9:0] y,
                                     input logic signed [10:0] x_low, input logic signed [10:0] x_high,
                                     input logic signed [10:0] y_low, input logic signed [10:0] y_high);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [11:0] above_x, below_x, above_y, below_y;
    /* verilator lint_on UNUSEDSIGNAL */
    above_x = 12'(x) - 12'(x_low);
    below_x = 12'(x_high) - 12'(x);
    above_y = 12'(y) - 12'(y_low);
    below_y = 12'(y_high) - 12'(y);
    return !above_x[11] && !below_x[11] && !above_y[11] && !below_y[11];
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      w13_valid <= 1'b0;
      w13_center_x <= '0;
      w13_center_y <= '0;
      circle_valid <= 1'b0;
      circle_x <= '0;
      circle_y <= '0;
      circle_radius2 <= '0;
      circle_x_low <= '0;
      circle_x_high <= '0;
      circle_y_low <= '0;
      circle_y_high <= '0;
    end else begin
      logic [12:0] radius2;
      logic signed [10:0] tolerance;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [13:0] above_minimum, below_maximum;
      /* verilator lint_on UNUSEDSIGNAL */
      w13_valid <= div_valid[6];
      w13_center_x <= div_negative_x[6] ? 10'(origin_x) - 10'(div_q_x[6]) : 10'(origin_x) + 10'(div_q_x[6]);
      w13_center_y <= div_negative_y[6] ? 10'(origin_y) - 10'(div_q_y[6]) : 10'(origin_y) + 10'(div_q_y[6]);

      radius2 = 13'(product[12]) + 13'(product[13]);
      above_minimum = {1'b0, radius2} - 14'(settings.radius2_min);
      below_maximum = 14'(settings.radius2_max) - {1'b0, radius2};
      circle_valid <= w13_valid && !above_minimum[13] && !below_maximum[13];
      circle_x <= w13_center_x;
      circle_y <= w13_center_y;
      circle_radius2 <= radius2[11:0];

      tolerance = $signed({3'd0, settings.center_tolerance});
      circle_x_low <= 11'(w13_center_x) - tolerance;
      circle_x_high <= 11'(w13_center_x) + tolerance;
      circle_y_low <= 11'(w13_center_y) - tolerance;
      circle_y_high <= 11'(w13_center_y) + tolerance;
    end

  // match against the leaders as they are now
  logic [LEADERS-1:0] leader_match, leader_single;
  logic [LEADER_BITS-1:0] leader_pick, add_pick, best;
  logic       leader_found, leader_new;
  logic       add_valid, add_new;

  always_comb begin
    for (int m = 0; m < LEADERS; m++) begin
      leader_match[m] = leader_used[m] && in_window(circle_x, circle_y, leader_x_low[m], leader_x_high[m],
                                                     leader_y_low[m], leader_y_high[m]);
      leader_single[m] = leader_used[m] && leader_votes[m] == 5'd1;
    end

    leader_pick = '0;
    leader_found = 1'b0;
    leader_new = 1'b0;
    for (int m = LEADERS - 1; m >= 0; m--)
      if (leader_single[m]) begin
        leader_pick = LEADER_BITS'(m);
        leader_found = 1'b1;
        leader_new = 1'b1;
      end
    for (int m = LEADERS - 1; m >= 0; m--)
      if (!leader_used[m]) begin
        leader_pick = LEADER_BITS'(m);
        leader_found = 1'b1;
        leader_new = 1'b1;
      end
    for (int m = LEADERS - 1; m >= 0; m--)
      if (leader_match[m]) begin
        leader_pick = LEADER_BITS'(m);
        leader_found = 1'b1;
        leader_new = 1'b0;
      end
  end

  always_ff @(posedge clk)
    if (rst) begin
      leader_used <= '0;
      for (int m = 0; m < LEADERS; m++) begin
        leader_x_low[m] <= '0;
        leader_x_high[m] <= '0;
        leader_y_low[m] <= '0;
        leader_y_high[m] <= '0;
        leader_votes[m] <= '0;
      end
    end else if (leader_clear)
      leader_used <= '0;
    else if (circle_valid && leader_found) begin
      leader_used[leader_pick] <= 1'b1;
      if (leader_new) begin
        leader_x_low[leader_pick] <= circle_x_low;
        leader_x_high[leader_pick] <= circle_x_high;
        leader_y_low[leader_pick] <= circle_y_low;
        leader_y_high[leader_pick] <= circle_y_high;
        leader_votes[leader_pick] <= 5'd1;
      end else
        leader_votes[leader_pick] <= 5'(increment(10'(leader_votes[leader_pick]), 1'b1));
    end

  // Sums in registers, added one stage after the match. With two leaders the
  // read is a two-way select that also clears the base of a new leader,
  // which is smaller than a LUT RAM and its clear.
  typedef struct packed {
    logic signed [14:0] x;
    logic signed [14:0] y;
    logic [16:0]        radius2;
  } sums_t;

  (* ram_style = "logic" *) sums_t sums_memory [LEADERS];
  sums_t      sums_read;
  logic signed [9:0] add_x, add_y;
  logic [11:0] add_radius2;
  logic       few_votes;

  // The table is read with the votes of the strongest leader in the cycle
  // before the selection, so the block RAM output has a cycle of its own
  // before the mean circle.
  assign vote_count = leader_used[best] ? leader_votes[best] : 5'd0;

  logic       select_next;

  // The pick register addresses the sums for the selection as well, so the
  // strongest leader is loaded into it in the cycle before.
  assign select_next = state == WALK_WAIT && wait_count == '0;
  assign sums_read = sums_memory[add_pick];

  always_ff @(posedge clk) begin
    if (add_valid) begin
      sums_t base;
      base = add_new ? '0 : sums_read;
      sums_memory[add_pick] <= {base.x + 15'(add_x), base.y + 15'(add_y), base.radius2 + 17'(add_radius2)};
    end
  end

  // strongest leader, first one on a tie
  always_comb begin
    logic [4:0] most;
    most = '0;
    best = '0;
    for (int m = 0; m < LEADERS; m++)
      if (leader_used[m] && most < leader_votes[m]) begin
        most = leader_votes[m];
        best = LEADER_BITS'(m);
      end
  end

  always_ff @(posedge clk)
    if (rst) begin
      add_valid <= 1'b0;
      add_new <= 1'b0;
      add_pick <= '0;
      add_x <= '0;
      add_y <= '0;
      add_radius2 <= '0;
      few_votes <= 1'b1;
    end else begin
      add_valid <= circle_valid && leader_found;
      add_new <= leader_new;
      add_pick <= select_next ? best : leader_pick;
      add_x <= circle_x;
      add_y <= circle_y;
      add_radius2 <= circle_radius2;
      few_votes <= vote_count == 5'd0 || vote_count < settings.min_votes;
    end

  // ---------------------------------------------------------------------------
  // mean circle and band limits

  logic signed [14:0] mean_sum_x, mean_sum_y;
  logic [16:0] mean_sum_radius2;
  logic signed [15:0] ring_seed_x, ring_seed_y;
  logic [18:0] root_value;
  logic        band_stage, band_ready;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mult_a[2 * j] = 18'(lane_dx[j]);
      mult_b[2 * j] = 18'(lane_dx[j]);
      mult_a[2 * j + 1] = 18'(lane_dy[j]);
      mult_b[2 * j + 1] = 18'(lane_dy[j]);
    end
    mult_a[14] = 18'(lane_dx[0]);
    mult_b[14] = 18'(lane_dy[2]);
    mult_a[15] = 18'(lane_dy[0]);
    mult_b[15] = 18'(lane_dx[2]);
    for (int m = 8; m < 14; m++) begin
      mult_a[m] = '0;
      mult_b[m] = '0;
    end
    if (state == SETUP1) begin
      mult_a[8] = 18'(mean_sum_x);
      mult_b[8] = 18'($signed({1'b0, reciprocal}));
      mult_a[9] = 18'(mean_sum_y);
      mult_b[9] = 18'($signed({1'b0, reciprocal}));
      mult_a[10] = 18'($signed({1'b0, mean_sum_radius2}));
      mult_b[10] = 18'($signed({1'b0, reciprocal}));
    end else if (band_stage) begin
      mult_a[8] = 18'($signed({1'b0, ring_radius2}));
      mult_b[8] = 18'($signed({1'b0, settings.band_low}));
      mult_a[9] = 18'($signed({1'b0, ring_radius2}));
      mult_b[9] = 18'($signed({1'b0, settings.band_high}));
      mult_a[10] = 18'($signed({1'b0, ring_radius2}));
      mult_b[10] = 18'($signed({1'b0, settings.absorb_low}));
      mult_a[11] = 18'($signed({1'b0, ring_radius2}));
      mult_b[11] = 18'($signed({1'b0, settings.absorb_high}));
    end else begin
      mult_a[8] = 18'(w3_by);
      mult_b[8] = 18'($signed({1'b0, lane_distance2[0][15:0]}));
      mult_a[9] = 18'(w3_ay);
      mult_b[9] = 18'($signed({1'b0, lane_distance2[2][15:0]}));
      mult_a[10] = 18'(w3_ax);
      mult_b[10] = 18'($signed({1'b0, lane_distance2[2][15:0]}));
      mult_a[11] = 18'(w3_bx);
      mult_b[11] = 18'($signed({1'b0, lane_distance2[0][15:0]}));
    end
    mult_a[12] = 18'(div_q_x[6]);
    mult_b[12] = 18'(div_q_x[6]);
    mult_a[13] = 18'(div_q_y[6]);
    mult_b[13] = 18'(div_q_y[6]);
  end

  always_ff @(posedge clk)
    if (rst) begin
      mean_sum_x <= '0;
      mean_sum_y <= '0;
      mean_sum_radius2 <= '0;
      ring_x <= '0;
      ring_y <= '0;
      ring_radius2 <= '0;
      ring_seed_x <= '0;
      ring_seed_y <= '0;
      root_value <= '0;
      band_stage <= 1'b0;
      band_ready <= 1'b0;
    end else begin
      if (state == SELECT) begin
        mean_sum_x <= sums_read.x;
        mean_sum_y <= sums_read.y;
        mean_sum_radius2 <= sums_read.radius2;
      end
      if (state == SETUP2) begin
        logic signed [11:0] round_x, round_y;
        logic signed [14:0] seed_round_x, seed_round_y;
        logic [13:0] round_radius2;
        logic [19:0] round_root;
        round_x = 12'(product[8] >>> 15) + 12'sd1;
        round_y = 12'(product[9] >>> 15) + 12'sd1;
        round_radius2 = 14'(product[10] >>> 15) + 14'd1;
        seed_round_x = 15'(product[8] >>> 12) + 15'sd1;
        seed_round_y = 15'(product[9] >>> 12) + 15'sd1;
        round_root = 20'(product[10] >>> 9) + 20'd1;
        ring_x <= 10'(round_x >>> 1);
        ring_y <= 10'(round_y >>> 1);
        ring_radius2 <= 12'(round_radius2 >> 1);
        ring_seed_x <= 16'(seed_round_x >>> 1);
        ring_seed_y <= 16'(seed_round_y >>> 1);
        root_value <= 19'(round_root >> 1);
      end
      band_stage <= state == SETUP2;
      band_ready <= band_stage;
    end

  // ---------------------------------------------------------------------------
  // pass: band test, closest ring, hits left in play

  logic [3:0] p5_valid, p5_in_band, p5_in_absorb;
  logic       p5_active;
  logic [3:0] p5_step;
  logic [SCORE_BITS-1:0] p5_score [4];
  hit_state_t p5_old [4];

  always_ff @(posedge clk)
    if (rst) begin
      p5_valid <= '0;
      p5_in_band <= '0;
      p5_in_absorb <= '0;
      p5_active <= 1'b0;
      p5_step <= '0;
      for (int j = 0; j < 4; j++) begin
        p5_score[j] <= '0;
        p5_old[j] <= '0;
      end
    end else begin
      p5_active <= s4_any && s4_mode == MODE_PASS;
      p5_step <= s4_step;
      p5_valid <= s4_valid;
      for (int j = 0; j < 4; j++) begin
        logic [7:0] above, below;
        logic       under;
        {under, above} = {1'b0, lane_distance2[j][13:6]} - 9'(ring_radius2[11:6]);
        below = 8'(ring_radius2[11:6]) - lane_distance2[j][13:6];
        p5_in_band[j] <= above_low[j] && below_high[j];
        p5_in_absorb[j] <= above_split[j] && below_top[j];
        p5_score[j] <= under ? below : above;
        p5_old[j] <= rings == 2'd0 ? '0 : state_read[j];
      end
    end

  logic [3:0] take, own, free;
  logic [11:0] steal;  // lane j, older ring r at 3 j + r
  logic [11:0] shared_with;  // lane j, shared hit of ring r at 3 j + r, after the pass

  always_comb begin
    label_write_data = '0;
    for (int j = 0; j < 4; j++) begin
      hit_state_t next, old;
      old = p5_old[j];
      take[j] = p5_valid[j] && p5_in_band[j] && (old.label == 2'd0 || p5_score[j] < old.score);
      next = old;
      if (take[j]) begin
        next.label = rings + 2'd1;
        next.score = p5_score[j];
      end
      next.absorbed = old.absorbed || p5_in_absorb[j];
      next.shared = old.shared || (p5_in_band[j] && old.label != 2'd0);
      if (!p5_valid[j]) next = '0;
      state_write_data[j] = next;
      label_write_data[3 * j +: 3] = {next.shared, next.label};
      for (int r = 0; r < 3; r++) shared_with[3 * j + r] = next.shared && next.label == 2'(r + 1);
      own[j] = p5_valid[j] && p5_in_band[j] && !old.absorbed;
      free[j] = p5_valid[j] && !next.absorbed;
      for (int r = 0; r < 3; r++) steal[3 * j + r] = take[j] && old.label == 2'(r + 1);
    end
  end

  assign state_write = p5_active;
  assign state_write_step = p5_step;

  logic [6:0] own_total, claim_total, free_total;
  logic [2:0][6:0] steal_total, shared_total;

  // Shared hits are counted a cycle after the pass, because a sum over the
  // lanes in the pass cycle would follow the score compare of the take and
  // miss the clock on grade 7. The last lanes of a pass arrive in the cycle
  // of the decision, which takes the count with them.
  logic [11:0]     shared_late;
  logic [2:0][6:0] shared_count;

  always_comb
    for (int r = 0; r < 3; r++)
      shared_total[r] = shared_count[r] +
                        7'(ones({shared_late[9 + r], shared_late[6 + r], shared_late[3 + r], shared_late[r]}));

  always_ff @(posedge clk)
    if (rst) begin
      shared_late <= '0;
      shared_count <= '0;
    end else begin
      shared_late <= p5_active ? shared_with : '0;
      shared_count <= state == SETUP1 ? '0 : shared_total;
    end

  logic [2:0][5:0] next_anchors;
  logic [1:0] next_found;

  always_ff @(posedge clk)
    if (rst) begin
      own_total <= '0;
      claim_total <= '0;
      free_total <= '0;
      steal_total <= '0;
      next_anchors <= '0;
      next_found <= '0;
    end else if (state == SETUP1) begin
      own_total <= '0;
      claim_total <= '0;
      free_total <= '0;
      steal_total <= '0;
      next_anchors <= '0;
      next_found <= '0;
    end else if (p5_active) begin
      logic [2:0][5:0] found_anchors;
      logic [2:0] found;
      // lane j holds the free hit number next_found + its rank among the free lanes
      found_anchors = next_anchors;
      for (int k = 0; k < 3; k++)
        for (int j = 0; j < 4; j++) begin
          logic [2:0] position;
          position = 3'(next_found);
          for (int i = 0; i < j; i++) position = position + 3'(free[i]);
          if (free[j] && position == 3'(k)) found_anchors[k] = {p5_step, 2'(j)};
        end
      found = 3'(next_found) + ones(free);
      if (found > 3'd3) found = 3'd3;
      own_total <= own_total + 7'(ones(own));
      claim_total <= claim_total + 7'(ones(take));
      free_total <= free_total + 7'(ones(free));
      for (int r = 0; r < 3; r++)
        steal_total[r] <= steal_total[r] + 7'(ones({steal[9 + r], steal[6 + r], steal[3 + r], steal[r]}));
      next_anchors <= found_anchors;
      next_found <= found[1:0];
    end

  // ---------------------------------------------------------------------------
  // decisions: next anchor or the end of the search


  assign accept = state == DECIDE && own_total >= min_hits;
  assign retry_attempt = state == CHECK ? attempt : attempt + 2'd1;
  assign stop_retry = retry_attempt >= settings.max_anchors || free_count < min_hits ||
                      (free_count[6:2] == '0 && retry_attempt >= free_count[1:0]);
  assign stop_accept = rings == 2'd2 || settings.max_anchors == 2'd0 || free_total < min_hits;
  assign stop = (accept ? stop_accept : stop_retry) || anchors_spent;
  assign next_anchor = accept ? next_anchors[0] : anchors[retry_attempt];

  always_comb
    case (state)
      CHECK, DECIDE: decide_now = 1'b1;
      LOAD: decide_now = no_pair;
      SELECT: decide_now = few_votes;
      default: decide_now = 1'b0;
    endcase

  // The lists and the leaders are cleared a cycle after the decision, which
  // keeps the clears off the decision path. That is soon enough, because no
  // circle is in flight at a decision and the next scan's first flags come
  // four cycles later.
  logic decided;

  always_ff @(posedge clk)
    if (rst) decided <= 1'b0;
    else decided <= decide_now;

  assign scan_clear = decided;
  assign leader_clear = decided;

  // ---------------------------------------------------------------------------
  // control

  logic [2:0][15:0] found_x, found_y;
  logic [2:0][18:0] found_radius2;
  logic [2:0][6:0]  ring_total, ring_shared;
  logic [6:0]       total_hits;

  always_ff @(posedge clk)
    if (rst) begin
      total_hits <= '0;
      ring_shared <= '0;
      state <= IDLE;
      tail <= '0;
      last_group <= '0;
      step <= '0;
      wait_count <= '0;
      rings <= '0;
      attempt <= '0;
      anchors_left <= '0;
      anchors_spent <= 1'b0;
      copy <= 1'b0;
      bank_current <= 2'd0;
      bank_next <= 2'd1;
      bank_writer <= 2'd2;
      free_count <= '0;
      anchors <= '0;
      anchor <= '0;
      origin_x <= '0;
      origin_y <= '0;
      origin_load <= 1'b0;
      pairs <= '0;
      issued <= '0;
      ring_total <= '0;
      found_x <= '0;
      found_y <= '0;
      found_radius2 <= '0;
      for (int k = 0; k < 4; k++) limit[k] <= '0;
    end else begin
      origin_load <= decide_now && !stop;
      if (origin_load) {origin_x, origin_y} <= pick(pair_data[0], anchor[0]);

      if (band_ready) begin
        limit[0] <= 16'(product[8] >>> 8);
        limit[1] <= 16'(product[9] >>> 8);
        limit[2] <= 16'(product[10] >>> 8);
        limit[3] <= 16'(product[11] >>> 8);
      end

      if (decide_now) begin
        step <= '0;
        if (stop)
          state <= DONE;
        else begin
          anchor <= next_anchor;
          anchors_left <= anchors_left - 4'd1;
          anchors_spent <= anchors_left == 4'd1;
          limit[0] <= settings.chord2_min;
          limit[1] <= settings.chord2_max;
          limit[2] <= settings.chord2_split;
          state <= SCAN;
        end
        if (accept) begin
          for (int r = 0; r < 3; r++)
            if (2'(r) < rings) ring_total[r] <= ring_total[r] - steal_total[r];
          ring_total[rings] <= claim_total;
          ring_shared <= shared_total;
          found_x[rings] <= ring_seed_x;
          found_y[rings] <= ring_seed_y;
          found_radius2[rings] <= root_value;
          rings <= rings + 2'd1;
          copy <= !copy;
          bank_current <= bank_next;
          bank_next <= bank_current;
          free_count <= free_total;
          anchors <= next_anchors;
          attempt <= '0;
        end else
          attempt <= retry_attempt;
      end else
        case (state)
          IDLE:
            if (start) begin
              // a record holds 1 to 64 hits
              tail <= hit_count[6] ? 2'd0 : hit_count[1:0];
              last_group <= hit_count[6] ? 4'd15 : hit_count[5:2] - 4'(hit_count[1:0] == 2'd0);
              rings <= '0;
              attempt <= '0;
              anchors_left <= settings.max_anchors_total;
              anchors_spent <= settings.max_anchors_total == 4'd0;
              free_count <= hit_count[6] ? 7'd64 : hit_count;
              total_hits <= hit_count[6] ? 7'd64 : hit_count;
              anchors <= {6'd2, 6'd1, 6'd0};
              ring_total <= '0;
              ring_shared <= '0;
              state <= CHECK;
            end

          SCAN: begin
            step <= step + 4'd1;
            if (last_step) begin
              wait_count <= 4'd3;
              state <= SCAN_WAIT;
            end
          end

          SCAN_WAIT: begin
            wait_count <= wait_count - 4'd1;
            if (wait_count == 4'd0) state <= LOAD;
          end

          LOAD: begin
            pairs <= pairs_now;
            issued <= 5'd1;
            state <= WALK;
          end

          // a single pair leaves the walk one cycle late, and waits one less
          WALK: begin
            issued <= next_issued;
            if (issued == pairs) begin
              wait_count <= 4'd13;
              state <= WALK_WAIT;
            end else if (next_issued == pairs) begin
              wait_count <= 4'd14;
              state <= WALK_WAIT;
            end
          end

          WALK_WAIT: begin
            wait_count <= wait_count - 4'd1;
            if (wait_count == 4'd0) state <= SELECT;
          end

          SELECT: state <= SETUP1;

          SETUP1: state <= SETUP2;

          SETUP2: begin
            step <= '0;
            state <= PASS;
          end

          PASS: begin
            step <= step + 4'd1;
            if (last_step) begin
              wait_count <= 4'd4;
              state <= PASS_WAIT;
            end
          end

          PASS_WAIT: begin
            wait_count <= wait_count - 4'd1;
            if (wait_count == 4'd0) state <= DECIDE;
          end

          DONE:
            if (taken) begin
              bank_writer <= bank_current;
              bank_current <= bank_next;
              bank_next <= bank_writer;
              state <= IDLE;
            end

          default: state <= IDLE;
        endcase
    end

  // ---------------------------------------------------------------------------
  // rings that kept enough hits

  always_comb
    for (int r = 0; r < 3; r++) ring_kept[r] = 2'(r) < rings && ring_total[r] - ring_shared[r] >= keep_hits;

  assign ring_count = 2'(ring_kept[0]) + 2'(ring_kept[1]) + 2'(ring_kept[2]);
  assign seed_x = found_x;
  assign seed_y = found_y;
  assign seed_radius2 = found_radius2;

  // Hits outside every ring go to each sub-event, for its fit to keep or
  // drop, and hits in the bands of two rings go to none. A shared hit always
  // has a label, so the unlabelled count is that of the hits of no ring.
  logic [6:0] unlabelled;
  assign unlabelled = total_hits - ring_total[0] - ring_total[1] - ring_total[2];
  always_comb
    for (int r = 0; r < 3; r++) ring_hits[r] = ring_total[r] - ring_shared[r] + unlabelled;

  assign idle = state == IDLE;
  assign done = state == DONE;

endmodule
