// Circle-fit engine: algebraic least-squares circle fit with iterative outlier removal.
// Two records are in flight, each in its own context with its own half of the hit
// memory. The contexts take turns on one pass unit that streams hits at one a cycle,
// tests them against the band of the last circle and accumulates the moments for the
// next fit, while the solve of the other context runs beside it. Ring sub-events go
// first: while one waits, only one context may take turns, even if the pass unit idles.
// verilator lint_off UNUSEDPARAM
module fit_engine import rich_pkg::*, fit_pkg::*; #(parameter int ENGINE = 0) (
// verilator lint_on UNUSEDPARAM
  input  logic         clk,
  input  logic         rst,
  input  fit_config_t [1:0] cfg,
  input  logic         cfg_select,
  input  logic [35:0]  in_data,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [35:0]  sub_data,
  input  logic         sub_valid,
  output logic         sub_ready,
  output logic         cand_request,
  output logic [6:0]   cand_hits,
  input  logic         cand_grant,
  input  logic         cand_deny,
  output logic [35:0]  cand_data,
  output logic         cand_valid,
  input  logic         cand_ready,
  output ring_result_t result,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         busy,
  output logic [1:0]   bank_taken,
  output logic [1:0]   bank_done
);

  typedef enum logic [2:0] {CTX_IDLE, CTX_BUSY, CTX_ROUND, CTX_ANCHOR, CTX_CAND} ctx_state_t;
  typedef enum logic [1:0] {TURN_LOAD, TURN_ROUND, TURN_ANCHOR, TURN_CAND} turn_kind_t;
  typedef enum logic [1:0] {TOKEN_LOAD, TOKEN_ROUND, TOKEN_ANCHOR, TOKEN_DENIED} token_kind_t;


  // context state
  ctx_state_t         state [2];
  logic               ctx_sub [2];
  (* ram_style = "logic" *) logic [15:0] ctx_event [2];
  logic [1:0]         ctx_ring_index [2];
  logic [1:0]         ctx_ring_count [2];
  logic [6:0]         ctx_count [2];
  logic [1:0]         ctx_round [2];
  logic               ctx_overflow [2];
  logic               ctx_solve_wait [2];
  logic               ctx_solve_failed [2];
  logic               ctx_stop [2];
  logic               ctx_short [2];
  logic [6:0]         ctx_kept_count [2];
  logic               ctx_malformed [2];
  (* ram_style = "logic" *) logic [15:0] ctx_radius [2];
  (* ram_style = "logic" *) logic [15:0] ctx_radius_tested [2];

  // settings banks
  // A whole event runs on the bank that cfg_select names at its header, a
  // sub-event on the bank in bit 22 of its header. Each step takes its
  // fields from its own record's bank into a register here, so no path runs
  // from the banks into the pass unit or the solve.
  logic ctx_bank [2];
  logic token_bank;

  // turn registers
  logic       turn_active;
  logic       load_turn, round_turn, cand_turn;
  logic       turn_closing;
  logic       turn_ctx;
  logic [6:0] turn_count;
  logic       issue_open, issue_final;
  turn_kind_t turn_kind;
  logic [$clog2(TURN_MIN)-1:0] turn_timer;
  logic       turn_started, turn_long;
  logic       turn_done;
  logic       turn_from_sub;
  logic [6:0] issue_index, issue_next;
  logic       first_pending;
  logic       last_ctx;
  logic       p7_ctx;

  // load state
  logic       load_header_seen;
  logic [1:0] load_seeds;
  logic [7:0] load_hits;
  logic       load_bad;

  // candidate turn state
  logic       answer_grant, answer_deny;
  logic       answer_open;
  logic       turn_continue;
  logic       streaming;

  // solve bookkeeping
  logic         solve_ctx;
  logic         solve_final;
  logic         solve_candidate;
  logic         solve_emit_pending;
  logic         stream_load;
  logic         turn_granted;
  logic [SOLVE_STEPS-1:0] solve_step;
  logic signed [15:0] solve_center_x, solve_center_y;
  logic [17:0]        solve_low, solve_high;
  logic               solve_low_odd, solve_low_over, solve_high_over;
  logic [23:0]        solve_rsq, solve_threshold;

  // result queue
  ring_result_t queue [8];
  logic [3:0]   owed;
  logic [2:0]   queue_read, queue_write;
  logic         emit, emit_q, emit_circle, solve_emit;
  ring_result_t result_word;
  logic [15:0]  emit_event;
  logic [1:0]   emit_ring_index, emit_ring_count;
  logic [6:0]   emit_hits;
  logic         emit_overflow, emit_failed;

  // provisional result of a granted candidate
  logic [6:0]   provisional_delay;
  logic         provisional_owed, provisional_emit;
  logic         tested_solved, tested_select;
  logic [15:0]  provisional_event;
  logic [31:0]  provisional_center;  // inverted
  logic [15:0]  provisional_radius;
  logic [6:0]   provisional_hits;

  // turn order
  logic         sub_waiting;
  logic         elder;
  logic [1:0]   allow, prefer;
  logic [1:0]   ctx_free, ctx_holding;

  // hit memory
  // Each context keeps its hits at 0 to 63 with their last tag, and the
  // header of a whole event at 128, from where a candidate record streams.
  (* no_rw_check *) logic [32:0] hit_ram [256];
  logic        ram_write;
  logic [7:0]  ram_write_address;
  logic [32:0] ram_write_data;
  logic [7:0]  ram_read_address;
  logic [32:0] ram_data;

  always_ff @(posedge clk) begin
    if (ram_write) hit_ram[ram_write_address] <= ram_write_data;
    ram_data <= hit_ram[ram_read_address];
  end

  // Small counters and compares are written as logic. A carry chain of three
  // or four cells costs more, because nextpnr adds a feed-in and a feed-out
  // cell to every chain.
  function automatic logic [7:0] increment(input logic [7:0] value, input logic enable);
    logic carry;
    carry = enable;
    for (int i = 0; i < 8; i++) begin
      increment[i] = value[i] ^ carry;
      carry        = carry && value[i];
    end
  endfunction

  function automatic logic less(input logic [7:0] left, input logic [7:0] right);
    less = 1'b0;
    for (int i = 0; i < 8; i++) less = left[i] == right[i] ? less : right[i];
  endfunction

  // pass flags
  // Whether each hit passed the last pass of its context, at 0 to 63 for
  // each context like the hits. The flag is read with the slot and carried
  // to stage 6, where the same pass writes its own. A context's next pass
  // starts only after its token is decided, so every write of one pass
  // lands before the next pass reads.
  (* ram_style = "block", no_rw_check *) logic kept_ram [128];
  logic       kept_write, kept_write_data;
  logic [6:0] kept_read_address, kept_write_address;
  logic       kept_read;
  logic [4:0] kept_delay;

  always_ff @(posedge clk) begin
    if (kept_write) kept_ram[kept_write_address] <= kept_write_data;
    kept_read  <= kept_ram[kept_read_address];
    kept_delay <= {kept_delay[3:0], kept_read};
  end

  // ---------------------------------------------------------------------------
  // load words

  logic [35:0] word;
  logic        word_valid;
  logic [1:0]  word_tag;
  logic        load_end_at_header;
  logic        consume;

  // the source is picked at the header, and the sub-event queue goes first
  logic from_sub;
  assign from_sub   = load_header_seen ? turn_from_sub : sub_valid;
  assign word       = from_sub ? sub_data : in_data;
  assign word_valid = from_sub ? sub_valid : in_valid;
  assign word_tag   = word[35:34];

  logic load_abandon;
  assign load_abandon = load_turn && !turn_done && !load_header_seen && !word_valid;
  assign load_end_at_header = load_turn && !turn_done && load_header_seen && word_valid && word_tag == TAG_HEADER;
  assign consume = load_turn && !turn_done && word_valid && !(load_header_seen && word_tag == TAG_HEADER);
  assign in_ready  = consume && !from_sub;
  assign sub_ready = consume && from_sub;

  logic word_is_header, word_is_seed, word_is_hit;
  assign word_is_header = consume && !load_header_seen && word_tag == TAG_HEADER;
  assign word_is_seed   = consume && load_header_seen && word_tag == TAG_SEED;
  assign word_is_hit    = consume && load_header_seen && !word[35];

  logic header_sub, header_bank;
  assign header_sub  = word[31:30] != 2'd0;
  assign header_bank = from_sub ? word[22] : cfg_select;

  // ---------------------------------------------------------------------------
  // turn scheduling

  logic       issue;
  logic       stream_done;
  logic       deny_continue, deny_end;
  logic       answer_now;
  logic       work_done_now;
  logic       turn_last;
  logic       start;
  logic       ready [2];
  logic       next_ctx;
  logic       both_pick;
  logic       next_open;
  logic       active_next;
  turn_kind_t kind_next;
  logic       long_next;
  logic       load_available;
  logic       load_room;
  logic [1:0] ctx_busy_count;

  assign issue = round_turn && issue_open;

  // answer_open stands for a candidate turn past its first cycle with the
  // request still up, and turn_continue for the turn's context having a round
  // to go on with, both registered to keep them off the turn's end.
  assign answer_now    = answer_open && (answer_grant || answer_deny || cand_grant || cand_deny);
  assign deny_continue = answer_now && !(answer_grant || cand_grant) && turn_continue;
  assign deny_end      = answer_now && !(answer_grant || cand_grant) && !turn_continue;

  assign stream_done = streaming && cand_valid && cand_ready && cand_data[35:34] == TAG_LAST;

  // the turn ends in the cycle after the last word leaves, to keep cand_ready off the scheduler
  logic stream_end;
  assign stream_end = turn_granted && !streaming && !cand_valid;

  // a load ends on a last hit or at the next header, from the source picked
  logic load_done, in_end, sub_end;
  assign in_end    = in_valid && (in_data[35] ^ in_data[34]);
  assign sub_end   = sub_valid && (sub_data[35] ^ sub_data[34]);
  assign load_done = load_turn && !turn_done && load_header_seen && (turn_from_sub ? sub_end : in_end);

  assign work_done_now = load_done || (issue && issue_final) || (cand_turn && (stream_end || deny_end));

  // turn_closing is turn_active with turn_long
  assign turn_last = turn_closing && (turn_done || work_done_now);

  // Results owed are those in the queue, emit_q, the busy contexts and a
  // pending solve result. owed counts the first two in one register, and the
  // queue holds a result when owed is above emit_q.
  assign ctx_busy_count = 2'(state[0] != CTX_IDLE) + 2'(state[1] != CTX_IDLE);

  assign load_room = owed + 4'(ctx_busy_count) + 4'(solve_emit_pending) + 4'(provisional_owed) < 4'd8;

  assign load_available = (sub_valid || in_valid) && load_room;

  // The next context is picked from the context states alone, and the end of
  // the turn only enables the start. This works because last_ctx is the
  // turn's own context while a turn runs, and that context can only follow
  // itself with a round or a candidate turn.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (state[c])
        CTX_IDLE:   ready[c] = load_available;
        CTX_ROUND,
        CTX_ANCHOR: ready[c] = 1'b1;
        CTX_CAND:   ready[c] = !ctx_solve_wait[c];
        default:    ready[c] = 1'b0;
      endcase
      ready[c] = ready[c] && allow[c];
    end
    // The pick between two ready contexts comes from registers alone. With
    // neither ready no turn starts, so next_ctx is free there.
    both_pick = prefer[0] ? 1'b0 : prefer[1] ? 1'b1 : !last_ctx;
    next_ctx  = ready[1] && (!ready[0] || both_pick);
    next_open = ready[!last_ctx] || (ready[last_ctx] && state[last_ctx] != CTX_IDLE);
    start     = turn_active ? turn_last && next_open : ready[0] || ready[1];
  end

  // turn registers after this cycle
  always_comb begin
    active_next = turn_active;
    kind_next   = turn_kind;
    long_next   = turn_active ? turn_long || turn_timer == $bits(turn_timer)'(TURN_MIN - 2) : turn_long;
    if (deny_continue) kind_next = TURN_ROUND;
    if (load_abandon || turn_last) active_next = 1'b0;
    if (start) begin
      active_next = 1'b1;
      long_next   = 1'b0;
      case (state[next_ctx])
        CTX_IDLE:   kind_next = TURN_LOAD;
        CTX_ANCHOR: kind_next = TURN_ANCHOR;
        CTX_CAND:   kind_next = TURN_CAND;
        default:    kind_next = TURN_ROUND;
      endcase
    end
  end

  // Turn order, registered from the states of the cycle before. While a
  // sub-event waits at the head of its queue only one context may start a
  // turn: a free one, which then loads it, else the one holding a sub-event,
  // else the one whose record started first. The others wait even when the
  // pass unit idles, so that a ring fit never waits behind a whole event.
  // Without a waiting sub-event, a context holding one goes first when both
  // are ready.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ctx_free[c]    = state[c] == CTX_IDLE;
      ctx_holding[c] = ctx_sub[c] && state[c] != CTX_IDLE;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sub_waiting <= 1'b0;
      allow       <= 2'b11;
      prefer      <= 2'b00;
    end else begin
      sub_waiting <= sub_valid && sub_data[35:34] == TAG_HEADER;
      allow       <= 2'b11;
      prefer      <= 2'b00;
      if (sub_waiting && ctx_free != 2'b00) begin
        allow <= ctx_free[0] ? 2'b01 : 2'b10;
      end else if (ctx_holding == 2'b01 || ctx_holding == 2'b10) begin
        prefer <= ctx_holding;
        if (sub_waiting) allow <= ctx_holding;
      end else if (sub_waiting && ctx_holding == 2'b00) begin
        allow <= elder ? 2'b10 : 2'b01;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // pass pipeline

  // stage 0 slot
  logic        slot_valid;
  logic        slot_hit;
  logic        slot_reach;
  logic        slot_seed_band;
  logic        slot_first;
  logic        slot_token;
  token_kind_t slot_token_kind;
  logic [5:0]  slot_index;

  assign slot_hit       = issue || (word_is_hit && load_hits < 8'd64);
  assign slot_reach     = word_is_header && !header_sub;
  assign slot_seed_band = word_is_seed && load_seeds == 2'd1;
  assign slot_valid     = slot_hit || slot_reach || slot_seed_band;
  assign slot_first     = slot_hit && first_pending;
  assign slot_index     = round_turn ? issue_index[5:0] : load_hits[5:0];
  assign slot_token     = turn_last && !turn_granted;

  assign kept_read_address = {turn_ctx, slot_index};

  always_comb begin
    slot_token_kind = TOKEN_ROUND;
    case (turn_kind)
      TURN_LOAD:   slot_token_kind = TOKEN_LOAD;
      TURN_ANCHOR: slot_token_kind = TOKEN_ANCHOR;
      TURN_CAND:   slot_token_kind = TOKEN_DENIED;
      default:     slot_token_kind = TOKEN_ROUND;
    endcase
    if (deny_continue) slot_token_kind = TOKEN_ROUND;
  end

  // A candidate turn reads the header until the answer comes, so that a grant
  // finds it at the memory output. A candidate turn issues no hits, so its
  // issue_index, still zero at the answer, counts the words streamed.
  assign issue_next       = 7'(increment(8'(issue_index), issue || stream_load));
  assign ram_read_address = streaming  ? {1'b0, turn_ctx, issue_next[5:0]} :
                            answer_now ? {1'b0, turn_ctx, 6'd0} :
                                         {turn_kind == TURN_CAND, turn_ctx, issue_index[5:0]};

  // stage 1 registers
  logic        p1_valid, p1_hit, p1_reach, p1_seed_band, p1_first, p1_load, p1_token, p1_ctx;
  token_kind_t p1_token_kind;
  logic [5:0]  p1_index;
  logic [31:0] p1_word;
  logic        p1_last;
  logic        p1_seed_center;
  logic        p1_anchor;
  logic        p1_anchor_turn;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_token <= 1'b0;
      p1_seed_center <= 1'b0;
    end else begin
      p1_valid       <= slot_valid;
      p1_token       <= slot_token;
      p1_seed_center <= word_is_seed && load_seeds == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    p1_hit        <= slot_hit;
    p1_reach      <= slot_reach;
    p1_seed_band  <= slot_seed_band;
    p1_first      <= slot_first;
    p1_load       <= load_turn;
    p1_ctx        <= turn_ctx;
    p1_token_kind <= slot_token_kind;
    p1_index      <= slot_index;
    p1_word       <= word[31:0];
    p1_last       <= word[34];
    p1_anchor     <= word_is_hit && load_hits == 8'd1;
    p1_anchor_turn <= turn_kind == TURN_ANCHOR;
  end

  // reference points
  // Each context keeps two: its current reference and the anchor hit, and
  // ref_select tells which one is current, so an anchor pass costs no copy.
  // A solve writes its center over the other one and flips ref_select, so
  // the circle tested last is still there for a provisional result.
  // The solve's center waits a cycle or two when a load writes in step 13.
  // The points are stored inverted so that the offset adder can take them
  // as its plain operand, with the hit select inside its carry cells.
  // A center (the seed's or the solve's) is stored with its low three bits
  // cleared, so that pixel hits on the P/8 grid get exact local coordinates.
  // Hit references keep every bit.
  logic [31:0] ref_ram [4];
  logic        ref_select [2];
  logic        ref_load_write, ref_solve_write, ref_hit_write, center_pending;
  logic [1:0]  ref_write_address;
  logic [31:0] ref_write_data, ref_write_kept;
  logic [31:0] ref_inverted, ref_token_inverted, ref_center_inverted;

  assign ref_hit_write     = p1_valid && p1_load && p1_hit && !ctx_sub[p1_ctx] && (p1_first || p1_anchor);
  assign ref_load_write    = p1_seed_center || ref_hit_write;
  assign ref_solve_write   = (solve_step[STEP_CENTER] || center_pending) && !ref_load_write;
  assign ref_write_address = ref_load_write ? {p1_ctx, p1_anchor} : {solve_ctx, !ref_select[solve_ctx]};
  assign ref_write_data    = ref_load_write ? p1_word : {solve_center_x, solve_center_y};
  assign ref_write_kept    = ref_hit_write ? ref_write_data : ref_write_data & 32'hFFF8_FFF8;

  always_ff @(posedge clk) begin
    if (ref_load_write || ref_solve_write) ref_ram[ref_write_address] <= ~ref_write_kept;
  end

  assign ref_inverted = ref_ram[{p1_ctx, ref_select[p1_ctx]}];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) center_pending <= 1'b0;
    else     center_pending <= (solve_step[STEP_CENTER] || center_pending) && ref_load_write;
  end

  // stage 1: offsets from the reference
  logic               first_whole;
  logic signed [16:0] delta_x, delta_y;
  logic [16:0]        seed_inner, seed_outer;
  logic [15:0]        seed_radius;

  // hit - ref as ~ref + hit + 1, the hit taken from the load word or the memory
  fit_carry_pair #(.WIDTH(17), .INIT0(16'h665A), .INIT1(16'h665A)) offset (
    .a0({ref_inverted[31], ref_inverted[31:16]}), .b0({p1_word[31], p1_word[31:16]}),
    .c0({ram_data[31], ram_data[31:16]}), .d0(p1_load), .carry_in0(1'b1), .sum0(delta_x),
    .a1({ref_inverted[15], ref_inverted[15:0]}), .b1({p1_word[15], p1_word[15:0]}),
    .c1({ram_data[15], ram_data[15:0]}), .d1(p1_load), .carry_in1(1'b1), .sum1(delta_y));

  // the first hit of a whole event is its own reference
  assign first_whole = p1_load && p1_first && !ctx_sub[p1_ctx];

  // The seed words follow the header, whose bank is in place by then.
  logic [15:0] seed_band_width;

  always_ff @(posedge clk) seed_band_width <= cfg[ctx_bank[turn_ctx]].first_band;

  assign seed_radius = p1_word[15:0];
  logic [16:0] seed_less_band;
  assign seed_less_band = 17'(seed_radius) - 17'(seed_band_width);
  assign seed_inner     = seed_less_band[16] ? 17'd0 : seed_less_band;
  assign seed_outer  = 17'(seed_radius) + 17'(seed_band_width);

  // the stored header carries the bank into the candidate record
  assign ram_write         = p1_valid && p1_load && (p1_hit || p1_reach);
  assign ram_write_address = {p1_reach, p1_ctx, p1_index};
  assign ram_write_data    = {p1_last, p1_word[31:23], p1_reach ? {ctx_bank[p1_ctx], 6'd0} : p1_word[22:16],
                              p1_word[15:0]};

  logic        p2_reach_use;
  logic        p2_valid, p2_hit, p2_reach, p2_seed_band, p2_first, p2_token, p2_ctx;
  token_kind_t p2_token_kind;
  logic [5:0]  p2_index;
  // the low two bits of an offset only feed the rounding carry
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] p2_delta_x, p2_delta_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] p2_inner, p2_outer;
  logic [7:0]  p2_reach_limit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_token <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_token <= p1_token;
    end
  end

  always_ff @(posedge clk) begin
    p2_hit        <= p1_hit;
    p2_reach_use  <= (p1_load && !ctx_sub[p1_ctx]) || p1_anchor_turn;
    p2_reach      <= p1_reach;
    p2_seed_band  <= p1_seed_band;
    p2_first      <= p1_first;
    p2_ctx        <= p1_ctx;
    p2_token_kind <= p1_token_kind;
    p2_index      <= p1_index;
    p2_delta_x    <= first_whole ? '0 : delta_x;
    p2_delta_y    <= first_whole ? '0 : delta_y;
    p2_inner      <= seed_inner;
    p2_outer      <= seed_outer;
    p2_reach_limit <= cfg[ctx_bank[p1_ctx]].reach;
  end

  // stage 2: local coordinates in P/8, with the saturation flag on top
  // The clamp is decided on the offset itself, beside the rounding adder:
  // (delta + 4) >> 3 is above 255 from 2044 on and below -255 from -2045 down.
  function automatic logic [10:0] to_local(input logic [16:2] delta);
    logic [9:0] q;
    logic       above, below;
    q     = delta[12:3] + 10'(delta[2]);
    above = !delta[16] && (delta[15:11] != '0 || delta[10:2] == '1);
    below = delta[16] && (delta[15:11] != '1 || delta[10:2] == '0);
    if (above) return {1'b1, 10'sd255};
    if (below) return {1'b1, -10'sd255};
    return {1'b0, q};
  endfunction

  logic signed [9:0] local_u, local_v;
  logic              saturated_u, saturated_v;
  assign {saturated_u, local_u} = to_local(p2_delta_x[16:2]);
  assign {saturated_v, local_v} = to_local(p2_delta_y[16:2]);

  logic        p3_reach_use;
  logic        p3_valid, p3_hit, p3_reach, p3_seed_band, p3_first, p3_token, p3_ctx, p3_saturated;
  token_kind_t p3_token_kind;
  logic [5:0]  p3_index;
  logic signed [17:0] p3_a, p3_b;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p3_valid <= 1'b0;
      p3_token <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_token <= p2_token;
    end
  end

  always_ff @(posedge clk) begin
    p3_hit        <= p2_hit;
    p3_reach_use  <= p2_reach_use;
    p3_reach      <= p2_reach;
    p3_seed_band  <= p2_seed_band;
    p3_first      <= p2_first;
    p3_ctx        <= p2_ctx;
    p3_token_kind <= p2_token_kind;
    p3_index      <= p2_index;
    p3_saturated  <= saturated_u || saturated_v;
    if (p2_reach) begin
      p3_a <= {10'd0, p2_reach_limit};
      p3_b <= '0;
    end else if (p2_seed_band) begin
      p3_a <= {1'b0, p2_inner};
      p3_b <= {1'b0, p2_outer};
    end else begin
      p3_a <= 18'(local_u);
      p3_b <= 18'(local_v);
    end
  end

  // stage 3: squares and cross product
  logic        p4_reach_use;
  logic        p4_valid, p4_hit, p4_reach, p4_seed_band, p4_first, p4_token, p4_ctx, p4_saturated;
  token_kind_t p4_token_kind;
  logic [5:0]  p4_index;
  logic signed [17:0] p4_u, p4_v;
  logic signed [35:0] p4_uu, p4_vv;
  logic signed [22:0] p4_uv;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p4_valid <= 1'b0;
      p4_token <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_token <= p3_token;
    end
  end

  always_ff @(posedge clk) begin
    p4_hit        <= p3_hit;
    p4_reach_use  <= p3_reach_use;
    p4_reach      <= p3_reach;
    p4_seed_band  <= p3_seed_band;
    p4_first      <= p3_first;
    p4_ctx        <= p3_ctx;
    p4_token_kind <= p3_token_kind;
    p4_index      <= p3_index;
    p4_saturated  <= p3_saturated;
    p4_u          <= p3_a;
    p4_v          <= p3_b;
    p4_uu         <= p3_a * p3_a;
    p4_vv         <= p3_b * p3_b;
    p4_uv         <= 23'(p3_a * p3_b);
  end

  // stage 4: squared distance
  logic        p5_reach_use;
  logic        p5_valid, p5_hit, p5_reach, p5_seed_band, p5_first, p5_token, p5_ctx, p5_saturated;
  token_kind_t p5_token_kind;
  logic [5:0]  p5_index;
  logic signed [17:0] p5_u, p5_v;
  logic [21:0] p5_uu, p5_vv;
  logic signed [22:0] p5_uv;
  logic [16:0] p5_z;
  logic [35:0] p5_square_inner;
  logic [35:6] p5_square_outer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p5_valid <= 1'b0;
      p5_token <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p5_token <= p4_token;
    end
  end

  always_ff @(posedge clk) begin
    p5_hit          <= p4_hit;
    p5_reach_use    <= p4_reach_use;
    p5_reach        <= p4_reach;
    p5_seed_band    <= p4_seed_band;
    p5_first        <= p4_first;
    p5_ctx          <= p4_ctx;
    p5_token_kind   <= p4_token_kind;
    p5_index        <= p4_index;
    p5_saturated    <= p4_saturated;
    p5_u            <= p4_u;
    p5_v            <= p4_v;
    p5_uu           <= 22'(p4_uu);
    p5_vv           <= 22'(p4_vv);
    p5_uv           <= p4_uv;
    p5_z            <= 17'(p4_uu + p4_vv);
    p5_square_inner <= 36'(p4_uu);
    p5_square_outer <= p4_vv[35:6];
  end

  // stage 5: band test, residual and cubic terms
  logic [22:0]        scaled;
  logic               in_band;
  logic signed [25:0] difference;
  logic [25:0]        residual_term;

  // Band limits are kept in units of 64, which is exact because 64 z has six
  // zero bits. A lower limit with any of its low six bits set rounds up, done
  // by its odd bit as the lowest bit of the compare.
  // Two words each, so flip-flops and a select cost less than a LUT RAM.
  (* ram_style = "logic" *) logic [86:0] circle_ram [2];
  logic [17:0] circle_low, circle_high;
  logic        circle_low_odd, circle_low_over, circle_high_over;
  logic [23:0] circle_rsq, circle_threshold;
  logic        sums_clear;

  // The seed band of a sub-event clears the band of its context's circle,
  // and the seed band itself is cleared by the load token, so the band test
  // takes the OR of the two. The last solve of the context's previous record
  // writes its band in step 22, before the seed band can reach stage 5.
  always_ff @(posedge clk) begin
    if (solve_step[STEP_BAND])
      circle_ram[solve_ctx] <= {solve_low_over, solve_low, solve_low_odd, solve_high_over, solve_high, solve_rsq,
                                solve_threshold};
    if (p5_valid && p5_seed_band) circle_ram[p5_ctx][86:48] <= '0;
  end

  assign {circle_low_over, circle_low, circle_low_odd, circle_high_over, circle_high, circle_rsq,
          circle_threshold} = circle_ram[p5_ctx];

  // seed band and load window
  // A limit of 2^24 or more keeps a flag on top of its compare instead of
  // being saturated, which gives the same result: no hit reaches such a lower
  // limit and every hit is under such an upper one.
  logic [17:0] seed_low, seed_high;
  logic        seed_low_odd, seed_low_over, seed_high_over;
  // The load window is kept per context, because the anchor pass of one
  // context can follow the load of the other, whose bank may differ. It is
  // picked a stage early, and a header one stage ahead passes its own square
  // on, so the compare still starts from a register.
  (* ram_style = "logic" *) logic [15:0] reach_square [2];
  logic [15:0] p5_reach_square;

  always_ff @(posedge clk) begin
    if (p5_valid && p5_reach) reach_square[p5_ctx] <= p5_square_inner[15:0];
    p5_reach_square <= p5_valid && p5_reach && p5_ctx == p4_ctx ? p5_square_inner[15:0] : reach_square[p4_ctx];
    if (p5_token || sums_clear) begin
      seed_low       <= '0;
      seed_low_odd   <= 1'b0;
      seed_low_over  <= 1'b0;
      seed_high      <= '0;
      seed_high_over <= 1'b0;
    end else if (p5_valid && p5_seed_band) begin
      seed_low       <= p5_square_inner[23:6];
      seed_low_odd   <= p5_square_inner[5:0] != '0;
      seed_low_over  <= p5_square_inner[35:24] != '0;
      seed_high      <= p5_square_outer[23:6];
      seed_high_over <= p5_square_outer[35:24] != '0;
    end
  end

  logic [17:0] band_low, band_high;
  logic        band_low_odd, band_low_over, band_high_over;
  assign band_low       = seed_low | circle_low;
  assign band_low_odd   = seed_low_odd | circle_low_odd;
  assign band_low_over  = seed_low_over | circle_low_over;
  assign band_high      = seed_high | circle_high;
  assign band_high_over = seed_high_over | circle_high_over;

  assign scaled     = {p5_z, 6'd0};
  assign in_band    = !p5_saturated && (p5_reach_use ? p5_z <= {1'b0, p5_reach_square} :
                                        {2'b0, p5_z, 1'b0} >= {band_low_over, band_low, band_low_odd} &&
                                        {2'b0, p5_z} <= {band_high_over, band_high});
  assign difference = 26'(scaled) - 26'(circle_rsq);

  // The residual sum runs negated, threshold - |d|, taken in one adder as
  // threshold + (d xor !sign) + !sign. The candidate test is then its sign.
  fit_carry #(.WIDTH(26), .INIT(16'hA55A)) residual_add (
    .a(26'(circle_threshold)), .b('0), .c(difference), .d(!difference[25]),
    .carry_in(!difference[25]), .sum(residual_term));

  logic        p6_valid, p6_first, p6_token, p6_ctx, p6_in_band, p6_kept;
  token_kind_t p6_token_kind;
  logic [5:0]  p6_index;
  logic signed [15:0] p6_u, p6_v;
  logic [21:0] p6_uu, p6_vv;
  logic signed [22:0] p6_uv;
  logic [16:0] p6_z;
  logic signed [31:0] p6_uz, p6_vz;
  logic signed [25:0] p6_residual;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      p6_valid <= 1'b0;
      p6_token <= 1'b0;
    end else begin
      p6_valid <= p5_valid && p5_hit;
      p6_token <= p5_token;
    end
  end

  always_ff @(posedge clk) begin
    p6_first      <= p5_first;
    p6_ctx        <= p5_ctx;
    p6_token_kind <= p5_token_kind;
    p6_index      <= p5_index;
    p6_in_band     <= in_band;
    p6_residual   <= residual_term;
  end

  always_ff @(posedge clk) begin
    p6_kept <= p5_valid && p5_hit && in_band;
    p6_u    <= 16'(p5_u);
    p6_v    <= 16'(p5_v);
    p6_uu   <= p5_uu;
    p6_vv   <= p5_vv;
    p6_uv   <= p5_uv;
    p6_z    <= p5_z;
    p6_uz   <= 32'($signed({1'b0, p5_z}) * p5_u);
    p6_vz   <= 32'($signed({1'b0, p5_z}) * p5_v);
  end

  // stage 6: moment sums
  // The moment sums are cleared as the token passes, and the solve takes their
  // final values from the adders in that same cycle.
  logic [6:0]         sum_n, sum_n_next;
  logic signed [15:0] sum_u, sum_v, sum_u_next, sum_v_next;
  logic [21:0]        sum_uu, sum_vv, sum_uu_next, sum_vv_next;
  logic signed [22:0] sum_uv, sum_uv_next;
  logic [22:0]        sum_z, sum_z_next;
  logic signed [31:0] sum_uz, sum_vz, sum_uz_next, sum_vz_next;
  logic signed [31:0] sum_residual;
  logic signed [15:0] sum_outliers;
  logic [6:0]         sum_changed;
  logic               kept_before;

  assign kept_before        = kept_delay[4];
  assign kept_write         = p6_valid;
  assign kept_write_address = {p6_ctx, p6_index};
  assign kept_write_data    = p6_in_band;

  // per-hit terms of the outlier count, negated so that its test is the sign
  logic [7:0]         p6_outlier_limit;
  logic signed [15:0] outlier_kept, outlier_failed;

  always_ff @(posedge clk) p6_outlier_limit <= cfg[ctx_bank[p5_ctx]].outlier_limit;

  assign outlier_kept   = 16'(p6_outlier_limit);
  assign outlier_failed = 16'(p6_outlier_limit) - 16'sd64;

  assign sum_n_next  = !p6_valid ? sum_n : p6_first ? 7'(p6_in_band) : 7'(increment(8'(sum_n), p6_in_band));
  // The terms of a hit outside the band are gated inside the carry cells.
  fit_carry_pair #(.WIDTH(16)) add_u_v (
    .a0(sum_u), .b0(p6_u), .c0({16{p6_kept}}), .d0(1'b0), .carry_in0(1'b0), .sum0(sum_u_next),
    .a1(sum_v), .b1(p6_v), .c1({16{p6_kept}}), .d1(1'b0), .carry_in1(1'b0), .sum1(sum_v_next));
  fit_carry_pair #(.WIDTH(22)) add_uu_vv (
    .a0(sum_uu), .b0(p6_uu), .c0({22{p6_kept}}), .d0(1'b0), .carry_in0(1'b0), .sum0(sum_uu_next),
    .a1(sum_vv), .b1(p6_vv), .c1({22{p6_kept}}), .d1(1'b0), .carry_in1(1'b0), .sum1(sum_vv_next));
  fit_carry_pair #(.WIDTH(23)) add_uv_z (
    .a0(sum_uv), .b0(p6_uv), .c0({23{p6_kept}}), .d0(1'b0), .carry_in0(1'b0), .sum0(sum_uv_next),
    .a1(sum_z), .b1(23'(p6_z)), .c1({23{p6_kept}}), .d1(1'b0), .carry_in1(1'b0), .sum1(sum_z_next));
  fit_carry_pair #(.WIDTH(32)) add_uz_vz (
    .a0(sum_uz), .b0(p6_uz), .c0({32{p6_kept}}), .d0(1'b0), .carry_in0(1'b0), .sum0(sum_uz_next),
    .a1(sum_vz), .b1(p6_vz), .c1({32{p6_kept}}), .d1(1'b0), .carry_in1(1'b0), .sum1(sum_vz_next));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sums_clear <= 1'b1;
    else     sums_clear <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (p6_token || sums_clear) begin
      sum_u  <= '0;
      sum_v  <= '0;
      sum_uu <= '0;
      sum_vv <= '0;
      sum_uv <= '0;
      sum_z  <= '0;
      sum_uz <= '0;
      sum_vz <= '0;
    end else begin
      sum_u  <= sum_u_next;
      sum_v  <= sum_v_next;
      sum_uu <= sum_uu_next;
      sum_vv <= sum_vv_next;
      sum_uv <= sum_uv_next;
      sum_z  <= sum_z_next;
      sum_uz <= sum_uz_next;
      sum_vz <= sum_vz_next;
    end
  end

  // The candidate and stop tests are taken from the next values, to keep them
  // off the token's path into the result queue. Their sums are cleared with
  // the moment sums, and the flags move only on a hit, so they still hold the
  // last hit's value when the token reaches stage 7.
  logic signed [31:0] residual_next;
  logic signed [15:0] outliers_next;
  logic [6:0]         changed_next;
  logic               residual_positive, outliers_positive, changed_none;

  fit_carry #(.WIDTH(32)) add_residual (
    .a(sum_residual), .b(32'(p6_residual)), .c({32{p6_kept}}), .d(1'b0),
    .carry_in(1'b0), .sum(residual_next));
  fit_carry #(.WIDTH(16), .INIT(16'h665A)) add_outliers (
    .a(sum_outliers), .b(outlier_kept), .c(outlier_failed), .d(p6_in_band), .carry_in(1'b0), .sum(outliers_next));
  assign changed_next = 7'(increment(8'(sum_changed), p6_in_band != kept_before));

  always_ff @(posedge clk) begin
    sum_n <= sum_n_next;
    if (p6_token || sums_clear) begin
      sum_residual <= '0;
      sum_outliers <= '0;
      sum_changed  <= '0;
    end else begin
      sum_residual <= residual_next;
      if (p6_valid) begin
        sum_outliers <= outliers_next;
        sum_changed  <= changed_next;
      end
    end
    if (p6_valid) begin
      residual_positive <= residual_next[31];
      outliers_positive <= outliers_next[15];
      changed_none      <= changed_next == '0;
    end
  end

  // token port of the reference points
  // A second copy in a block RAM keeps whole centers with a flag on top, for
  // the results and the solve, which clears the low bits itself. It is stored
  // inverted like the first copy, so the two share all but the cleared bits
  // of their write data. The block RAM is addressed from stage 6, a cycle
  // early. That is safe because the points of a context and its ref_select
  // only change while none of its tokens is on its way and its candidate
  // turn is not running. Late in a granted candidate turn no token is on its
  // way, and the port reads the circle tested in the decision round for the
  // provisional result instead (tested_select for the next cycle).
  (* ram_style = "block", no_rw_check *) logic [32:0] ref_whole [4];
  logic [1:0]  ref_token_address;
  logic [32:0] ref_token_word;

  assign tested_select     = cand_turn && turn_granted && tested_solved &&
                             (turn_long || turn_timer == $bits(turn_timer)'(TURN_MIN - 2));
  assign ref_token_address = {p6_ctx, ref_select[p6_ctx] ^ tested_select};

  always_ff @(posedge clk) begin
    if (ref_load_write || ref_solve_write) ref_whole[ref_write_address] <= {!ref_hit_write, ~ref_write_data};
    ref_token_word <= ref_whole[ref_token_address];
  end

  assign ref_center_inverted = ref_token_word[31:0];
  assign ref_token_inverted  = ref_token_word[32] ? ref_token_word[31:0] | 32'h0007_0007 : ref_token_word[31:0];

  // stage 7: token, decision for the context
  logic        p7_token;
  token_kind_t p7_token_kind;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) p7_token <= 1'b0;
    else     p7_token <= p6_token;
  end

  always_ff @(posedge clk) begin
    p7_ctx        <= p6_ctx;
    p7_token_kind <= p6_token_kind;
  end

  // ---------------------------------------------------------------------------
  // solve

  logic               solve_start;
  logic               solve_first_band;
  logic               solve_fail;
  logic [15:0]        solve_radius;

  // Settings of the token's record, taken as it passes stage 6. Tokens come
  // at least TURN_MIN cycles apart and the solve reads its band until step
  // 22, so they hold for the solve that the token starts and for its result.
  logic [15:0] solve_band, solve_first_band_width;
  logic [11:0] solve_residual_limit;
  logic        token_late_decision;

  always_ff @(posedge clk) begin
    if (p6_token) begin
      token_bank             <= ctx_bank[p6_ctx];
      token_late_decision    <= cfg[ctx_bank[p6_ctx]].decision_round == 2'd2;
      solve_band             <= cfg[ctx_bank[p6_ctx]].band;
      solve_first_band_width <= cfg[ctx_bank[p6_ctx]].first_band;
      solve_residual_limit   <= cfg[ctx_bank[p6_ctx]].residual_limit;
    end
  end

  fit_solve solver (
    .clk, .rst,
    .start          (solve_start),
    .capture        (p6_token),
    .count_next     (sum_n_next),
    .sum_u          (sum_u_next),
    .sum_v          (sum_v_next),
    .sum_uu         (sum_uu_next),
    .sum_vv         (sum_vv_next),
    .sum_uv         (sum_uv_next),
    .sum_z          (sum_z_next),
    .sum_uz         (sum_uz_next),
    .sum_vz         (sum_vz_next),
    .ref_x_inverted (ref_token_inverted[31:16]),
    .ref_y_inverted (ref_token_inverted[15:0]),
    .band           (solve_band),
    .first_band     (solve_first_band_width),
    .use_first_band (solve_first_band),
    .residual_limit (solve_residual_limit),
    .step           (solve_step),
    .fail           (solve_fail),
    .center_x       (solve_center_x),
    .center_y       (solve_center_y),
    .radius         (solve_radius),
    .band_low       (solve_low),
    .band_low_odd   (solve_low_odd),
    .band_low_over  (solve_low_over),
    .band_high      (solve_high),
    .band_high_over (solve_high_over),
    .radius_square  (solve_rsq),
    .threshold      (solve_threshold)
  );


  // decision at the token
  logic [1:0] token_round, decision_round;
  logic       token_whole;
  logic       token_candidate, token_stop, token_short;
  logic       token_anchor;
  logic       token_few_kept;

  // Both count tests are taken a cycle early from the next sum, which the
  // token finds unchanged. The context's hit count cannot change meanwhile,
  // because its next header comes after the token's decision.
  always_ff @(posedge clk) begin
    token_short    <= sum_n_next[6:2] == '0 && !(&sum_n_next[1:0]);
    token_few_kept <= less({sum_n_next, 1'b0}, {1'b0, ctx_count[p6_ctx]}) &&
                      (ctx_count[p6_ctx][6:2] != '0 || &ctx_count[p6_ctx][1:0]);
  end
  logic       token_malformed;


  assign decision_round  = token_late_decision ? 2'd2 : 2'd1;
  assign token_round     = ctx_round[p7_ctx];
  assign token_malformed = ctx_malformed[p7_ctx];
  assign token_whole     = !ctx_sub[p7_ctx];
  assign token_candidate = p7_token_kind == TOKEN_ROUND && token_whole && token_round == decision_round &&
                           (residual_positive || outliers_positive);
  assign token_stop      = changed_none && !(token_whole && token_round < decision_round);
  assign token_anchor    = p7_token_kind == TOKEN_LOAD && token_whole && !token_malformed && token_few_kept;

  always_comb begin
    solve_start      = 1'b0;
    solve_first_band = 1'b0;
    emit             = 1'b0;
    emit_circle      = 1'b0;
    emit_failed      = 1'b0;
    emit_event      = ctx_event[p7_ctx];
    emit_ring_index = ctx_sub[p7_ctx] ? ctx_ring_index[p7_ctx] : 2'd0;
    emit_ring_count = ctx_sub[p7_ctx] ? ctx_ring_count[p7_ctx] : 2'd1;
    emit_hits       = sum_n;
    emit_overflow   = ctx_overflow[p7_ctx];
    if (p7_token) begin
      case (p7_token_kind)
        TOKEN_LOAD: begin
          if (token_malformed) begin
            emit = 1'b1;
            emit_failed = 1'b1;
            emit_hits = '0;
          end else if (!token_anchor) begin
            if (token_short) begin
              emit = 1'b1;
              emit_failed = 1'b1;
            end else begin
              solve_start = 1'b1;
              solve_first_band = token_whole;
            end
          end
        end
        TOKEN_ANCHOR: begin
          if (token_short) begin
            emit = 1'b1;
            emit_failed = 1'b1;
          end else begin
            solve_start = 1'b1;
            solve_first_band = 1'b1;
          end
        end
        TOKEN_ROUND: begin
          if (!token_stop && !token_short) solve_start = 1'b1;
          else if (!token_candidate) begin
            emit = 1'b1;
            if (token_stop) begin
              emit_circle = 1'b1;
            end else begin
              emit_failed = 1'b1;
            end
          end
        end
        default: begin
          emit = 1'b1;
          emit_hits = ctx_kept_count[p7_ctx];
          if (ctx_stop[p7_ctx]) begin
            emit_circle = 1'b1;
          end else begin
            emit_failed = 1'b1;
          end
        end
      endcase
    end
    if (solve_emit) begin
      emit = 1'b1;
      emit_failed = solve_fail;
    end
    if (provisional_emit) emit = 1'b1;
  end

  assign solve_emit = solve_step[STEP_RADIUS] && solve_emit_pending;

  // The provisional result leaves seven cycles after its turn, where a token
  // of that turn would. A token or a solve result can never fall in the
  // same cycle, because tokens come at least TURN_MIN cycles apart.
  assign provisional_emit = provisional_delay[6];

`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && provisional_emit && (p7_token || solve_emit)) $error("provisional result meets another result");
  end
`endif

  // ---------------------------------------------------------------------------
  // control

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        state[c]          <= CTX_IDLE;
        ctx_solve_wait[c] <= 1'b0;
        ctx_overflow[c]   <= 1'b0;
        ctx_round[c]      <= '0;
      end
      turn_active        <= 1'b0;
      load_turn          <= 1'b0;
      round_turn         <= 1'b0;
      cand_turn          <= 1'b0;
      turn_closing       <= 1'b0;
      answer_open        <= 1'b0;
      turn_ctx           <= 1'b0;
      turn_count         <= '0;
      issue_open         <= 1'b0;
      issue_final        <= 1'b0;
      turn_kind          <= TURN_LOAD;
      turn_timer         <= '0;
      turn_started       <= 1'b0;
      turn_long          <= 1'b0;
      turn_done          <= 1'b0;
      turn_from_sub      <= 1'b0;
      turn_granted       <= 1'b0;
      issue_index        <= '0;
      first_pending      <= 1'b0;
      last_ctx           <= 1'b1;
      load_header_seen   <= 1'b0;
      load_seeds         <= '0;
      load_hits          <= '0;
      load_bad           <= 1'b0;
      answer_grant       <= 1'b0;
      answer_deny        <= 1'b0;
      streaming          <= 1'b0;
      cand_request       <= 1'b0;
      cand_valid         <= 1'b0;
      solve_emit_pending <= 1'b0;
      provisional_delay  <= '0;
      provisional_owed   <= 1'b0;
      elder              <= 1'b0;
      solve_ctx          <= 1'b0;
      solve_final        <= 1'b0;
      solve_candidate    <= 1'b0;
      owed               <= '0;
      emit_q             <= 1'b0;
      queue_read         <= '0;
      queue_write        <= '0;
    end else begin

      // turn kind, one flag each
      turn_active  <= active_next;
      turn_kind    <= kind_next;
      load_turn    <= active_next && kind_next == TURN_LOAD;
      round_turn   <= active_next && (kind_next == TURN_ROUND || kind_next == TURN_ANCHOR);
      cand_turn    <= active_next && kind_next == TURN_CAND;
      turn_long    <= long_next;
      turn_closing <= active_next && long_next;
      answer_open  <= cand_turn && !turn_started ? 1'b1 : answer_open && !answer_now;

      // turn progress
      if (turn_active) begin
        // turn_long marks TURN_MIN - 1 cycles, kept as a flag to keep the
        // compare out of the path from one turn's end to the next turn
        if (!turn_long) turn_timer <= $bits(turn_timer)'(increment(8'(turn_timer), 1'b1));
        turn_started <= 1'b1;
        if (work_done_now) turn_done <= 1'b1;
        // issue_open and issue_final track issue_index < turn_count and
        // issue_index == turn_count - 1 without a compare in the turn loop
        issue_index <= issue_next;
        if (issue) begin
          issue_open    <= !issue_final;
          issue_final   <= {6'(increment(8'(issue_index[6:1]), 1'b1)), issue_index[0]} == turn_count;
          first_pending <= 1'b0;
        end
      end

      // load words
      if (word_is_header) begin
        turn_count             <= word[29:23];
        load_header_seen       <= 1'b1;
        turn_from_sub          <= from_sub;
        ctx_round[turn_ctx]    <= header_sub ? 2'd1 : 2'd0;
        ctx_overflow[turn_ctx] <= 1'b0;
      end
      if (word_is_seed) begin
        load_seeds <= load_seeds == 2'd3 ? 2'd3 : load_seeds + 2'd1;
        if (!ctx_sub[turn_ctx] || load_seeds >= 2'd2 || load_hits != 8'd0) load_bad <= 1'b1;
      end
      if (word_is_hit) begin
        load_hits <= increment(load_hits, load_hits != 8'hFF);
        if (ctx_sub[turn_ctx] && load_seeds < 2'd2) load_bad <= 1'b1;
        if (load_hits < 8'd64) first_pending <= 1'b0;
      end

      // candidate turn
      if (cand_turn && !streaming) begin
        if (cand_grant) answer_grant <= 1'b1;
        if (cand_deny) answer_deny <= 1'b1;
      end
      if (answer_now) begin
        cand_request <= 1'b0;
        answer_grant <= 1'b0;
        answer_deny  <= 1'b0;
        if (answer_grant || cand_grant) begin
          streaming    <= 1'b1;
          turn_granted <= 1'b1;
          cand_valid   <= 1'b1;
        end else begin
          ctx_overflow[turn_ctx] <= 1'b1;
          if (deny_continue) begin
            issue_index   <= '0;
            issue_open    <= turn_count != '0;
            issue_final   <= turn_count == 7'd1;
            first_pending <= 1'b1;
            ctx_round[turn_ctx] <= ctx_round[turn_ctx] + 2'd1;
          end
        end
      end
      if (streaming) begin
        if (stream_load) begin
          cand_valid <= 1'b1;
        end else if (cand_ready) begin
          cand_valid <= 1'b0;
        end
        if (stream_done) streaming <= 1'b0;
      end

      // next turn
      if (load_abandon) state[turn_ctx] <= CTX_IDLE;
      if (turn_last && turn_granted) state[turn_ctx] <= CTX_IDLE;
      if (word_is_header) elder <= !turn_ctx;

      // provisional result, owed from the end of the turn until it is emitted
      provisional_delay <= {provisional_delay[5:0], turn_last && turn_granted};
      if (turn_last && turn_granted) provisional_owed <= 1'b1;
      else if (provisional_emit)     provisional_owed <= 1'b0;
      if (start) begin
        turn_ctx         <= next_ctx;
        turn_count       <= ctx_count[next_ctx];
        issue_open       <= ctx_count[next_ctx] != '0;
        issue_final      <= ctx_count[next_ctx] == 7'd1;
        last_ctx         <= next_ctx;
        turn_timer       <= '0;
        turn_started     <= 1'b0;
        turn_done        <= 1'b0;
        turn_granted     <= 1'b0;
        issue_index      <= '0;
        first_pending    <= 1'b1;
        state[next_ctx]  <= CTX_BUSY;
        load_header_seen <= 1'b0;
        load_seeds       <= '0;
        load_hits        <= '0;
        load_bad         <= 1'b0;
        if (state[next_ctx] == CTX_CAND) cand_request <= 1'b1;
      end

      // token decisions
      if (p7_token) begin
        case (p7_token_kind)
          TOKEN_LOAD: begin
            if (token_malformed || (!token_anchor && token_short)) state[p7_ctx] <= CTX_IDLE;
            else if (token_anchor)                            state[p7_ctx] <= CTX_ANCHOR;
            else                                              state[p7_ctx] <= CTX_BUSY;
          end
          TOKEN_ANCHOR: begin
            if (token_short) state[p7_ctx] <= CTX_IDLE;
            else             state[p7_ctx] <= CTX_BUSY;
          end
          TOKEN_ROUND: begin
            if (token_candidate)                state[p7_ctx] <= CTX_CAND;
            else if (token_stop || token_short) state[p7_ctx] <= CTX_IDLE;
            else                                state[p7_ctx] <= CTX_BUSY;
          end
          default: state[p7_ctx] <= CTX_IDLE;
        endcase
      end
      if (solve_start) begin
        solve_ctx       <= p7_ctx;
        solve_final     <= p7_token_kind == TOKEN_ROUND && token_round == 2'd3;
        solve_candidate <= token_candidate;
        ctx_solve_wait[p7_ctx] <= 1'b1;
      end

      // solve results
      if (solve_step[STEP_READY]) begin
        ctx_solve_wait[solve_ctx] <= 1'b0;
        if (!solve_candidate) begin
          if (solve_fail || solve_final) begin
            state[solve_ctx]   <= CTX_IDLE;
            solve_emit_pending <= 1'b1;
          end else begin
            state[solve_ctx]     <= CTX_ROUND;
            ctx_round[solve_ctx] <= ctx_round[solve_ctx] + 2'd1;
          end
        end
      end
      if (solve_step[STEP_RADIUS]) solve_emit_pending <= 1'b0;

      // result queue
      emit_q <= emit;
      if (emit_q) queue_write <= queue_write + 3'd1;
      if (result_valid && result_ready) queue_read <= queue_read + 3'd1;
      owed <= owed + 4'(emit) - 4'(result_valid && result_ready);
    end
  end

  // context records
  always_ff @(posedge clk) begin
    if (word_is_header) begin
      ctx_event[turn_ctx]        <= word[15:0];
      ctx_ring_index[turn_ctx]   <= word[33:32];
      ctx_ring_count[turn_ctx]   <= word[31:30];
      ctx_count[turn_ctx]        <= word[29:23];
      ctx_sub[turn_ctx]          <= header_sub;
      ctx_bank[turn_ctx]         <= header_bank;
      ctx_stop[turn_ctx]         <= 1'b0;
      ctx_short[turn_ctx]        <= 1'b0;
    end
    // Kept per context, because the next load may end before this one's
    // token has reached its decision.
    if (load_turn && work_done_now) begin
      ctx_malformed[turn_ctx] <= load_bad || load_end_at_header ||
                                 (word_is_hit && ctx_sub[turn_ctx] && load_seeds < 2'd2) ||
                                 (ctx_sub[turn_ctx] && load_seeds != 2'd2) ||
                                 turn_count == 7'd0 || turn_count > 7'd64 ||
                                 8'(turn_count) != increment(load_hits, word_is_hit);
    end

    if (answer_now && (answer_grant || cand_grant))
      cand_data <= {TAG_HEADER, 2'd0, ram_data[31:0]};
    if (stream_load)
      cand_data <= {1'b0, ram_data[32], 2'b00, ram_data[31:0]};

    if (word_is_header) ref_select[turn_ctx] <= 1'b0;
    if (p7_token && p7_token_kind == TOKEN_LOAD && token_anchor) ref_select[p7_ctx] <= 1'b1;
    if (ref_solve_write) ref_select[solve_ctx] <= !ref_select[solve_ctx];

    if (p7_token && p7_token_kind == TOKEN_ROUND) begin
      if (token_candidate) ctx_radius_tested[p7_ctx] <= ctx_radius[p7_ctx];
      ctx_kept_count[p7_ctx] <= sum_n;
      ctx_stop[p7_ctx]       <= token_stop;
      ctx_short[p7_ctx]      <= !token_stop && token_short;
    end
    turn_continue <= !(ctx_stop[turn_ctx] || ctx_short[turn_ctx] || ctx_solve_failed[turn_ctx]);
    tested_solved <= !(ctx_stop[turn_ctx] || ctx_short[turn_ctx]);

    // The context may load its next record right after the turn, so the
    // provisional result is taken from it at the turn's last cycle. The turn
    // has run TURN_MIN cycles by then, so stage 7 holds its context.
    if (turn_last && turn_granted) begin
      provisional_event  <= ctx_event[p7_ctx];
      provisional_center <= ref_center_inverted;
      provisional_radius <= ctx_radius_tested[p7_ctx];
      provisional_hits   <= ctx_kept_count[p7_ctx];
    end
    if (word_is_header) ctx_solve_failed[turn_ctx] <= 1'b0;
    if (solve_step[STEP_READY]) ctx_solve_failed[solve_ctx] <= solve_fail;
    if (solve_step[STEP_RADIUS]) begin
      ctx_radius[solve_ctx] <= solve_radius;
    end

    if (emit_q) queue[queue_write] <= result_word;
  end

  // result word
  // Every token loads the fields that come from its context. A solve result
  // leaves in step 20 of the solve that the last token started, because
  // tokens come at least TURN_MIN cycles apart, so those fields still hold.
  // Center and radius come from the token or from the solve, each in
  // registers that hold zero otherwise, and the queue takes their OR.
  logic [15:0] result_event;
  logic [1:0]  result_ring_index, result_ring_count;
  logic [6:0]  result_hits;
  logic        result_overflow, result_failed, result_provisional;
  logic [15:0] token_center_x, token_center_y, token_radius;
  logic [15:0] fit_center_x, fit_center_y, fit_radius;

  always_ff @(posedge clk) begin
    if (p7_token) begin
      result_event       <= emit_event;
      result_ring_index  <= emit_ring_index;
      result_ring_count  <= emit_ring_count;
      result_hits        <= emit_hits;
      result_overflow    <= emit_overflow;
      result_provisional <= 1'b0;
    end
    if (provisional_emit) begin
      result_event       <= provisional_event;
      result_ring_index  <= 2'd0;
      result_ring_count  <= 2'd1;
      result_hits        <= provisional_hits;
      result_overflow    <= 1'b0;
      result_provisional <= 1'b1;
    end
    result_failed  <= emit_failed;
    token_center_x <= emit_circle ? ~ref_center_inverted[31:16] : provisional_emit ? ~provisional_center[31:16] : '0;
    token_center_y <= emit_circle ? ~ref_center_inverted[15:0] : provisional_emit ? ~provisional_center[15:0] : '0;
    token_radius   <= emit_circle ? ctx_radius[p7_ctx] : provisional_emit ? provisional_radius : '0;
    fit_center_x   <= solve_emit && !solve_fail ? solve_center_x : '0;
    fit_center_y   <= solve_emit && !solve_fail ? solve_center_y : '0;
    fit_radius     <= solve_emit && !solve_fail ? solve_radius : '0;
  end

  always_comb begin
    result_word               = '0;
    result_word.event_number  = result_event;
    result_word.ring_index    = result_ring_index;
    result_word.ring_count    = result_ring_count;
    result_word.center_x      = token_center_x | fit_center_x;
    result_word.center_y      = token_center_y | fit_center_y;
    result_word.radius        = token_radius | fit_radius;
    result_word.hits          = result_hits;
    result_word.seed_overflow = result_overflow;
    result_word.fit_failed    = result_failed;
    result_word.provisional   = result_provisional;
  end


  // candidate stream
  assign stream_load = streaming && (!cand_valid || cand_ready) && less(8'(issue_index), 8'(turn_count)) &&
                       !(cand_valid && cand_data[35:34] == TAG_LAST);
  assign cand_hits = turn_count;

  // bank of each whole event taken from the input queue and of each final
  // result, one-hot, for the in-flight count of the banks
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank_taken <= '0;
      bank_done  <= '0;
    end else begin
      bank_taken <= word_is_header && !from_sub ? {cfg_select, !cfg_select} : 2'b00;
      bank_done  <= emit && !provisional_emit ? {token_bank, !token_bank} : 2'b00;
    end

  // outputs
  assign result       = queue[queue_read];
  assign result_valid = owed[3:1] != '0 || (owed[0] && !emit_q);
  assign busy         = turn_active || state[0] != CTX_IDLE || state[1] != CTX_IDLE ||
                        owed != '0 || solve_emit_pending || provisional_owed || cand_valid;

endmodule
