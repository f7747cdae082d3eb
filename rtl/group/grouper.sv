// Event grouper
//
// A hit outside the window of the open event opens a new one in the engine
// queue that the dispatcher offers, and the hits of the event stream straight
// into that queue. Each hit is held back one cycle so that the last one can be
// tagged, and the header goes into its reserved place one cycle after the last
// hit, when the event is committed and its metadata sent, or rolled back as
// noise. An open event also closes after a long pause in the hit stream,
// counted only while the merger is not stalled.
module grouper
  import rich_pkg::*;
  import group_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  group_config_t     cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              flush,

  input  logic              hit_valid,
  output logic              hit_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  merged_hit_t       hit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [15:0] hit_x,
  input  logic signed [15:0] hit_y,
  input  logic [23:0]       hit_stamp,
  input  logic              hit_stall,

  // engine offered by the dispatcher
  input  logic [2:0]        best_engine,
  input  logic              best_room,
  input  logic [2:0]        second_engine,
  input  logic              second_room,
  input  logic [META_ADDR_BITS:0] meta_free,

  // queue commands, one-hot by engine and applied at the next edge, except
  // that a close leads its header by one cycle
  output logic [7:0]        write_select,
  output logic [35:0]       write_data,
  output logic [7:0]        reserve_select,
  output logic [7:0]        close_select,
  output logic              close_commit,
  output logic [35:0]       close_header,
  output logic              meta_valid,
  output event_meta_t       meta,

  output group_counters_t   counters
);
  localparam logic [16:0] SLOT_LENGTH = 17'(SLOT_TICKS);

  typedef struct packed {
    logic [23:0]        slot;
    logic [15:0]        tdc_time;
    logic [3:0]         damage;
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic [23:0]        stamp;
    logic [16:0]        delta;
  } staged_hit_t;

  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // Every hit carries its time after the previous hit of the stream, so the
  // window test is one subtraction against the time left in the window. A gap
  // of more than one slot saturates, and a hit older than its predecessor
  // counts as no gap.
  logic [23:0] previous_slot, previous_next_slot;
  logic [15:0] previous_time;
  logic [16:0] previous_to_end, gap_same_slot, gap_next_slot;
  logic        same_slot, next_slot;
  staged_hit_t incoming;

  // Each slot test is the borrow of (a ^ b) - 1, which is one carry chain. The
  // equality compares had become a chain of four LUTs from the port.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] same_test, next_test;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    same_test         = {1'b0, hit.slot ^ previous_slot} - 25'd1;
    next_test         = {1'b0, hit.slot ^ previous_next_slot} - 25'd1;
    same_slot         = same_test[24];
    next_slot         = next_test[24];
    gap_same_slot     = {1'b0, hit.tdc_time} - {1'b0, previous_time};
    gap_next_slot     = {1'b0, hit.tdc_time} + previous_to_end;
    incoming.slot     = hit.slot;
    incoming.tdc_time = hit.tdc_time;
    incoming.damage   = hit.damage;
    incoming.x        = hit_x;
    incoming.y        = hit_y;
    incoming.stamp    = hit_stamp;
    if (same_slot)
      incoming.delta = gap_same_slot[16] ? 17'd0 : gap_same_slot;
    else if (next_slot)
      incoming.delta = gap_next_slot;
    else
      incoming.delta = '1;
  end

  // Input register, then a skid buffer of two. The ready depends on registers
  // only: the input register is free, or it moves on in this cycle.
  staged_hit_t arrival, current, spare, next_hit;
  logic        arrival_valid, current_valid, spare_valid, take, accept, arrival_moves;

  assign hit_ready     = running && (!arrival_valid || !spare_valid);
  assign accept        = hit_valid && hit_ready;
  assign arrival_moves = arrival_valid && !spare_valid;
  assign next_hit      = spare_valid ? spare : arrival;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      arrival_valid <= 1'b0;
      current_valid <= 1'b0;
      spare_valid   <= 1'b0;
    end else begin
      arrival_valid <= accept || (arrival_valid && !arrival_moves);
      if (!current_valid || take) begin
        current_valid <= spare_valid || arrival_moves;
        spare_valid   <= 1'b0;
      end else if (arrival_moves) begin
        spare_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (accept) arrival <= incoming;
    if (!current_valid || take)
      current <= next_hit;
    else if (arrival_moves)
      spare <= arrival;
  end

  // A copy of next_hit.delta, loaded with the same rules as the skid buffer,
  // keeps the buffer multiplexer out of the window test. The shift of the
  // buffer picks last, because take comes late through flush.
  logic [16:0] next_delta, delta_load, delta_hold;

  always_comb begin
    delta_load = accept ? incoming.delta : arrival.delta;
    if (spare_valid)        delta_hold = next_delta;
    else if (arrival_valid) delta_hold = arrival.delta;
    else                    delta_hold = delta_load;
  end

  always_ff @(posedge clk)
    next_delta <= (!current_valid || take) ? delta_load : delta_hold;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (running && (spare_valid || arrival_valid))
      assert (next_delta == next_hit.delta)
        else $error("grouper: next_delta differs from the next hit");
`endif

  always_ff @(posedge clk)
    if (accept) begin
      previous_slot      <= hit.slot;
      previous_next_slot <= hit.slot + 24'd1;
      previous_time      <= hit.tdc_time;
      previous_to_end    <= SLOT_LENGTH - {1'b0, hit.tdc_time};
    end

  // open event
  logic        event_open, event_aborted;
  logic [2:0]  event_engine;
  logic [7:0]  event_select;
  logic [23:0] event_slot;
  logic [15:0] event_time;
  logic [16:0] event_room;
  logic [23:0] event_stamp;
  logic [3:0]  event_damage;
  logic        event_truncated;
  logic [6:0]  event_hits;
  logic        event_full;
  logic [31:0] held_hit;
  logic [11:0] idle_cycles, pause_last;
  logic        stalled;

  // A hit is taken only while both of the best two queues and the metadata
  // FIFO have room for a whole event, whatever the hit turns out to be. This
  // keeps the window test out of the path to the input buffer enables, at the
  // cost of waiting a little earlier when the queues are nearly full.
  logic go, meta_room;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta_room <= 1'b0;
      go        <= 1'b0;
    end else begin
      meta_room <= meta_free >= (META_ADDR_BITS + 1)'(META_ROOM);
      go        <= best_room && second_room && meta_room && !flush;
    end

  // classification
  logic       in_window, join_event, drop_hit, open_event, idle_close, close_event;
  logic [2:0] chosen_engine;
  logic [7:0] chosen_select;

  always_comb begin
    take      = current_valid && go && !flush;

    // the queue of the closing event still has its header to take
    chosen_engine = (event_open && best_engine == event_engine) ? second_engine : best_engine;
    chosen_select = 8'b1 << chosen_engine;

    join_event  = take && in_window && !event_full;
    drop_hit    = take && in_window && event_full;
    open_event  = take && !in_window;
    idle_close  = event_open && !current_valid && idle_cycles == pause_last;
    close_event = event_open && !event_aborted && !flush && (open_event || idle_close);
  end

  // The window test of the next hit is made one cycle ahead, against the
  // time left in the window after this cycle's decision, so that the decision
  // itself starts from a register. The room is the time left plus one. The
  // test is made for each outcome with one carry chain each, and the outcome
  // only picks the result. When the current hit joins, the next one fits if
  // its delta plus the current delta is below the room, which is the sign of
  // room + ~next + ~current + 1, added in carry-save form.
  logic [16:0] room_next, window_room;
  logic        open_next, fits_open, fits_join, fits_hold;
  logic [18:0] join_a, join_b, join_c, join_sum, join_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] join_test;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    window_room <= {1'b0, cfg.window} + 17'd1;

  // The pause outlasts the merger's gap between two slots. After a light slot
  // the next one can follow two slot periods and the lateness limit later,
  // when one of its links sends a full burst at the limit. A limit beyond any
  // valid one gives the longest pause.
  always_ff @(posedge clk)
    pause_last <= cfg.late_limit[15:11] != 5'd0 ? 12'hFFF : 12'(cfg.late_limit) + 12'(PAUSE_CYCLES - 1);

  always_comb begin
    if (open_event)                  room_next = window_room;
    else if (join_event || drop_hit) room_next = event_room - current.delta;
    else                             room_next = event_room;
    open_next = open_event || (event_open && !idle_close);

    join_a     = {2'b00, event_room};
    join_b     = ~{2'b00, next_delta};
    join_c     = ~{2'b00, current.delta};
    join_sum   = join_a ^ join_b ^ join_c;
    join_carry = {(join_a[17:0] & join_b[17:0]) | (join_a[17:0] & join_c[17:0]) | (join_b[17:0] & join_c[17:0]), 1'b1};
    join_test  = join_sum + join_carry;

    fits_open = next_delta < window_room;
    fits_join = !join_test[18];
    fits_hold = next_delta < event_room;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_window <= 1'b0;
    else if (!current_valid || take)
      in_window <= open_next && (open_event ? fits_open : (join_event || drop_hit) ? fits_join : fits_hold);

  // A flush of the queues drops the open event whole. Its remaining hits are
  // still taken from the stream and thrown away, so that its tail does not
  // come out as an event of its own.
  //
  // The pause starts again while the merger stalls, because a stall can hold
  // the rest of the event back for as long as a sys_clk reset lasts.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_open    <= 1'b0;
      event_aborted <= 1'b0;
      idle_cycles   <= '0;
      stalled       <= 1'b1;
    end else begin
      stalled <= hit_stall;
      if (open_event)      event_open <= 1'b1;
      else if (idle_close) event_open <= 1'b0;
      if (open_event)              event_aborted <= 1'b0;
      else if (flush && event_open) event_aborted <= 1'b1;
      if (take || !event_open || stalled) idle_cycles <= '0;
      else if (!current_valid)            idle_cycles <= idle_cycles + 1'b1;
    end

  always_ff @(posedge clk)
    if (open_event) begin
      event_engine    <= chosen_engine;
      event_select    <= chosen_select;
      event_slot      <= current.slot;
      event_time      <= current.tdc_time;
      event_room      <= room_next;
      event_stamp     <= current.stamp;
      event_damage    <= current.damage;
      event_truncated <= 1'b0;
      event_hits      <= 7'd1;
      event_full      <= 1'b0;
      held_hit        <= {current.x, current.y};
    end else if (join_event) begin
      event_room      <= room_next;
      event_damage    <= event_damage | current.damage;
      event_hits      <= event_hits + 7'd1;
      event_full      <= event_hits == 7'(MAX_HITS - 1);
      held_hit        <= {current.x, current.y};
    end else if (drop_hit) begin
      event_room      <= room_next;
      event_truncated <= 1'b1;
    end

  // hit writes and reservations
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_select   <= '0;
      reserve_select <= '0;
    end else begin
      write_select   <= ((join_event && !event_aborted && !flush) || close_event) ? event_select : '0;
      reserve_select <= open_event ? chosen_select : '0;
    end

  always_ff @(posedge clk)
    write_data <= {close_event ? TAG_LAST : TAG_HIT, 2'b00, held_hit};

  // closing event, one cycle behind its last hit
  logic        closing;
  logic [7:0]  closing_select;
  logic [6:0]  closing_hits;
  logic        closing_noise, closing_truncated;
  logic [23:0] closing_slot, closing_stamp;
  logic [15:0] closing_time;
  logic [3:0]  closing_damage;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      closing        <= 1'b0;
      closing_select <= '0;
    end else begin
      closing        <= close_event;
      closing_select <= close_event ? event_select : '0;
    end

  always_ff @(posedge clk)
    if (close_event) begin
      closing_hits      <= event_hits;
      closing_noise     <= event_hits < cfg.min_hits;
      closing_truncated <= event_truncated;
      closing_slot      <= event_slot;
      closing_time      <= event_time;
      closing_stamp     <= event_stamp;
      closing_damage    <= event_damage;
    end

  // header, commit or rollback, metadata
  logic [15:0]    event_number;
  engine_header_t header;

  // The queues register the close request themselves, so it leaves a cycle
  // ahead of the header, straight from the closing registers.
  assign close_select = flush ? '0 : closing_select;
  assign close_commit = !closing_noise;

  always_comb begin
    header              = '0;
    header.tag          = TAG_HEADER;
    header.hits         = closing_hits;
    header.event_number = event_number;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta_valid   <= 1'b0;
      event_number <= '0;
      counters     <= '0;
    end else begin
      meta_valid  <= closing && !flush && !closing_noise;
      if (closing && !flush) begin
        if (closing_noise) begin
          counters.noise_groups <= counters.noise_groups + 1'b1;
        end else begin
          event_number    <= event_number + 1'b1;
          counters.events <= counters.events + 1'b1;
          if (closing_truncated)
            counters.truncated_events <= counters.truncated_events + 1'b1;
        end
      end
      if (drop_hit && !event_aborted && !flush)
        counters.dropped_hits <= counters.dropped_hits + 1'b1;
    end

  always_ff @(posedge clk) begin
    close_header      <= header;
    meta.event_number <= event_number;
    meta.slot         <= closing_slot;
    meta.tdc_time     <= closing_time;
    meta.stamp        <= closing_stamp;
    meta.damage       <= closing_damage;
    meta.truncated    <= closing_truncated;
  end
endmodule
