// Accept readout: window, index lookup, SRAM read stream, record bytes
//
// For each accept we work out the window, look up the SRAM address of the bin
// that holds the window start and read forward from there. Hits before the
// window are skipped, hits inside it go into the record buffer, and the first
// word past the window ends the stream. When the reads catch up with the
// writer we wait for more words, for at most READ_TIMEOUT_BITS worth of
// cycles. The header is written last into a place kept for it, and only whole
// records are sent as bytes.
module readout
  import rich_pkg::*;
  import buffer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  buffer_config_t            cfg,

  input  logic                      accept_valid,
  input  accept_t                   accept,
  output logic                      accept_ready,

  // writer state
  input  logic                      index_started,
  input  logic                      index_restart,
  input  logic [BIN_BITS-1:0]       filled_bin,
  input  logic [BIN_BITS-1:0]       oldest_bin,
  input  logic [SRAM_ADDR_BITS-1:0] commit_addr,

  // time index read port
  output logic [INDEX_BITS-1:0]     index_read_bin,
  input  logic [SRAM_ADDR_BITS-1:0] index_read_addr,

  // SRAM reads
  output logic                      read_request,
  output logic [SRAM_ADDR_BITS-1:0] read_addr,
  input  logic                      read_grant,
  input  logic                      return_valid,
  input  logic [35:0]               return_data,

  output logic                      readout_valid,
  input  logic                      readout_ready,
  output logic [7:0]                readout_data,
  output logic                      readout_first,
  output logic                      readout_last,

  output logic                      too_old_seen,
  output logic                      timeout_seen,
  output logic                      truncated_seen
);
  typedef enum logic [3:0] {IDLE, WINDOW, FIND_BIN, PRIME, SETTLE, CHECK, LOOKUP, LOAD, STREAM, HEADER} state_t;
  state_t state;

  localparam logic [16:0]         SLOT_LENGTH = 17'(SLOT_TICKS);

  // record buffer pointers
  logic [RECORD_BITS:0] record_base, record_commit, send_ptr, send_next;

  // The ready is a register, because it enables the accept FIFO's output
  // stage. It is high in IDLE with room for a whole record. The room flag is
  // one cycle old, so the ready waits for a second IDLE cycle after a header,
  // when the flag has seen the new record_base. A stale send_ptr can only
  // hide room.
  logic record_room, idle_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_room  <= 1'b0;
      idle_seen    <= 1'b0;
      accept_ready <= 1'b0;
    end else begin
      record_room  <= (record_base - send_ptr) <= (RECORD_BITS + 1)'(RECORD_HITS_MAX + 1);
      idle_seen    <= state == IDLE;
      accept_ready <= state == IDLE && idle_seen && record_room && !(accept_valid && accept_ready);
    end

  // accept and window
  accept_t     event_accept;
  logic [15:0] lead, trail;
  logic [23:0] start_slot, end_slot;
  logic [15:0] start_time, end_time;
  logic [16:0] end_sum, start_difference;
  logic [BIN_BITS-1:0] start_bin, ahead, behind;
  logic                window_one_slot;
  logic [READ_TIMEOUT_BITS-1:0] timer;
  logic        timed_out;

  assign ahead        = filled_bin - start_bin;
  assign behind       = start_bin - oldest_bin;

  // index coverage of the window start, from registered distances
  // The flags are one cycle old when the entry is read, so we keep two bins
  // clear of the one that the writer may be overwriting, and an entry is
  // used up to 4,093 bins behind the newest. The reach is tested against the
  // bin 4,094 after the window start, worked out in PRIME, so the test is the
  // sign of one subtraction (it only counts while the start bin is reached).
  logic [BIN_BITS-1:0] reach_bin, beyond;
  logic ahead_sign, beyond_reach, behind_sign;
  logic started_seen, index_reached, index_too_old;

  assign beyond = filled_bin - reach_bin;

  always_ff @(posedge clk) begin
    if (state == PRIME) reach_bin <= start_bin + BIN_BITS'((1 << INDEX_BITS) - 2);
    ahead_sign   <= ahead[BIN_BITS-1];
    beyond_reach <= !beyond[BIN_BITS-1];
    behind_sign  <= behind[BIN_BITS-1];
    started_seen <= index_started;
  end

  assign index_reached = started_seen && !ahead_sign;
  assign index_too_old = beyond_reach || behind_sign;

  // read stream state
  logic [SRAM_ADDR_BITS-1:0] issue_addr, issue_next;
  logic [3:0]                inflight;
  logic                      stopped;
  logic [7:0]                hit_count;
  logic [7:0]                status;
  logic                      return_pipe_busy;
  logic                      words_ready;

  // The read permission is registered and keeps one read spare, because it
  // cannot see a grant in its own cycle. The request still looks at stopped
  // itself, so a stopped stream issues no reads.
  logic read_allowed;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_allowed <= 1'b0;
    else     read_allowed <= state == STREAM && !stopped && inflight < 4'(MAX_INFLIGHT - 1);

  assign read_request = read_allowed && words_ready && !stopped;
  assign read_addr    = issue_addr;

  assign index_read_bin = start_bin[INDEX_BITS-1:0];

  // returned words, first stage: slot and time comparisons
  logic        first_valid;
  logic [35:0] first_word;
  logic        first_marker;
  // only the signs of the slot distances are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] slot_from_start, slot_from_end;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst) first_valid <= 1'b0;
    else     first_valid <= return_valid;

  // The time compares of a word are made as it enters the first stage, each
  // as the borrow of a subtraction. The window limits are set in WINDOW and
  // stay still while words return.
  logic first_early, first_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] from_start, to_end;
  /* verilator lint_on UNUSEDSIGNAL */

  assign from_start = {1'b0, return_data[15:0]} - {1'b0, start_time};
  assign to_end     = {1'b0, end_time} - {1'b0, return_data[15:0]};

  always_ff @(posedge clk) begin
    first_word  <= return_data;
    first_early <= from_start[16];
    first_late  <= to_end[16];
  end

  assign first_marker    = first_word[35:34] == WORD_MARKER;
  assign slot_from_start = first_word[23:0] - start_slot;
  assign slot_from_end   = first_word[23:0] - end_slot;

  logic        second_valid, second_marker;
  logic [35:0] second_word;
  logic        marker_before_start, marker_at_start, marker_at_end, marker_past_end;
  logic        second_hit, second_past;

  // slot state that a word entering the second stage will see
  logic        slot_before_start, slot_at_start, slot_at_end, slot_past_end;
  logic        before_next, at_start_next, at_end_next, past_end_next;
  logic        first_before, first_past;

  always_comb
    if (state == LOAD) begin
      before_next   = 1'b0;
      at_start_next = 1'b1;
      at_end_next   = window_one_slot;
      past_end_next = 1'b0;
    end else if (second_valid && second_marker) begin
      before_next   = marker_before_start;
      at_start_next = marker_at_start;
      at_end_next   = marker_at_end;
      past_end_next = marker_past_end;
    end else begin
      before_next   = slot_before_start;
      at_start_next = slot_at_start;
      at_end_next   = slot_at_end;
      past_end_next = slot_past_end;
    end

  // The window test of a hit is made as it enters the second stage, so that
  // the second stage decides from registers alone.
  assign first_before = before_next || (at_start_next && first_early);
  assign first_past   = past_end_next || (at_end_next && first_late);

  always_ff @(posedge clk or posedge rst)
    if (rst) second_valid <= 1'b0;
    else     second_valid <= first_valid;

  always_ff @(posedge clk) begin
    second_word         <= first_word;
    second_marker       <= first_marker;
    marker_before_start <= slot_from_start[23];
    marker_at_start     <= first_word[23:0] == start_slot;
    marker_at_end       <= first_word[23:0] == end_slot;
    marker_past_end     <= !slot_from_end[23] && first_word[23:0] != end_slot;
    second_hit          <= first_valid && !first_marker && !first_before && !first_past;
    second_past         <= first_past;
  end

  assign return_pipe_busy = first_valid || second_valid;

  // word type, the top bit of the hit word and its zero bits carry nothing here
  logic unused_word_bits;
  assign unused_word_bits = ^{second_word[35:34], second_word[31], second_word[27:25]};

  // second stage: the current slot's place against the window, and the hits
  logic [23:0] current_slot;
  logic        hit_keep, hits_full;
  logic        entry_write;
  logic [RECORD_BITS-1:0] entry_ptr;
  logic [63:0] entry;

  assign hit_keep = state == STREAM && second_hit && !stopped;

  // The timeout flag is a register that follows &timer, set one count early.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      timed_out <= 1'b0;
    else if (state == IDLE)
      timed_out <= timed_out && !(accept_valid && accept_ready);
    else if (!timed_out)
      timed_out <= &timer[READ_TIMEOUT_BITS-1:1] && !timer[0];

  // main sequence
  // A stopped stream issues no reads, so its exit needs no look at the grant.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      record_base   <= '0;
      record_commit <= '0;
      stopped       <= 1'b0;
      inflight      <= '0;
      hit_count     <= '0;
      hits_full     <= 1'b0;
      status        <= '0;
      timer         <= '0;
    end else begin
      if (read_grant && !return_valid)      inflight <= inflight + 1'b1;
      else if (!read_grant && return_valid) inflight <= inflight - 1'b1;

      if (state != IDLE && !timed_out) timer <= timer + 1'b1;

      case (state)
        IDLE:
          if (accept_valid && accept_ready) begin
            state <= WINDOW;
            timer <= '0;
          end

        // the record state is cleared here rather than with the accept,
        // which keeps the accept handshake off its enables
        WINDOW: begin
          state     <= FIND_BIN;
          stopped   <= 1'b0;
          hit_count <= '0;
          hits_full <= 1'b0;
          status    <= '0;
        end

        FIND_BIN: state <= PRIME;
        PRIME:    state <= SETTLE;
        SETTLE:   state <= CHECK;

        // wait until the index reaches the window start
        // The entry is not taken in a cycle in which a restart writes the
        // index, because that write may hit the entry being read.
        CHECK:
          if (index_reached) begin
            if (index_too_old) begin
              status[STATUS_TOO_OLD] <= 1'b1;
              state                  <= HEADER;
            end else if (!index_restart) begin
              state <= LOOKUP;
            end
          end else if (timed_out) begin
            status[STATUS_TIMEOUT] <= 1'b1;
            state                  <= HEADER;
          end

        LOOKUP: state <= LOAD;
        LOAD:   state <= STREAM;

        STREAM: begin
          if (!stopped && timed_out) begin
            stopped                <= 1'b1;
            status[STATUS_TIMEOUT] <= 1'b1;
          end
          if (second_valid && (second_marker ? marker_past_end : second_past)) stopped <= 1'b1;
          if (hit_keep) begin
            if (hits_full) begin
              status[STATUS_TRUNCATED] <= 1'b1;
            end else begin
              hit_count <= hit_count + 1'b1;
              hits_full <= hit_count == 8'(RECORD_HITS_MAX - 1);
            end
          end
          if (stopped && inflight == 0 && !return_pipe_busy) state <= HEADER;
        end

        HEADER: begin
          state         <= IDLE;
          record_base   <= record_base + 1'b1 + (RECORD_BITS + 1)'(hit_count);
          record_commit <= record_base + 1'b1 + (RECORD_BITS + 1)'(hit_count);
        end

        default: state <= IDLE;
      endcase
    end

  // window and index arithmetic
  // The clamped limits are registered, so a new setting applies one cycle
  // later. The sum and difference with the accept time are taken in IDLE
  // together with the accept, and WINDOW only wraps them into a slot.
  always_ff @(posedge clk) begin
    lead  <= cfg.window_before >= 16'(SLOT_TICKS) ? 16'(SLOT_TICKS - 1) : cfg.window_before;
    trail <= cfg.window_after  >= 16'(SLOT_TICKS) ? 16'(SLOT_TICKS - 1) : cfg.window_after;

    if (state == IDLE) begin
      event_accept     <= accept;
      start_difference <= {1'b0, accept.tdc_time} - {1'b0, lead};
      end_sum          <= {1'b0, accept.tdc_time} + {1'b0, trail};
    end

    if (state == WINDOW) begin
      if (!start_difference[16]) begin
        start_slot <= event_accept.slot;
        start_time <= start_difference[15:0];
      end else begin
        start_slot <= event_accept.slot - 1'b1;
        start_time <= start_difference[15:0] + 16'(SLOT_TICKS);
      end
      if (end_sum >= SLOT_LENGTH) begin
        end_slot <= event_accept.slot + 1'b1;
        end_time <= 16'(end_sum - SLOT_LENGTH);
      end else begin
        end_slot <= event_accept.slot;
        end_time <= end_sum[15:0];
      end
    end

    // The start bin follows the window start in every cycle, so that no
    // enable joins the bin encoder. The start holds from WINDOW until the
    // next accept, so the bin is the same as one taken in FIND_BIN.
    start_bin <= {start_slot, bin_of_time(start_time)};

    if (state == FIND_BIN) window_one_slot <= start_slot == end_slot;
  end

  // The commit compares are built from kept two-bit pieces, so that
  // synthesis makes each a tree rather than one chain through all the bits.
  localparam int ADDR_PAIRS = (SRAM_ADDR_BITS + 1) / 2;

  (* keep *) logic [ADDR_PAIRS-1:0] next_pair_same, issue_pair_same;
  logic next_at_commit, issue_at_commit;

  for (genvar k = 0; k < ADDR_PAIRS; k++) begin : commit_pair
    localparam int BITS = (2 * k + 2 <= SRAM_ADDR_BITS) ? 2 : 1;
    assign next_pair_same[k]  = issue_next[2 * k +: BITS] == commit_addr[2 * k +: BITS];
    assign issue_pair_same[k] = issue_addr[2 * k +: BITS] == commit_addr[2 * k +: BITS];
  end

  assign next_at_commit  = &next_pair_same;
  assign issue_at_commit = &issue_pair_same;

  // read addresses and the slot being read
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      issue_addr <= index_read_addr;
      issue_next <= index_read_addr + 1'b1;
    end else if (read_grant) begin
      issue_addr <= issue_next;
      issue_next <= issue_next + 1'b1;
    end

    // Both comparisons are made before the grant is known, against a commit
    // address one cycle old, which can only hold reads back.
    if (state == LOAD)    words_ready <= 1'b0;
    else if (read_grant)  words_ready <= !next_at_commit;
    else                  words_ready <= !issue_at_commit;

    if (state == LOAD)                       current_slot <= start_slot;
    else if (second_valid && second_marker) current_slot <= second_word[23:0];

    slot_before_start <= before_next;
    slot_at_start     <= at_start_next;
    slot_at_end       <= at_end_next;
    slot_past_end     <= past_end_next;
  end

  // record buffer
  // Entries are sent only after their record is committed, and a record is
  // started only with room for 256 entries, so no entry is read and written
  // at once.
  assign entry_write = (hit_keep && !hits_full) || state == HEADER;
  assign entry_ptr   = state == HEADER ? record_base[RECORD_BITS-1:0]
                                       : RECORD_BITS'(record_base[RECORD_BITS-1:0] + 1'b1 + hit_count);
  assign entry       = state == HEADER
      ? {event_accept.slot, event_accept.tdc_time, 3'b000, event_accept.trigger_type, status, hit_count}
      : {second_word[33:32], second_word[30:28], 2'b00, second_word[24:16], current_slot,
         second_word[15:0], 8'd0};

  assign too_old_seen   = state == HEADER && status[STATUS_TOO_OLD];
  assign timeout_seen   = state == HEADER && status[STATUS_TIMEOUT];
  assign truncated_seen = state == HEADER && status[STATUS_TRUNCATED];

  // byte stream: the RAM output and one more entry wait while another is sent
  logic        ram_valid, ram_take, fetched_valid, fetch, load, record_waiting;
  logic [63:0] fetched;
  logic        sending, in_record, send_header, send_last_entry;
  logic [63:0] send_entry;
  logic [2:0]  bytes_left;
  logic [7:0]  hits_left;
  logic        last_byte;

  assign last_byte = bytes_left == 3'd1;
  assign load      = fetched_valid && (!sending || (last_byte && readout_ready));
  assign ram_take  = ram_valid && (!fetched_valid || load);
  assign fetch     = record_waiting && (!ram_valid || ram_take);

  // The entry flag compares with the commit pointer of the previous cycle,
  // which keeps the pointer compare off the RAM enable. The commit pointer
  // only moves ahead, so a stale copy can only delay a record by a cycle.
  // Both compares are built from kept two-bit pieces, so that they are
  // finished before fetch picks one of them.
  localparam int POINTER_PAIRS = (RECORD_BITS + 2) / 2;

  (* keep *) logic [POINTER_PAIRS-1:0] next_pair_differs, send_pair_differs;

  for (genvar k = 0; k < POINTER_PAIRS; k++) begin : pointer_pair
    localparam int BITS = (2 * k + 2 <= RECORD_BITS + 1) ? 2 : 1;
    assign next_pair_differs[k] = send_next[2 * k +: BITS] != record_commit[2 * k +: BITS];
    assign send_pair_differs[k] = send_ptr[2 * k +: BITS] != record_commit[2 * k +: BITS];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) record_waiting <= 1'b0;
    else     record_waiting <= fetch ? |next_pair_differs : |send_pair_differs;

  // The read takes the entry on fetch and the output register of the block
  // RAM holds it as fetched on ram_take. A header carries a spare bit for a
  // record without hits, which is tested as it is written rather than
  // behind the block RAM output.
  logic [71:0] entry_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] fetched_wide;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fetched_empty;

  assign entry_wide    = {7'd0, state == HEADER && hit_count == 0, entry};
  assign fetched       = fetched_wide[63:0];
  assign fetched_empty = fetched_wide[64];

  for (genvar h = 0; h < 2; h++) begin : records
    block_ram #(.WIDTH(36)) ram (
      .write_clk(clk), .write_enable(entry_write),
      .write_address({entry_ptr, 5'b00000}), .write_data(entry_wide[36 * h +: 36]),
      .read_clk(clk), .read_enable(fetch), .output_enable(ram_take),
      .read_address({send_ptr[RECORD_BITS-1:0], 5'b00000}), .read_data(fetched_wide[36 * h +: 36]));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      send_ptr        <= '0;
      send_next       <= (RECORD_BITS + 1)'(1);
      ram_valid       <= 1'b0;
      fetched_valid   <= 1'b0;
      sending         <= 1'b0;
      in_record       <= 1'b0;
      send_header     <= 1'b0;
      send_last_entry <= 1'b0;
      bytes_left      <= '0;
      hits_left       <= '0;
    end else begin
      if (fetch) begin
        send_ptr  <= send_next;
        send_next <= send_next + 1'b1;
      end
      if (fetch)         ram_valid <= 1'b1;
      else if (ram_take) ram_valid <= 1'b0;
      if (ram_take)      fetched_valid <= 1'b1;
      else if (load)     fetched_valid <= 1'b0;

      if (load) begin
        sending     <= 1'b1;
        send_header <= !in_record;
        if (!in_record) begin
          bytes_left      <= 3'd0;         // eight bytes
          hits_left       <= fetched[7:0];
          in_record       <= !fetched_empty;
          send_last_entry <= fetched_empty;
        end else begin
          bytes_left      <= 3'd7;
          hits_left       <= hits_left - 1'b1;
          in_record       <= hits_left != 1;
          send_last_entry <= hits_left == 1;
        end
      end else if (sending && readout_ready) begin
        bytes_left <= bytes_left - 1'b1;
        if (last_byte) sending <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (load)                          send_entry <= fetched;
    else if (sending && readout_ready) send_entry <= {send_entry[55:0], 8'd0};

  assign readout_valid = sending;
  assign readout_data  = send_entry[63:56];
  assign readout_first = send_header && bytes_left == 3'd0;
  assign readout_last  = send_last_entry && last_byte;
endmodule
