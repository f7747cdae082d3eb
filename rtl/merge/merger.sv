// Time-order merger of the four link queues.
//
// The merger works slot by slot. For the merge slot it first decides, per
// link, whether the link takes part, is left out or must be waited for, using
// the header at the head of its queue, the lateness verdicts of the tracker
// and the link state. Once every link is decided it sends a slot mark and then
// the hits of the taking links, one per cycle, lowest (time, link) first. The
// winner of the next cycle is chosen a cycle ahead from the heads that will
// remain, so the four-way compare never sits in the pop loop.
module merger import rich_pkg::*; import merge_pkg::*; (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [15:0]                late_limit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                timebase,
  /* verilator lint_on UNUSEDSIGNAL */

  // receiver status
  input  logic [3:0]                 link_up,
  input  logic [3:0]                 sob_valid,
  input  logic [3:0][23:0]           sob_slot,

  // link queues
  input  logic [3:0][QUEUE_ADDR_BITS:0]   commit_ptr,
  output logic [3:0][QUEUE_ADDR_BITS-1:0] read_address,
  input  logic [3:0][35:0]                read_data,
  output logic [3:0][QUEUE_ADDR_BITS:0]   release_ptr,

  // merged stream, marks and hits
  output logic                       out_valid,
  output logic                       out_mark,
  output merged_hit_t                out_hit,
  output logic [23:0]                out_stamp,
  input  logic                       out_stall,

  output merge_counters_t            counters
);
  localparam int PTR   = QUEUE_ADDR_BITS + 1;
  localparam int DEPTH = PREFETCH_DEPTH;
  localparam int RING  = 1 << RING_BITS;

  typedef enum logic [2:0] { DECIDE, MARK, STREAM, NEXT, NEXT_MIN, NEXT_SET } state_t;
  typedef enum logic [1:0] { UNDECIDED, TAKE, OUT } decision_t;

  state_t            state;
  logic [23:0]       slot;
  logic              slot_known;
  logic [3:0]        live;
  decision_t [3:0]   decision;

  // Slot order needs only the sign of the difference
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic not_older(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] d;
    d = a - b;
    return !d[23];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------
  // queue readers

  logic [3:0]                     pop, flush, drop, read_enable;
  logic [3:0][PTR-1:0]            target;
  logic [3:0][PTR-1:0]            fetch_ptr, consume_ptr;
  logic [3:0]                     pending;
  logic [3:0][2:0]                pf_count;
  logic [3:0]                     queue_empty;
  logic [3:0][35:0]               head_word;
  logic [3:0][15:0]               head_time, next_time;

  for (genvar i = 0; i < 4; i++) begin : reader
    logic [2:0]     count_next;
    logic           fetch_ready, fetch_on_pop;
    logic [2:0]     occupancy;
    logic [PTR-1:0] fetch_plus, fetch_next;
    logic           more_same, more_plus, more_target, room;
    logic [PTR-1:0] commit_late;

    assign count_next = pf_count[i] - {2'b00, pop[i]} + {2'b00, pending[i]};

    // The queue hands over its commit pointer a cycle before the decisions
    // may see it (commit_late), so the fetch is decided a cycle ahead and
    // registered. Only a full buffer waits for the pop of the same cycle.
    // The queue is given the address of the next cycle's read, the next
    // fetch_ptr, and returns the word with the same latency as a plain read
    // but from a register behind the block RAM.
    assign read_enable[i]  = !flush[i] && (fetch_ready || fetch_on_pop && pop[i]);
    assign fetch_next      = fetch_on_pop && !flush[i] && pop[i] ? fetch_plus :
                             flush[i] ? target[i] : fetch_ready ? fetch_plus : fetch_ptr[i];
    assign read_address[i] = fetch_next[QUEUE_ADDR_BITS-1:0];

    assign more_same   = fetch_ptr[i] != commit_ptr[i];
    assign more_plus   = fetch_plus != commit_ptr[i];
    assign more_target = target[i] != commit_ptr[i];
    assign occupancy   = count_next + {2'b00, read_enable[i]};
    assign room        = occupancy < 3'(DEPTH);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        fetch_ready  <= 1'b0;
        fetch_on_pop <= 1'b0;
      end else if (flush[i]) begin
        fetch_ready  <= more_target;
        fetch_on_pop <= 1'b0;
      end else begin
        fetch_ready  <= room && (read_enable[i] ? more_plus : more_same);
        fetch_on_pop <= !room && (read_enable[i] ? more_plus : more_same);
      end

    // The pointer compare is a cycle old. A header that lands in that cycle is
    // seen one decision later, which the decision rules allow. The empty test
    // is registered on the next values of the buffer count and pending read.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        commit_late    <= '0;
        queue_empty[i] <= 1'b1;
      end else begin
        commit_late    <= commit_ptr[i];
        queue_empty[i] <= fetch_ptr[i] == commit_late && !read_enable[i] && (flush[i] || count_next == 3'd0);
      end

    // The buffer holds consecutive entries, so the queue address of its head
    // is a counter of its own and is also the released space.
    assign release_ptr[i] = consume_ptr[i];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        fetch_ptr[i]   <= '0;
        fetch_plus     <= PTR'(1);
        consume_ptr[i] <= '0;
        pending[i]     <= 1'b0;
        pf_count[i]    <= '0;
      end else if (flush[i]) begin
        fetch_ptr[i]   <= fetch_next;
        fetch_plus     <= target[i] + 1'b1;
        consume_ptr[i] <= target[i];
        pending[i]     <= 1'b0;
        pf_count[i]    <= '0;
      end else begin
        pending[i] <= read_enable[i];
        fetch_ptr[i] <= fetch_next;
        if (read_enable[i]) fetch_plus <= fetch_plus + 1'b1;
        if (pop[i]) consume_ptr[i] <= consume_ptr[i] + 1'b1;
        pf_count[i] <= count_next;
      end

    // Prefetch buffer. The words sit in a ring of four in distributed RAM.
    // Their times are also kept in a shift register, because the look-ahead
    // compare of the first two cannot wait for a RAM read.
    logic [33:0]      buffer [4];
    logic [1:0]       first, fill;
    logic [2:0]       insert;
    logic [3:0][15:0] times;

    assign fill   = first + pf_count[i][1:0];
    assign insert = pf_count[i] - {2'b00, pop[i]};

    always_ff @(posedge clk)
      if (pending[i] && !flush[i]) buffer[fill] <= {read_data[i][35:34], read_data[i][31:0]};

    always_ff @(posedge clk or posedge rst)
      if (rst)         first <= 2'd0;
      else if (pop[i]) first <= first + 1'b1;

    always_ff @(posedge clk)
      for (int k = 0; k < DEPTH; k++)
        if (pending[i] && !flush[i] && insert == 3'(k)) times[k] <= read_data[i][15:0];
        else if (pop[i] && k < DEPTH - 1)                times[k] <= times[k+1];

    assign head_word[i] = {buffer[first][33:32], 2'b00, buffer[first][31:0]};
    assign head_time[i] = times[0];
    assign next_time[i] = times[1];
  end

  // ---------------------------------------------------------------------
  // lateness tracker

  logic [3:0]        seq_valid, sob_seen;
  logic [3:0][23:0]  seq_expect, seq_restart, sob_last;
  logic [3:0]        sob_in, match_expect, match_restart, match_next;
  logic [3:0][23:0]  sob_in_slot;
  logic              timer_valid, timer_expired, timer_done, stale, due;
  logic [23:0]       timer_slot, timer_next;
  logic [15:0]       timer;
  logic [16:0]       stale_limit;
  logic [15:0]       due_from;
  logic [3:0]        arrived;
  logic              final_valid, final_inside, timer_inside, finish_q;
  logic [23:0]       final_slot;
  logic              forget, keep_chain, loose, near;
  logic [15:0]       anchor, first_count;
  logic              first_seen;
  logic [3:0]        last_next;
  logic [RING-1:0]   ring_keep;
  logic [23:0]       window_low, window_span;

  logic [RING-1:0]                 ring_valid;
  logic [23-RING_BITS:0]           ring_tag   [RING];
  logic [3:0]                      ring_late  [RING];

  // A timer starts for the slot after the previous timer's slot once more
  // than a slot period less the lateness limit plus DUE_MARGIN cycles has
  // passed since the anchor, the previous start or the last SOB for its slot
  // that came while that timer ran. Every healthy link's next SOB then comes
  // at least DUE_MARGIN cycles inside the limit, against a cycle of crossing
  // jitter on each SOB. A SOB for the next slot that is not due still starts
  // the timer once at least half of the links with a SOB sequence have their
  // latest SOB for that slot. The vote is taken in every cycle from that SOB
  // on, so it can pass when a link goes down or when the previous timer ends.
  // Such a timer counts from the first SOB for the slot since the previous
  // start, so a board that runs behind cannot hold the chain. Any slot starts
  // a timer once no timer has started for a slot period and the lateness
  // limit, and none starts while another timer runs.
  //
  // The SOB compares take one cycle and their results are used in the next.
  // The sequence and timer compares are made on the SOB number at the port, a
  // cycle early. The expected numbers move two cycles after a SOB and SOBs of
  // one link are at least five cycles apart, so the sequence compare is exact.
  // timer_next can move in that cycle only through a start, and the timer
  // then runs and refuses the next start anyway.
  logic [3:0]        in_sequence, starts, sequence_q, starts_q, sob_q;
  logic [3:0][23:0]  sob_slot_q;
  logic [1:0]        starter;
  logic [23:0]       start_slot_q;
  logic              start, finish;

  // majority vote for timer_next
  logic [3:0]        vote_sob, for_next, for_timer, voter, match_next_q, match_next_q2, sob_q2;
  logic              majority, vote_start_q, vote_ok, first_sob, other_sob;
  logic [2:0]        votes;
  logic              start_q, start_q2, start_q3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sob_in        <= '0;
      sob_in_slot   <= '0;
      match_expect  <= '0;
      match_restart <= '0;
      match_next    <= '0;
    end else begin
      sob_in      <= sob_valid & link_up;
      sob_in_slot <= sob_slot;
      for (int i = 0; i < 4; i++) begin
        match_expect[i]  <= sob_slot[i] == seq_expect[i];
        match_restart[i] <= sob_slot[i] == seq_restart[i];
        match_next[i]    <= sob_slot[i] == timer_next;
      end
    end

`ifndef SYNTHESIS
  // The compares above are made on the port before the expected numbers of
  // the link's previous SOB have moved, which needs SOBs five cycles apart.
  logic [3:0][2:0] sob_spacing;

  always @(posedge clk or posedge rst)
    if (rst)
      sob_spacing <= '1;
    else
      for (int i = 0; i < 4; i++) begin
        if (sob_valid[i] && link_up[i] && sob_spacing[i] < 3'd5)
          $error("merger: SOBs of link %0d only %0d cycles apart, at least 5 needed", i, sob_spacing[i]);
        sob_spacing[i] <= sob_valid[i] && link_up[i] ? 3'd1 : sob_spacing[i] == 3'd7 ? 3'd7 : sob_spacing[i] + 3'd1;
      end
`endif

  // A SOB's own compare with timer_next is carried until sob_last has been
  // compared (last_next), three cycles in all. No vote is counted for three
  // cycles after a start, while those compares still refer to the old
  // timer_next, and no start is asked for in the cycle after a start, whose
  // due and match_next are a cycle old. A vote start loaded past the limit
  // would otherwise make room for it at once.
  assign vote_ok = !start_q && !start_q2 && !start_q3;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_sequence[i] = sob_in[i] && seq_valid[i] && (match_expect[i] || match_restart[i]);
      starts[i]      = in_sequence[i] && !start_q && (!timer_valid || match_next[i] && due || stale || loose);
      vote_sob[i]    = in_sequence[i] && match_next[i] && !start_q;
      voter[i]       = seq_valid[i] || sob_q[i] || sob_in[i];
      for_next[i]    = sob_in[i] ? match_next[i] : sob_q[i] ? match_next_q[i] : sob_q2[i] ? match_next_q2[i] : last_next[i];
    end
    votes    = 3'(voter[0] && for_next[0]) + 3'(voter[1] && for_next[1]) +
               3'(voter[2] && for_next[2]) + 3'(voter[3] && for_next[3]);
    majority = votes != 3'd0 && {votes, 1'b0} >= 4'(voter[0]) + 4'(voter[1]) + 4'(voter[2]) + 4'(voter[3]);
    other_sob = (in_sequence & ~match_next) != 4'b0000;
    first_sob = vote_sob != 4'b0000 && !first_seen;

    // The slot of a start is taken from the SOBs for timer_next first, which
    // every start allows, so the choice does not wait for due and stale.
    for_timer = in_sequence & match_next;
    starter   = for_timer != 4'b0000 ? (for_timer[0] ? 2'd0 : for_timer[1] ? 2'd1 : for_timer[2] ? 2'd2 : 2'd3) :
                in_sequence[0] ? 2'd0 : in_sequence[1] ? 2'd1 : in_sequence[2] ? 2'd2 : 2'd3;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sequence_q   <= '0;
      starts_q     <= '0;
      sob_q        <= '0;
      sob_slot_q   <= '0;
      start_slot_q <= '0;
      match_next_q <= '0;
      match_next_q2 <= '0;
      sob_q2       <= '0;
      start_q3     <= 1'b0;
      vote_start_q <= 1'b0;
      start_q      <= 1'b0;
      start_q2     <= 1'b0;
    end else begin
      sequence_q   <= in_sequence;
      starts_q     <= starts;
      sob_q        <= sob_in;
      sob_slot_q   <= sob_in_slot;
      start_slot_q <= other_sob ? sob_in_slot[starter] : timer_next;
      match_next_q <= match_next;
      match_next_q2 <= match_next_q;
      sob_q2       <= sob_q;
      start_q3     <= start_q2;
      vote_start_q <= (vote_sob != 4'b0000 || first_seen && !other_sob) && majority && vote_ok;
      start_q      <= start;
      start_q2     <= start_q;
    end

  // a timer that runs out in this cycle makes room for a start
  assign finish = timer_valid && !timer_expired && timer_done;
  assign start  = (starts_q != 0 || vote_start_q) && (!timer_valid || timer_expired || timer_done);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seq_valid     <= '0;
      seq_expect    <= '0;
      seq_restart   <= '0;
      sob_seen      <= '0;
      sob_last      <= '0;
      timer_valid   <= 1'b0;
      timer_expired <= 1'b0;
      timer_slot    <= '0;
      timer_next    <= '0;
      timer         <= '0;
      timer_done    <= 1'b0;
      stale         <= 1'b0;
      due           <= 1'b0;
      stale_limit   <= '0;
      due_from      <= '0;
      arrived       <= '0;
      final_valid   <= 1'b0;
      final_inside  <= 1'b0;
      timer_inside  <= 1'b0;
      finish_q      <= 1'b0;
      final_slot    <= '0;
      ring_valid    <= '0;
      anchor        <= '0;
      first_seen    <= 1'b0;
      first_count   <= '0;
      last_next     <= '0;
      loose         <= 1'b0;
    end else begin
      // per-link SOB sequence, kept through a forget while the link is up
      for (int i = 0; i < 4; i++) begin
        if (forget && !link_up[i]) sob_seen[i] <= 1'b0;
        if (!link_up[i])
          seq_valid[i] <= 1'b0;
        else if (sob_q[i]) begin
          seq_valid[i]   <= 1'b1;
          seq_expect[i]  <= sequence_q[i] || !seq_valid[i] ? sob_slot_q[i] + 1'b1 : seq_expect[i] + 1'b1;
          seq_restart[i] <= sob_slot_q[i] + 1'b1;
          sob_seen[i]    <= 1'b1;
          sob_last[i]    <= sob_slot_q[i];
        end
      end

      // The limits are compared on the next value of the timer. It keeps
      // counting after it has run out, to tell when the chain has broken.
      timer_done  <= !start && {1'b0, timer} + 17'd1 >= {1'b0, late_limit};
      stale_limit <= {1'b0, late_limit} + 17'(SLOT_CYCLES);
      stale       <= {1'b0, timer} >= stale_limit;
      due_from    <= late_limit > 16'(SLOT_CYCLES + DUE_MARGIN) ? 16'd0 : 16'(SLOT_CYCLES + DUE_MARGIN + 1) - late_limit;
      due         <= anchor >= due_from;
      for (int i = 0; i < 4; i++) last_next[i] <= sob_seen[i] && sob_last[i] == timer_next;

      // first SOB for timer_next since the last start, which a vote start counts from
      if (first_sob) begin
        first_seen  <= 1'b1;
        first_count <= '0;
      end else if (first_seen && first_count != 16'hFFFF)
        first_count <= first_count + 1'b1;

      // The forget keeps a chain that is not stale and the ring entries from
      // the merge slot to timer_next, which belong to the present numbering.
      if (forget) begin
        if (!keep_chain) timer_valid <= 1'b0;
        if (!keep_chain || !(finish_q ? timer_inside : final_inside)) final_valid <= 1'b0;
        ring_valid <= ring_valid & ring_keep;
        loose      <= 1'b1;
        first_seen <= 1'b0;
      end
      // A finished slot is never past timer_next, so only the merge slot
      // bounds it. One that finished a cycle ago is still timer_slot.
      finish_q     <= finish;
      timer_inside <= not_older(timer_slot, window_low);
      final_inside <= not_older(final_slot, window_low);

      // verdict of the finished slot
      if (finish) begin
        ring_valid[timer_slot[RING_BITS-1:0]] <= 1'b1;
        final_valid   <= 1'b1;
        final_slot    <= timer_slot;
        timer_expired <= 1'b1;
      end

      if (start) begin
        timer_valid   <= 1'b1;
        timer_expired <= 1'b0;
        timer_slot    <= start_slot_q;
        timer_next    <= start_slot_q + 1'b1;
        timer         <= starts_q == 0 ? first_count : 16'd0;
        anchor        <= '0;
        first_seen    <= 1'b0;
        loose         <= 1'b0;
        if (loose && !near) final_valid <= 1'b0;
        ring_valid[start_slot_q[RING_BITS-1:0]] <= 1'b0;
        for (int i = 0; i < 4; i++)
          arrived[i] <= (sob_q[i] && sob_slot_q[i] == start_slot_q) ||
                        (sob_seen[i] && sob_last[i] == start_slot_q);
      end else begin
        if (timer_valid && timer != 16'hFFFF) timer <= timer + 1'b1;
        if (timer_valid && anchor != 16'hFFFF) anchor <= anchor + 1'b1;
        for (int i = 0; i < 4; i++) begin
          if (sob_q[i] && timer_valid && !timer_expired && sob_slot_q[i] == timer_slot) begin
            arrived[i] <= 1'b1;
            anchor     <= '0;
          end
        end
      end
    end

  // Ring entries kept by a forget, an index test against the registered
  // window. A window of 32 slots or more keeps every entry.
  assign keep_chain = timer_valid && !stale;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ring_keep <= '0;
    else
      for (int j = 0; j < RING; j++)
        ring_keep[j] <= keep_chain && (window_span[23:RING_BITS] != 0 ||
                                       RING_BITS'(j) - window_low[RING_BITS-1:0] <= window_span[RING_BITS-1:0]);

  always_ff @(posedge clk)
    if (finish) begin
      ring_tag[timer_slot[RING_BITS-1:0]]  <= timer_slot[23:RING_BITS];
      ring_late[timer_slot[RING_BITS-1:0]] <= ~arrived;
    end

  // ---------------------------------------------------------------------
  // arrival stamps

  // The stamp of a slot is the timebase at its first SOB from any link, also
  // one that starts no timer. A SOB counts when it is in sequence or the
  // first since the link came up, so a damaged number writes nothing. The
  // pending SOBs are served one a cycle, lowest link first. The ring is read
  // in one cycle and written in the next, so a request also compares its
  // slot with the write in flight, and two SOBs of one slot never both write.
  //
  // A SOB writes only when its slot lies from the merge slot to timer_next,
  // or while no merge slot is set. A board that numbers far ahead or behind
  // would otherwise stamp slots early or take the ring entry of a slot still
  // waiting for release. The bounds are registered a cycle before the test.
  logic [3:0]            stamp_pending, stamp_pick;
  logic                  stamp_request, stamp_new, stamp_write;
  logic [23:0]           stamp_slot, stamp_write_slot, stamp_write_value;
  logic                  window_open, stamp_inside;
  logic [23:0]           timer_span;
  logic [RING-1:0]       stamp_valid;
  logic [23-RING_BITS:0] stamp_tag   [RING];
  logic [23:0]           stamp_value [RING];

  assign stamp_pick = stamp_pending & (~stamp_pending + 1'b1);
  assign stamp_new  = !(stamp_valid[stamp_slot[RING_BITS-1:0]] &&
                        stamp_tag[stamp_slot[RING_BITS-1:0]] == stamp_slot[23:RING_BITS]) &&
                      !(stamp_write && stamp_write_slot == stamp_slot);

  assign timer_span   = timer_next - slot;
  assign stamp_inside = window_open || stamp_slot - window_low <= window_span;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stamp_pending     <= '0;
      stamp_request     <= 1'b0;
      stamp_slot        <= '0;
      stamp_write       <= 1'b0;
      stamp_write_slot  <= '0;
      stamp_write_value <= '0;
      stamp_valid       <= '0;
      window_open       <= 1'b1;
      near              <= 1'b0;
      window_low        <= '0;
      window_span       <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (stamp_pick[i]) stamp_slot <= sob_last[i];
        if (sob_q[i] && link_up[i] && (sequence_q[i] || !seq_valid[i])) stamp_pending[i] <= 1'b1;
        else if (stamp_pick[i])                                             stamp_pending[i] <= 1'b0;
      end
      stamp_request <= stamp_pending != 4'b0000;

      window_open <= !slot_known;
      window_low  <= slot;
      // The merge slot alone without a timer or with timer_next behind it.
      // After a forget the numbers kept are used only while the new merge
      // slot lies less than a ring behind timer_next, because the boards may
      // have come back with other numbers.
      near        <= !timer_span[23] && timer_span[23:RING_BITS] == 0;
      window_span <= timer_valid && (!loose || near) && !timer_span[23] ? timer_span : 24'd0;

      stamp_write       <= stamp_request && stamp_new && stamp_inside;
      stamp_write_slot  <= stamp_slot;
      stamp_write_value <= timebase[23:0];

      if (forget) stamp_valid <= stamp_valid & ring_keep;
      if (stamp_write && (!forget || keep_chain)) stamp_valid[stamp_write_slot[RING_BITS-1:0]] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (stamp_write) begin
      stamp_tag[stamp_write_slot[RING_BITS-1:0]]   <= stamp_write_slot[23:RING_BITS];
      stamp_value[stamp_write_slot[RING_BITS-1:0]] <= stamp_write_value;
    end

  // ---------------------------------------------------------------------
  // per-link facts about the merge slot, registered

  logic [3:0]       head_header, head_hit, head_same, head_newer, head_older, head_at_slot;
  logic [3:0][23:0] sob_distance;

  always_comb
    for (int i = 0; i < 4; i++) begin
      head_at_slot[i] = head_word[i][23:0] == slot;
      sob_distance[i] = sob_last[i] - slot;
    end

  logic [3:0][7:0]  head_count;
  logic             verdict_valid;
  logic [3:0]       verdict_late, own_sob, trial, trial_here;
  logic             stamp_found;
  logic [23:0]      found_stamp;
  logic [3:0][4:0]  settle, settle_next;
  logic [3:0]       settled;
  logic [3:0][15:0] quiet, quiet_next;
  logic [3:0]       silent;
  logic [16:0]      quiet_limit;
  logic             decide_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_header   <= '0;
      head_hit      <= '0;
      head_same     <= '0;
      head_newer    <= '0;
      head_older    <= '0;
      head_count    <= '0;
      verdict_valid <= 1'b0;
      verdict_late  <= '0;
      stamp_found   <= 1'b0;
      found_stamp   <= '0;
      silent        <= '0;
      own_sob       <= '0;
      trial         <= '0;
      trial_here    <= '0;
      settle        <= '0;
      settled       <= '0;
      quiet         <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        head_header[i] <= pf_count[i] != 0 && !pop[i] && !flush[i] && head_word[i][35];
        head_hit[i]    <= pf_count[i] != 0 && !pop[i] && !flush[i] && !head_word[i][35];
        head_same[i]   <= head_at_slot[i];
        head_newer[i]  <= !head_at_slot[i] && not_older(head_word[i][23:0], slot);
        head_older[i]  <= !not_older(head_word[i][23:0], slot);
        head_count[i]  <= head_word[i][31:24];
        own_sob[i]     <= sob_seen[i] && !sob_distance[i][23];
        trial[i]       <= link_up[i] && !live[i] && (trial[i] && !forget || sob_q[i]);
        trial_here[i]  <= sob_distance[i] == 0;
        settle[i]      <= settle_next[i];
        settled[i]     <= settle_next[i] == 5'(DOWN_SETTLE);
      end
      verdict_valid <= ring_valid[slot[RING_BITS-1:0]] && ring_tag[slot[RING_BITS-1:0]] == slot[23:RING_BITS];
      verdict_late  <= ring_late[slot[RING_BITS-1:0]];
      stamp_found   <= stamp_valid[slot[RING_BITS-1:0]] && stamp_tag[slot[RING_BITS-1:0]] == slot[23:RING_BITS];
      found_stamp   <= stamp_value[slot[RING_BITS-1:0]];
      for (int i = 0; i < 4; i++) begin
        quiet[i]  <= quiet_next[i];
        silent[i] <= {1'b0, quiet_next[i]} >= quiet_limit && final_valid && (!loose || near) &&
                     not_older(final_slot, slot);
      end
    end

  // settle and quiet limits, compared on the next value
  always_comb
    for (int i = 0; i < 4; i++) begin
      settle_next[i] = link_up[i] ? 5'd0 : settle[i] == 5'(DOWN_SETTLE) ? settle[i] : settle[i] + 1'b1;
      quiet_next[i]  = sob_in[i] ? 16'd0 : quiet[i] == 16'hFFFF ? quiet[i] : quiet[i] + 1'b1;
    end

  // A link is silent after two slot periods and the lateness limit without a
  // SOB, once a timer for the merge slot or a newer one has run out.
  assign quiet_limit = 17'(2 * SLOT_CYCLES) + {1'b0, late_limit};

  // ---------------------------------------------------------------------
  // decisions
  //
  // Every outcome is a flag of its own, so the counters, the pointer jump and
  // the decision registers each see only the terms they need.

  logic [3:0] open_link, late, waiting, empty_out;
  logic [3:0] set_slot_request, do_take, do_out, rejoin_take, rejoin_out, go_down, drop_late, drop_old;
  logic [3:0] timed_out, head_shown;
  logic       all_down, slot_candidate;

  assign all_down = slot_known && live == 4'b0000;

  // Once every link is down the next headers set a new merge slot, which can
  // be any distance from the old one. The tracker then keeps only what lies
  // from the merge slot to timer_next of a chain that is not stale.
  assign forget = state == DECIDE && all_down;

  // A down link is left out only once the lateness timer of the slot has run
  // out or the link is silent, so that a SOB that comes back in time finds
  // the link still undecided.
  assign timed_out = verdict_valid ? 4'b1111 : silent;

  always_comb
    for (int i = 0; i < 4; i++) begin
      open_link[i] = decide_ok && decision[i] == UNDECIDED && !drop[i];

      // queue empty: left out on a late verdict, or when silent without one;
      // an up link that is not live yet is waited for as a live one would be
      late[i]      = verdict_valid && verdict_late[i];
      waiting[i]   = late[i] || !verdict_valid && silent[i];
      empty_out[i] = open_link[i] && !head_header[i] && queue_empty[i] &&
                     (live[i] ? !settled[i] && waiting[i] :
                      slot_known && !all_down && (settled[i] ? timed_out[i] : link_up[i] && waiting[i]));

      // Without a merge slot no link is live and every decision is open.
      set_slot_request[i] = !slot_known && decide_ok && !drop[i] && head_header[i] && (!slot_candidate || head_older[i]);
      head_shown[i]       = head_header[i] || queue_empty[i] && !drop[i];
      rejoin_take[i] = open_link[i] && !live[i] && !all_down && head_header[i] && slot_known && head_same[i];
      rejoin_out[i]  = open_link[i] && !live[i] && !all_down && head_header[i] && slot_known && head_newer[i];
      drop_old[i]    = open_link[i] && !live[i] && !all_down && head_header[i] && slot_known && head_older[i];

      do_take[i]   = open_link[i] && live[i] && head_header[i] && head_same[i] && !late[i];
      do_out[i]    = open_link[i] && live[i] && head_header[i] && head_newer[i] || empty_out[i];
      drop_late[i] = open_link[i] && live[i] && head_header[i] && !head_newer[i] && (late[i] || head_older[i]);
      go_down[i]   = open_link[i] && live[i] && !head_header[i] && queue_empty[i] && settled[i];
    end

  // The first header seen without a merge slot is only a candidate, and an
  // older header replaces it. The candidate is taken once every queue shows
  // a header or is empty, because a header that lost a race of a few cycles
  // would otherwise be dropped as old. every_shown is a cycle old, which
  // looks like a commit that crossed a cycle later.
  logic       set_slot, confirm_slot, every_shown;
  logic [1:0] set_link;

  assign set_slot     = |set_slot_request;
  assign set_link     = set_slot_request[0] ? 2'd0 : set_slot_request[1] ? 2'd1 : set_slot_request[2] ? 2'd2 : 2'd3;
  assign confirm_slot = !slot_known && slot_candidate && decide_ok && every_shown && (head_header & head_older) == 4'b0000;

  always_ff @(posedge clk or posedge rst)
    if (rst) every_shown <= 1'b0;
    else     every_shown <= decide_ok && head_shown == 4'b1111;

  // A link that was left out because it was silent, and whose rejoin trial
  // has since sent a SOB for the merge slot, is decided again while the slot
  // is open and its lateness timer still runs. The burst usually ends after
  // the other links' bursts, so without this it would rejoin one slot late.
  logic [3:0] reopen;

  always_comb
    for (int i = 0; i < 4; i++)
      reopen[i] = decide_ok && slot_known && !live[i] && decision[i] == OUT &&
                  trial[i] && trial_here[i] && !verdict_valid;

  // slot mark due
  logic go_mark;

  assign go_mark = !all_down && slot_known && decision[0] != UNDECIDED && decision[1] != UNDECIDED &&
                   decision[2] != UNDECIDED && decision[3] != UNDECIDED && reopen == 4'b0000;

  // a hit where a header was due: skip it
  logic [3:0] stray;

  always_comb
    for (int i = 0; i < 4; i++)
      stray[i] = open_link[i] && head_hit[i];

  // ---------------------------------------------------------------------
  // look-ahead winner

  logic [3:0][7:0]  remaining;
  logic [3:0]       remaining_some, remaining_more;     // more than zero, more than one
  logic [3:0]       taking;
  logic [3:0]       head_need, head_have, next_need, next_have;

  // remaining_some and remaining_more are only set for taking links
  always_comb
    for (int i = 0; i < 4; i++) begin
      taking[i]    = decision[i] == TAKE;
      head_need[i] = remaining_some[i];
      head_have[i] = pf_count[i] != 0;
      next_need[i] = remaining_more[i];
      next_have[i] = pf_count[i] > 3'd1;
    end

  // winner_valid is only set in STREAM. The pops are taken from registers
  // that hold the winner and the taking links of a slot mark one-hot, so the
  // queue addresses that depend on them stay short. The winner is kept one-hot
  // only, because its binary code would add a gate to the look-ahead loop.
  logic       winner_valid;
  logic [3:0] winner_link, mark_take;
  logic       send;

  // The next winner is chosen from the heads that remain after this cycle's
  // pop. The link that sends (winner_link) is represented by its second hit.
  // Each pair of links is compared head to head, head to second and second
  // to head straight from the time registers, and winner_link picks one of
  // the three results afterwards, so the compares are not in the loop through
  // winner_link. The order is total, so at most one link beats the others.
  // A link with no hit left to send goes into the compare with its top bit
  // set, behind every link that has one, so a winner needs only its own need
  // and three compares.
  logic [3:0][16:0] head_key, next_key;
  logic [3:0]       need, have, beats;
  logic [15:0]      ahead;                    // [4 * i + j]: i before j
  logic [3:0]       pick_link;
  logic             pick_ready, pick_done;

  // Written as the borrow of a subtraction, so that it maps onto a carry
  // chain instead of a tree of LUTs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic no_later(input logic [16:0] a, input logic [16:0] b);
    logic [17:0] d;
    d = {1'b0, b} - {1'b0, a};
    return !d[17];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      need[i]     = winner_link[i] ? next_need[i] : head_need[i];
      have[i]     = winner_link[i] ? next_have[i] : head_have[i];
      head_key[i] = {!head_need[i], head_time[i]};
      next_key[i] = {!next_need[i], next_time[i]};
    end

    // the lower link wins a tie
    ahead = '0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++) begin
        ahead[4*i+j] = winner_link[i] ? no_later(next_key[i], head_key[j]) :
                       winner_link[j] ? no_later(head_key[i], next_key[j]) : no_later(head_key[i], head_key[j]);
        ahead[4*j+i] = !ahead[4*i+j];
      end

    for (int j = 0; j < 4; j++) begin
      beats[j] = need[j];
      for (int k = 0; k < 4; k++)
        if (k != j) beats[j] = beats[j] && ahead[4*j+k];
    end

    pick_link  = beats;
    pick_done  = need == 4'b0000;
    pick_ready = (need & ~have) == 4'b0000 && !pick_done;
  end

  assign send = winner_valid && !out_stall;

  // ---------------------------------------------------------------------
  // next merge slot: straight to the oldest newer header when every live
  // link shows one, else one on

  logic [3:0][23:0] jump_slot;
  logic [3:0]       jump_link;
  logic [23:0]      slot_low, slot_high;
  logic             jump;

  // ---------------------------------------------------------------------
  // state machine

  logic [31:0] slot_count, late_count, old_count, order_count, queue_count;
  logic [31:0] damage_count [4];


  always_comb begin
    counters.slots        = slot_count;
    counters.late_bursts  = late_count;
    counters.old_headers  = old_count;
    counters.order_errors = order_count;
    counters.queue_errors = queue_count;
    counters.damage_slots = {damage_count[3], damage_count[2], damage_count[1], damage_count[0]};
  end

  logic [3:0]       damage;
  logic [23:0]      slot_stamp;
  logic [3:0][7:0]  idle;
  logic [15:0]      last_time;
  logic             last_valid;
  logic             hit_order_error;
  merged_hit_t      hit_out;

  // Counter events are registered first and counted a cycle later. Several
  // links can drop a burst in one cycle, so the drops are summed in a stage
  // of their own and those two counters move a cycle after the others.
  logic       order_event, queue_event, slot_event;
  logic [3:0] damage_event, late_event, old_event;
  logic [2:0] late_sum, old_sum;

  function automatic logic [2:0] ones(input logic [3:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {order_event, queue_event, slot_event} <= '0;
      late_event   <= '0;
      old_event    <= '0;
      late_sum     <= '0;
      old_sum      <= '0;
      damage_event <= '0;
      slot_count   <= '0;
      late_count   <= '0;
      old_count    <= '0;
      order_count  <= '0;
      queue_count  <= '0;
      for (int i = 0; i < 4; i++) damage_count[i] <= '0;
    end else begin
      late_event   <= drop_late;
      old_event    <= drop_old;
      late_sum     <= ones(late_event);
      old_sum      <= ones(old_event);
      queue_event  <= |stray;
      order_event  <= send && hit_order_error;
      slot_event   <= state == MARK && !out_stall;
      damage_event <= state == MARK && !out_stall ? damage : 4'b0000;
      late_count <= late_count + 32'(late_sum);
      old_count  <= old_count + 32'(old_sum);
      if (queue_event) queue_count <= queue_count + 1'b1;
      if (order_event) order_count <= order_count + 1'b1;
      if (slot_event)  slot_count  <= slot_count + 1'b1;
      for (int i = 0; i < 4; i++)
        if (damage_event[i]) damage_count[i] <= damage_count[i] + 1'b1;
    end

  // The decisions are open in DECIDE except in the cycle after the merge slot
  // was set or moved, when the head facts still belong to the old slot.
  always_ff @(posedge clk or posedge rst)
    if (rst) decide_ok <= 1'b0;
    else     decide_ok <= state == DECIDE && (slot_known ? !go_mark : !set_slot && !confirm_slot);

  // winner's head, selected one-hot
  logic [35:0] winner_word;
  logic [15:0] winner_time;

  always_comb begin
    winner_word = '0;
    winner_time = '0;
    for (int i = 0; i < 4; i++)
      if (winner_link[i]) begin
        winner_word = winner_word | head_word[i];
        winner_time = winner_time | head_time[i];
      end

    hit_out          = '0;
    hit_out.link     = {winner_link[2] | winner_link[3], winner_link[1] | winner_link[3]};
    hit_out.channel  = {winner_word[24], winner_word[23:16]};
    hit_out.flags    = winner_word[30:28];
    hit_out.slot     = slot;
    hit_out.tdc_time = winner_time;
    hit_out.damage   = damage;
    hit_order_error  = last_valid && !no_later({1'b0, last_time}, {1'b0, winner_time});
  end

  // a dropped burst is skipped one cycle after the decision
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop   <= '0;
      target <= '0;
    end else
      for (int i = 0; i < 4; i++) begin
        drop[i]   <= drop_late[i] || drop_old[i] || stray[i];
        target[i] <= consume_ptr[i] + 1'b1 + (stray[i] ? PTR'(0) : PTR'(head_count[i]));
      end

  assign flush = drop;

  assign pop = out_stall ? 4'b0000 : mark_take | winner_link;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= DECIDE;
      slot         <= '0;
      slot_known   <= 1'b0;
      slot_candidate <= 1'b0;
      live         <= '0;
      decision     <= {4{UNDECIDED}};
      remaining    <= '0;
      remaining_some <= '0;
      remaining_more <= '0;
      winner_valid <= 1'b0;
      winner_link  <= '0;
      mark_take    <= '0;
      damage       <= '0;
      slot_stamp   <= '0;
      idle         <= '0;
      last_time    <= '0;
      last_valid   <= 1'b0;
      jump_slot    <= '0;
      slot_low     <= '0;
      slot_high    <= '0;
      jump_link    <= '0;
      jump         <= 1'b0;
      out_valid    <= 1'b0;
      out_mark     <= 1'b0;
      out_hit      <= '0;
      out_stamp    <= '0;
    end else begin
      out_valid <= 1'b0;
      out_mark  <= 1'b0;

      case (state)
        DECIDE: begin
          for (int i = 0; i < 4; i++) begin
            if (do_take[i] || rejoin_take[i])                                   decision[i] <= TAKE;
            else if (do_out[i] || rejoin_out[i] || go_down[i] && timed_out[i]) decision[i] <= OUT;
            else if (reopen[i])                                                 decision[i] <= UNDECIDED;
            if (rejoin_take[i] || rejoin_out[i]) begin live[i] <= 1'b1; idle[i] <= '0; end
            if (go_down[i])                      live[i] <= 1'b0;
          end

          // Split on slot_known, so the release path does not wait for the
          // search of a merge slot. Without a merge slot every decision is
          // still open, so a new candidate need not clear them.
          if (!slot_known) begin
            if (set_slot) begin
              slot           <= head_word[set_link][23:0];
              slot_candidate <= 1'b1;
            end else if (confirm_slot) begin
              slot_known <= 1'b1;
              for (int i = 0; i < 4; i++)
                if (head_header[i] && head_same[i]) begin
                  live[i] <= 1'b1;
                  idle[i] <= '0;
                end
            end
          end else if (all_down) begin
            // every link is down: the next headers set the merge slot
            slot_known     <= 1'b0;
            slot_candidate <= 1'b0;
            decision       <= {4{UNDECIDED}};
          end else if (go_mark) begin
            state     <= MARK;
            mark_take <= taking;
          end

          // Loaded in every DECIDE cycle and used from MARK on, so only the
          // values of the last cycle count and the load needs no go_mark.
          for (int i = 0; i < 4; i++) begin
            damage[i]    <= decision[i] != TAKE || head_word[i][34];
            remaining[i] <= decision[i] == TAKE ? head_word[i][31:24] : 8'd0;
            remaining_some[i] <= decision[i] == TAKE && head_word[i][31:24] != 8'd0;
            remaining_more[i] <= decision[i] == TAKE && head_word[i][31:24] > 8'd1;
          end
          slot_stamp <= stamp_found ? found_stamp : timebase[23:0];
        end

        MARK: if (!out_stall) begin
          out_valid       <= 1'b1;
          out_mark        <= 1'b1;
          out_hit         <= '0;
          out_hit.slot    <= slot;
          out_hit.damage  <= damage;
          out_stamp       <= slot_stamp;
          winner_valid <= 1'b0;
          winner_link  <= '0;
          mark_take    <= '0;
          last_valid   <= 1'b0;
          state        <= STREAM;
        end

        STREAM: begin
          if (send) begin
            for (int i = 0; i < 4; i++)
              if (winner_link[i]) begin
                remaining[i]      <= remaining[i] - 1'b1;
                remaining_some[i] <= remaining_more[i];
                remaining_more[i] <= remaining[i] > 8'd2;
              end
            // the word is only seen with out_valid, so it need not wait for the order test
            out_valid <= !hit_order_error;
            out_hit   <= hit_out;
            out_stamp <= slot_stamp;
            if (!hit_order_error) begin
              last_time  <= hit_out.tdc_time;
              last_valid <= 1'b1;
            end
          end

          // winner_link is zero while winner_valid is low
          if (!winner_valid || send) begin
            winner_valid <= pick_ready;
            winner_link  <= pick_ready ? pick_link : 4'b0000;
            if (pick_done) state <= NEXT;
          end
        end

        NEXT: begin
          // idle count of live links that were left out with nothing queued
          // and whose board sent no SOB for this slot
          for (int i = 0; i < 4; i++) begin
            if (live[i] && decision[i] == OUT && queue_empty[i] && link_up[i] && !own_sob[i])
              idle[i] <= idle[i] == 8'(IDLE_LIMIT) ? idle[i] : idle[i] + 1'b1;
            else
              idle[i] <= '0;
            jump_slot[i] <= head_word[i][23:0];
            jump_link[i] <= live[i] && head_header[i] && head_newer[i];
          end
          jump  <= (live & ~(head_header & head_newer)) == 4'b0000 && live != 0;
          state <= NEXT_MIN;
        end

        // Every candidate is newer than the merge slot by less than 2^23, so
        // the sign of the difference of two candidates orders them.
        NEXT_MIN: begin
          if (jump_link[1] && (!jump_link[0] || !not_older(jump_slot[1], jump_slot[0])))
            slot_low <= jump_slot[1];
          else
            slot_low <= jump_slot[0];
          if (jump_link[3] && (!jump_link[2] || !not_older(jump_slot[3], jump_slot[2])))
            slot_high <= jump_slot[3];
          else
            slot_high <= jump_slot[2];
          jump_link[0]  <= jump_link[0] | jump_link[1];
          jump_link[1]  <= jump_link[2] | jump_link[3];
          state         <= NEXT_SET;
        end

        NEXT_SET: begin
          if (jump)
            slot <= jump_link[1] && (!jump_link[0] || !not_older(slot_high, slot_low)) ? slot_high : slot_low;
          else
            slot <= slot + 1'b1;
          for (int i = 0; i < 4; i++) begin
            decision[i] <= UNDECIDED;
            if (idle[i] == 8'(IDLE_LIMIT)) begin
              live[i] <= 1'b0;
              idle[i] <= '0;
            end
          end
          state <= DECIDE;
        end

        default: state <= DECIDE;
      endcase
    end
endmodule
