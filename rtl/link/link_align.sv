// Eye search, lane deskew and word alignment of one hit link
//
// At power-up we step the four DELAYF taps together across their range while
// the link idles, note per lane the taps where the idle byte moves by one bit,
// and set every lane in the middle of two such edges, or eye_offset taps away
// from the only one. A scan in which no lane ever shows the idle byte flips
// the gearing order and starts again. Lane 3 defines the word and the other
// lanes keep their bit offset to it. The order, the taps, the offsets and the
// word boundary outlive a link reset, so after one we skip the search and go
// straight to the SOB search on lane 3 at all eight bit phases.
module link_align import rich_pkg::*, link_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            eye_rst,
  input  logic [3:0][3:0] nibble,
  input  logic [3:0]      delay_flag,
  input  logic [1:0]      gearing,
  input  logic [6:0]      eye_offset,
  output logic            eye_found,
  output logic            gearing_reversed,
  output logic            retune,
  output logic            delay_loadn,
  output logic [3:0]      delay_move,
  input  logic            search,
  input  logic            committed,
  input  logic            check_slot,
  input  logic            check_idle,
  input  logic [23:0]     expected,
  output logic            aligned,
  output logic            reused,
  output logic            word_valid,
  output logic [31:0]     word,
  output word_kind_t      kind,
  output logic            realigned,
  output logic            lanes_moved
);
  localparam int HISTORY = 28;

  // lane history, newest bit in bit 0
  logic [3:0][HISTORY-1:0] history, history_next;
  logic                    phase;

  // gearbox bits in the order in use, oldest on top
  logic [3:0][3:0] ordered;

  for (genvar lane = 0; lane < 4; lane++) begin : g_order
    assign ordered[lane] = gearing_reversed ? {nibble[lane][0], nibble[lane][1], nibble[lane][2], nibble[lane][3]}
                                             : nibble[lane];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) history <= '0;
    else     history <= history_next;

  // Idle byte positions seen this cycle. A position is where the byte ends
  // within the two-cycle frame, so a later lane has a higher position.
  logic [3:0][7:0] idle_seen;

  for (genvar lane = 0; lane < 4; lane++) begin : g_idle
    logic [7:0] seen;

    assign history_next[lane] = {history[lane][HISTORY-5:0], ordered[lane]};

    always_comb begin
      seen = '0;
      for (int back = 0; back < 4; back++)
        if (history[lane][back +: 8] == IDLE_BYTE)
          seen[3'({phase, 2'b11}) - 3'(back)] = 1'b1;
    end

    assign idle_seen[lane] = seen;
  end

  // Observation of idle over EYE_OBSERVE cycles. On a clean lane the idle
  // byte shows up in every second cycle, so two empty cycles in a row mark a
  // gap.
  logic            observe_clear, observe_run;
  logic [3:0][7:0] seen_mask;
  logic [3:0]      seen_none, seen_gap;
  logic [3:0]      stable;
  logic [3:0][2:0] position;

  // Cleared at the start of every observation, also during a link reset,
  // so the observation needs no reset of its own.
  always_ff @(posedge clk)
    if (observe_clear) begin
      seen_mask <= '0;
      seen_none <= '0;
      seen_gap  <= '0;
    end else if (observe_run)
      for (int lane = 0; lane < 4; lane++) begin
        seen_mask[lane] <= seen_mask[lane] | idle_seen[lane];
        seen_none[lane] <= idle_seen[lane] == 8'h00;
        if (idle_seen[lane] == 8'h00 && seen_none[lane]) seen_gap[lane] <= 1'b1;
      end

  // Position of the idle byte, valid when it was seen at one position only.
  // The mask is split in halves to keep the one-hot test in a few LUTs.
  function automatic logic one_of_four(input logic [3:0] bits);
    return bits == 4'b0001 || bits == 4'b0010 || bits == 4'b0100 || bits == 4'b1000;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_position
    logic [7:0] mask;
    logic       one_position;

    assign mask         = seen_mask[lane];
    assign one_position = one_of_four(mask[3:0]) && mask[7:4] == '0
                       || one_of_four(mask[7:4]) && mask[3:0] == '0;

    // one position only, seen in every frame
    assign stable[lane]   = one_position && !seen_gap[lane];
    assign position[lane] = {|mask[7:4], mask[2] | mask[3] | mask[6] | mask[7],
                             mask[1] | mask[3] | mask[5] | mask[7]};
  end

  // eye search and lock sequence
  typedef enum logic [3:0] {
    START, LOAD, SETTLE, OBSERVE, EVALUATE, STEP, CENTER, SET_LOAD, SET_MOVE, SET_GAP, LOCKED
  } state_t;

  state_t          state;
  logic            eye_known, lock_done, relock, relock_moves, restart;
  // QUICK_LIMIT is a power of two, so its top bit marks the limit
  localparam int QUICK_TOP = $clog2(QUICK_LIMIT);
  logic [QUICK_TOP:0] quick_time;
  logic            locking, recheck;
  logic [7:0]      timer;
  logic [3:0]      retry;
  logic [6:0]      tap;
  logic [3:0]      setting;

  // Scan results, one entry per lane. The entries rotate past a single
  // update stage, one lane per cycle, and are back in lane order after four
  // cycles. The target tap is kept up to date as the scan goes.
  typedef struct packed {
    logic       run_valid;
    logic       edge_found;
    logic       both_edges;
    logic [2:0] run_position;
    logic [4:0] last_good;
    logic [5:0] first_edge;
    logic [6:0] target;
  } scan_t;

  scan_t [3:0] scan;
  scan_t       scan_next;
  logic        lane_update;

  // Link settings in use, taken at the start of every eye search. A change
  // seen later starts the search again, and a locked link is taken down for
  // it first.
  logic [1:0] gearing_used;
  logic [6:0] offset_used;
  logic       settings_changed, gearing_auto, scan_empty;

  assign settings_changed = {gearing, eye_offset} != {gearing_used, offset_used};
  assign gearing_auto     = gearing_used != GEARING_Q0_OLDEST && gearing_used != GEARING_Q3_OLDEST;
  assign scan_empty       = !(scan[0].run_valid || scan[1].run_valid || scan[2].run_valid || scan[3].run_valid);
  assign retune           = settings_changed && state == LOCKED;
  assign restart          = settings_changed && state != START && state != LOAD && state != LOCKED;

  // Word boundary. In a word cycle lane 3 ends 12 + word_back bits before
  // the newest bit, and skew is each lane's position relative to lane 3,
  // -4 to 3.
  logic            word_phase, word_cycle;
  logic [1:0]      word_back;
  logic [3:0][2:0] skew;
  logic [3:0][3:0] lane_offset;

  // SOB search
  logic            moved, found, found_moved, hold_back, blocked;
  logic [1:0]      moved_back;
  logic [11:8]     candidate;

  // lane check
  logic [2:0]      at_place, one_later, one_earlier;
  logic            sob_next, lane_check, lane_fix;
  logic [2:0][2:0] lane_step;

  assign word_cycle = phase == word_phase;

  // A change of bit position is the edge we trust, and the edge lies halfway
  // between the last tap at the old position and the first at the new one.
  // Until then a lane's edge is taken in the middle of the unstable taps
  // below its first stable one, and a lane stable from tap 0 goes to the
  // center. With one edge the tap is set offset_used taps from it, on
  // whichever side stays in range. A second edge shows the whole bit, and
  // the lane goes to the middle of the two. Scan taps are multiples of
  // EYE_STEP.
  logic       head_stable, head_moved;
  logic [2:0] head_position;
  logic [5:0] edge_half;
  logic [6:0] edge_tap, reach_target, middle;
  logic [7:0] reach_up, reach_down;

  assign lane_update   = (state == STEP || state == CENTER) && timer[7:2] == '0;
  assign head_stable   = stable[timer[1:0]];
  assign head_position = position[timer[1:0]];
  assign head_moved    = scan[0].run_valid && head_position != scan[0].run_position;

  // Halved edge tap. Scan taps are 4b, so the edge between the taps 4a and
  // 4b is 2(a + b), and the one below a first stable tap 4b is 2b - 1.
  assign edge_half = 6'(tap[6:2]) + (scan[0].run_valid ? 6'(scan[0].last_good) : 6'h3F);
  assign edge_tap  = {edge_half, !scan[0].run_valid};

  // offset from one edge, held inside the range
  assign reach_up     = 8'(edge_tap) + 8'(offset_used);
  assign reach_down   = 8'(edge_tap) - 8'(offset_used);
  assign reach_target = edge_tap[6] ? (reach_down[7] ? 7'd0 : reach_down[6:0])
                                    : (reach_up[7] ? 7'd127 : reach_up[6:0]);

  // middle of two edges, the sum of their halved taps
  assign middle = 7'(scan[0].first_edge) + 7'(edge_half);

  always_comb begin
    scan_next = scan[0];
    if (head_stable && !scan[0].both_edges) begin
      scan_next.run_valid    = 1'b1;
      scan_next.run_position = head_position;
      scan_next.last_good    = tap[6:2];
      if (!scan[0].run_valid)
        scan_next.target = tap == '0 ? 7'(TAP_CENTER) : reach_target;
      else if (head_moved) begin
        scan_next.edge_found = 1'b1;
        scan_next.both_edges = scan[0].edge_found;
        scan_next.first_edge = edge_half;
        scan_next.target     = scan[0].edge_found ? middle : reach_target;
      end
    end
  end

  // A passing burst makes every lane unstable, while an eye edge upsets only
  // the lanes that sit on it. So a scan tap is observed again only when no
  // lane is stable, and the final check again until all four are.
  assign recheck     = (locking ? !(&stable) : stable == '0) && retry != 4'(EYE_RETRIES);
  assign observe_run = state == OBSERVE || state == LOCKED && check_idle;
  assign aligned     = state == LOCKED;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= START;
      reused        <= 1'b0;
      locking       <= 1'b0;
      observe_clear <= 1'b1;
      delay_move    <= '0;
      found         <= 1'b0;
      found_moved   <= 1'b0;
    end else begin
      observe_clear <= 1'b0;
      delay_move    <= '0;
      found         <= 1'b0;

      case (state)
        START: begin
          reused <= eye_known && !settings_changed;
          if (eye_known && !settings_changed) state <= LOCKED;
          else                                state <= LOAD;
        end

        LOAD: begin
          locking <= 1'b0;
          if (timer == 8'd7) begin
            state <= SETTLE;
          end
        end

        SETTLE:
          if (timer == 8'(EYE_SETTLE - 1)) begin
            observe_clear <= 1'b1;
            state         <= OBSERVE;
          end

        OBSERVE:
          if (timer == 8'(EYE_OBSERVE)) begin
            state <= EVALUATE;
          end

        EVALUATE: begin
          if (recheck) begin
            observe_clear <= 1'b1;
            state         <= OBSERVE;
          end else if (locking) begin
            if (&stable) state <= LOCKED;
            else         state <= LOAD;
          end else begin
            if (|delay_flag || tap >= 7'(128 - EYE_STEP)) state <= CENTER;
            else                                          state <= STEP;
          end
        end

        // lanes updated in the first four cycles, one MOVE pulse every second cycle
        STEP: begin
          delay_move <= {4{!timer[0]}};
          if (timer == 8'(2 * EYE_STEP - 1)) begin
            state <= SETTLE;
          end
        end

        // the last scan tap, lanes updated as in STEP
        CENTER:
          if (timer == 8'd4) begin
            if (scan[0].run_valid && scan[1].run_valid && scan[2].run_valid && scan[3].run_valid)
              state <= SET_LOAD;
            else
              state <= LOAD;
          end

        SET_LOAD:
          if (timer == 8'd7) state <= SET_MOVE;

        SET_MOVE: begin
          for (int lane = 0; lane < 4; lane++)
            if (tap != scan[lane].target) delay_move[lane] <= setting[lane];
          state <= SET_GAP;
        end

        SET_GAP:
          if (tap == 7'd127 || setting == '0) begin
            locking <= 1'b1;
            state   <= SETTLE;
          end else
            state <= SET_MOVE;

        // While the parser hunts, idle is watched as in the eye search, so a
        // lane or word boundary that moved is put right by clean idle.
        LOCKED: begin
          if (moved) begin
            found       <= 1'b1;
            found_moved <= word_cycle || moved_back != word_back;
          end
          if (!check_idle || moved || timer == 8'(EYE_OBSERVE)) begin
            observe_clear <= 1'b1;
          end
        end

        default: state <= LOAD;
      endcase

      if (restart) state <= LOAD;
    end

  // Sequence timer. It starts again in every state that uses it, and a
  // link reset holds the sequence in START, so it needs no reset.
  logic timer_clear;

  always_comb
    if (restart) timer_clear = 1'b1;
    else case (state)
      START, EVALUATE: timer_clear = 1'b1;
      LOAD:            timer_clear = timer == 8'd7;
      SETTLE:          timer_clear = timer == 8'(EYE_SETTLE - 1);
      OBSERVE:         timer_clear = timer == 8'(EYE_OBSERVE);
      STEP:            timer_clear = timer == 8'(2 * EYE_STEP - 1);
      CENTER:          timer_clear = timer == 8'd4;
      SET_GAP:         timer_clear = tap == 7'd127 || setting == '0;
      LOCKED:          timer_clear = !check_idle || moved || timer == 8'(EYE_OBSERVE);
      default:         timer_clear = 1'b0;
    endcase

  always_ff @(posedge clk)
    if (timer_clear) timer <= '0;
    else             timer <= timer + 1'b1;

  // Tap, retries, scan results and lanes still to set. Each is set before
  // it is read, so they need no reset.
  always_ff @(posedge clk) begin
    if (lane_update) scan <= {scan_next, scan[3:1]};

    case (state)
      LOAD: begin
        tap   <= '0;
        retry <= '0;
        for (int lane = 0; lane < 4; lane++) begin
          scan[lane].run_valid  <= 1'b0;
          scan[lane].edge_found <= 1'b0;
          scan[lane].both_edges <= 1'b0;
        end
      end

      EVALUATE:
        if (recheck)       retry <= retry + 1'b1;
        else if (!locking) retry <= '0;

      STEP:
        if (timer == 8'(2 * EYE_STEP - 1)) tap <= tap + 7'(EYE_STEP);

      SET_LOAD: begin
        setting <= '1;
        tap     <= '0;
      end

      SET_MOVE:
        for (int lane = 0; lane < 4; lane++)
          if (tap == scan[lane].target) setting[lane] <= 1'b0;

      SET_GAP: begin
        tap <= tap + 1'b1;
        if (tap == 7'd127 || setting == '0) retry <= '0;
      end

      default: ;
    endcase
  end

  // lock at the end of the eye search, relock on idle while hunting
  logic [3:0][2:0] new_skew;

  for (genvar lane = 0; lane < 4; lane++) begin : g_new_skew
    assign new_skew[lane] = position[lane] - position[3];
  end

  assign lock_done    = state == EVALUATE && locking && &stable;
  assign relock       = state == LOCKED && check_idle && timer == 8'(EYE_OBSERVE) && &stable;
  assign relock_moves = relock && !moved && {~position[3][2], ~position[3][1:0], new_skew}
                                         != {word_phase, word_back, skew};

  // Eye state. Only the configuration reset clears it, and it simply holds
  // while link_clk is stopped. The DELAYF keep their taps as long as LOADN
  // stays high, so a link reset leaves LOADN alone.
  always_ff @(posedge clk or posedge eye_rst)
    if (eye_rst) begin
      eye_known        <= 1'b0;
      delay_loadn      <= 1'b0;
      phase            <= 1'b0;
      word_phase       <= 1'b0;
      word_back        <= '0;
      skew             <= '0;
      gearing_used     <= GROUP_CONFIG_DEFAULT.gearing;
      offset_used      <= GROUP_CONFIG_DEFAULT.eye_offset;
      gearing_reversed <= 1'b0;
    end else begin
      phase       <= ~phase;
      delay_loadn <= !((state == LOAD || state == SET_LOAD) && timer != 8'd7);

      if (lock_done) eye_known <= 1'b1;

      // settings of this search, a forced order taken at once
      if (state == LOAD) begin
        gearing_used <= gearing;
        offset_used  <= eye_offset;
        if (gearing == GEARING_Q0_OLDEST) gearing_reversed <= 1'b0;
        if (gearing == GEARING_Q3_OLDEST) gearing_reversed <= 1'b1;
      end

      // Without the idle byte on any lane at any tap, the bits of each
      // gearbox word are taken the other way round in the next scan.
      if (state == CENTER && timer == 8'd4 && scan_empty && gearing_auto)
        gearing_reversed <= ~gearing_reversed;

      // the SOB becomes the next word, four bits further back
      if (moved) begin
        word_phase <= ~phase;
        word_back  <= moved_back;
      end else if (lock_done || relock) begin
        word_phase <= ~position[3][2];
        word_back  <= ~position[3][1:0];
        skew       <= new_skew;
      end else if (lane_fix)
        for (int lane = 0; lane < 3; lane++)
          skew[lane] <= skew[lane] + lane_step[lane];

      if (reused && !committed && quick_time[QUICK_TOP]) eye_known <= 1'b0;
      if (settings_changed && state != LOAD)             eye_known <= 1'b0;
    end

  assign eye_found = eye_known;

  // Quick rejoins that commit nothing for QUICK_LIMIT cycles of a running
  // clock drop the eye, and the next link reset searches it again. Time is
  // counted rather than attempts, because noise on the link can take it
  // down several times within a slot. The time is cleared when the eye is
  // found, before it can be used, so it needs no reset.
  always_ff @(posedge clk)
    if (lock_done || reused && committed) quick_time <= '0;
    else if (reused && !quick_time[QUICK_TOP])   quick_time <= quick_time + 1'b1;

  // Code flags of lane 3. A byte that ends p bits back now ends p + 4 bits
  // back in the next cycle, so the codes are compared once, on the newest
  // bits, and then carried along with the history.
  logic [4:0]      sob_new;
  logic [3:0]      eob_new;
  logic [3:1][3:0] sob_old, eob_old;

  always_comb
    for (int back = 0; back < 5; back++) begin
      sob_new[back] = history[3][back +: 8] == SOB_CODE;
      if (back < 4) eob_new[back] = history[3][back + 1 +: 7] == EOB_CODE[7:1];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sob_old <= '0;
      eob_old <= '0;
    end else begin
      sob_old <= {sob_old[2:1], sob_new[3:0]};
      eob_old <= {eob_old[2:1], eob_new};
    end

  // SOB search on lane 3, over bytes that ended 8 to 11 bits ago. An
  // overflow EOB (0xFD) followed by any byte that starts with a one holds a
  // false SOB code one bit after the EOB. Before a real SOB it is the code
  // seven bits later that counts, and while an EOB of the current phase
  // passes the search range we take nothing.
  assign blocked = found || (word_cycle ? eob_old[3][word_back] : eob_old[2][word_back]);

  always_comb begin
    candidate = sob_old[2] & ~sob_new[4:1];

    moved      = 1'b0;
    moved_back = 2'd0;
    hold_back  = 1'b0;
    if (search && state == LOCKED) begin
      hold_back = word_cycle && sob_old[3][word_back];
      if (!blocked)
        for (int back = 11; back >= 8; back--)
          if (candidate[back]) begin
            moved      = 1'b1;
            moved_back = 2'(back - 8);
          end
    end
  end

  // Byte of one lane, 9 to 19 bits back, written as a shifter to keep the
  // multiplexers small. Lanes 0 to 2 take one more bit on either side, so
  // the parser can see a lane that slipped by one bit.
  function automatic logic [9:0] lane_bits(input logic [HISTORY-9:0] bits, input logic [3:0] back);
    logic [16:0] by8;
    logic [12:0] by4;
    logic [10:0] by2;
    by8 = back[3] ? {5'b00000, bits[19:8]} : bits[16:0];
    by4 = back[2] ? by8[16:4] : by8[12:0];
    by2 = back[1] ? by4[12:2] : by4[10:0];
    return back[0] ? by2[10:1] : by2[9:0];
  endfunction

  // The offset of lane 3 is 3 to 6 and the others keep their skew to it, so
  // every offset lies in 0 to 10.
  logic [3:0][9:0] next_bits;

  for (genvar lane = 0; lane < 4; lane++) begin : g_byte
    assign lane_offset[lane] = 4'd3 + 4'(word_back) - 4'(signed'(skew[lane]));
    assign next_bits[lane]   = lane_bits(history[lane][HISTORY-1:8], lane_offset[lane]);
  end

  // The lane bits are registered once before the check, to keep the shifter
  // and the compare out of one cycle. Words reach the parser a cycle later.
  logic [3:0][9:0] slice;
  logic            slice_valid, slice_realigned;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slice           <= '0;
      slice_valid     <= 1'b0;
      slice_realigned <= 1'b0;
    end else begin
      slice           <= next_bits;
      slice_valid     <= state == LOCKED && word_cycle && (found || !hold_back);
      slice_realigned <= found && found_moved;
    end

  // Lane check of a SOB while the parser hunts. A lane that slipped by one
  // bit shows its byte of the expected slot one bit off. When all three lanes
  // agree with the slot we move those lanes, and the SOB is handed on as it
  // should have been read, which is the expected slot itself. Right after a
  // move the next slice was cut with the old offsets, so it is not checked.
  logic [31:0] plain_word;

  assign plain_word[31:24] = slice[3][8:1];
  assign sob_next          = plain_word[31:24] == SOB_CODE;

  // The parser moves its expected slot at a bad EOB, which can come right
  // before the SOB, so the slot is taken here and not a cycle earlier.

  for (genvar lane = 0; lane < 3; lane++) begin : g_check
    assign plain_word[8*lane +: 8] = slice[lane][8:1];
    assign at_place[lane]    = slice[lane][8:1] == expected[8*lane +: 8];
    assign one_later[lane]   = slice[lane][7:0] == expected[8*lane +: 8] && skew[lane] != 3'b011;
    assign one_earlier[lane] = slice[lane][9:2] == expected[8*lane +: 8] && skew[lane] != 3'b100;
  end

  // A slot byte of 0x00 or 0xFF looks the same one bit off when the
  // neighbouring bit agrees, and then a slipped lane matches at its place.
  // A full burst ends with the count 0xFE, so a lane 2 that slipped later
  // on a 0x00 byte always does. When the burst after a check that moved
  // nothing fails, the next check moves lane 1 or 2 by one bit where its
  // byte also matched, and the check after that puts it back and tries
  // another. Only the CRC of the burst can tell a good guess. Lane 0 needs
  // no guess, because its byte changes with every slot.
  logic       doubt, guess_on, guess_lane, guess_later, guess_ok, definite, guess_step;
  logic [2:0] guessed, base_place, base_later, base_earlier, step_up, step_down;
  logic [3:0] guess_open, guess_turn;

  assign lane_check = slice_valid && !lanes_moved && sob_next && check_slot;
  assign guessed    = {guess_on && guess_lane, guess_on && !guess_lane, 1'b0};

  // A guessed lane is put back at the next check whatever it shows.
  assign base_place   = at_place | guessed;
  assign base_later   = one_later & ~guessed;
  assign base_earlier = one_earlier & ~guessed;

  // Candidates take turns, one at every check that finds no lane off, in
  // the order lane 2 later, lane 1 later, lane 2 earlier, lane 1 earlier. A
  // candidate that does not match at that SOB waits for the next round. Two
  // turns in a row never name the same lane, so the lane being put back is
  // never guessed the other way round at once, which would need two bits
  // outside the slice.
  assign guess_open = {one_later[2], one_later[1], one_earlier[2], one_earlier[1]};
  assign guess_ok   = (guess_turn & guess_open) != '0;
  assign definite   = &(base_place | base_later | base_earlier) && !(&base_place);
  assign guess_step = &base_place && doubt;
  assign lane_fix   = lane_check && (definite || guess_step && (guess_ok || guess_on));

  // one bit up or down per lane, the return of a guess included
  for (genvar lane = 0; lane < 3; lane++) begin : g_step
    logic pick_later, pick_earlier;

    if (lane == 0) begin : g_fixed
      assign pick_later   = 1'b0;
      assign pick_earlier = 1'b0;
    end else begin : g_guess
      assign pick_later   = guess_turn[lane + 1] && one_later[lane];
      assign pick_earlier = guess_turn[lane - 1] && one_earlier[lane];
    end

    assign step_up[lane]   = guessed[lane] ? !guess_later
                           : definite ? !base_place[lane] && base_later[lane] : pick_later;
    assign step_down[lane] = guessed[lane] ? guess_later
                           : definite ? !base_place[lane] && !base_later[lane] : pick_earlier;
    assign lane_step[lane] = step_up[lane] ? 3'd1 : step_down[lane] ? 3'd7 : 3'd0;
  end

  // Guess state lives from the first check to the next burst that ends well
  // or idle that confirms the alignment, both of which end the search.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      doubt       <= 1'b0;
      guess_on    <= 1'b0;
      guess_later <= 1'b0;
      guess_lane  <= 1'b0;
      guess_turn  <= 4'b1000;
    end else if (!search || lock_done || relock) begin
      doubt      <= 1'b0;
      guess_on   <= 1'b0;
      guess_turn <= 4'b1000;
    end else if (lane_check) begin
      doubt <= 1'b1;
      if (lane_fix) guess_on <= !definite && guess_ok;
      if (guess_step && !definite) begin
        guess_turn  <= {guess_turn[0], guess_turn[3:1]};
        guess_later <= guess_turn[3] || guess_turn[2];
        guess_lane  <= guess_turn[3] || guess_turn[1];
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid  <= 1'b0;
      word        <= '0;
      kind        <= '0;
      realigned   <= 1'b0;
      lanes_moved <= 1'b0;
    end else begin
      word_valid  <= slice_valid;
      realigned   <= slice_realigned;
      lanes_moved <= lane_fix || relock_moves;

      // A word holds until the next one, because the parser reads its lower
      // half in the cycle after it arrives.
      if (slice_valid) begin
        word <= lane_fix ? {plain_word[31:24], expected} : plain_word;
        kind <= decode_word(plain_word);
      end
    end
endmodule
