// Reorder buffer with deadline
//
// Every event has an entry indexed by event number bits 8:0, written with its
// metadata and filled by its ring results through a read-modify-write
// pipeline. A provisional result only sets the entry's fallback ring. The head
// entry is read through the same port and released as a primitive when
// complete. When its age reaches the limit first, it leaves as a one-ring
// primitive from its fallback ring, or is skipped as missing if it has none.
// The pipeline never starts an access to an entry that one of its stages
// still holds, so the single read and write port stay consistent without a
// bypass.
module reorder_buffer
  import rich_pkg::*;
  import builder_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  builder_config_t   cfg,
  input  logic [23:0]       timebase,

  input  event_meta_t       meta,
  input  logic              meta_valid,
  output logic              meta_ready,

  input  ring_result_t      result,
  input  logic              result_valid,
  output logic              result_ready,

  output primitive_t        primitive_data,
  output logic              primitive_valid,
  input  logic              primitive_full,

  output logic              finished,
  output builder_counters_t counters
);
  typedef logic [ENTRY_BITS-1:0] index_t;

  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else     running <= 1'b1;

  // settings and time
  // The timebase less the limit is kept beside the timebase itself, so that
  // the deadline test needs no second subtraction behind the age.
  logic [23:0] limit, now, now_less_limit;

  always_ff @(posedge clk) begin
    limit          <= (cfg.budget > cfg.packing_delay) ? 24'(cfg.budget - cfg.packing_delay) : 24'd0;
    now            <= timebase;
    now_less_limit <= timebase - limit;
  end

  // head and tail
  // The number of events held is kept as its own register, because the
  // metadata ready cannot wait for a subtraction of the two pointers.
  logic [15:0]         head, tail;
  logic [ENTRY_BITS:0] occupancy;
  logic                synced, flushing;

  // entry memory, one read and one write port
  (* no_rw_check *) entry_t entries [ENTRIES];

  logic   ram_write;
  index_t ram_write_index, ram_read_index;
  entry_t ram_write_data, ram_q;

  always_ff @(posedge clk) begin
    if (ram_write) entries[ram_write_index] <= ram_write_data;
    ram_q <= entries[ram_read_index];
  end

  // pipeline stages
  logic         stage1_valid, stage1_poll, stage1_in_range;
  logic         stage2_valid, stage2_poll, stage2_in_range;
  index_t       stage1_index, stage2_index;
  /* verilator lint_off UNUSEDSIGNAL */
  ring_result_t stage1_result, stage2_result;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t       stage2_entry;

  function automatic logic busy(input index_t index, input logic valid1, input index_t index1,
                                input logic valid2, input index_t index2);
    return (valid1 && index1 == index) || (valid2 && index2 == index);
  endfunction

  // issue
  index_t      head_index, result_index;
  logic        issue_result, issue_poll;
  logic [15:0] result_offset;

  assign head_index    = head[ENTRY_BITS-1:0];
  assign result_index  = result.event_number[ENTRY_BITS-1:0];
  assign result_offset = result.event_number - head;

  assign issue_result = running && result_valid && !flushing &&
                        !busy(result_index, stage1_valid, stage1_index, stage2_valid, stage2_index);
  assign issue_poll   = running && !issue_result && occupancy != '0 &&
                        !busy(head_index, stage1_valid, stage1_index, stage2_valid, stage2_index);
  assign result_ready   = issue_result;
  assign ram_read_index = issue_result ? result_index : head_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_result || issue_poll;
      stage2_valid <= stage1_valid;
    end

  always_ff @(posedge clk) begin
    stage1_poll     <= !issue_result;
    stage1_index    <= ram_read_index;
    stage1_result   <= result;
    stage1_in_range <= result_offset < 16'(occupancy);
    stage2_poll     <= stage1_poll;
    stage2_index    <= stage1_index;
    stage2_result   <= stage1_result;
    stage2_in_range <= stage1_in_range;
    stage2_entry    <= ram_q;
  end

  // result merge
  entry_state_t state;
  entry_t       merged;
  logic         complete, result_fits, result_write, provisional_fits;

  assign state = stage2_entry.state;

  logic [2:0] ring_mask;

  always_comb begin
    case (state.ring_count)
      2'd1:    ring_mask = 3'b001;
      2'd2:    ring_mask = 3'b011;
      2'd3:    ring_mask = 3'b111;
      default: ring_mask = 3'b000;
    endcase
    complete = state.no_ring || (state.received != 3'b000 && state.received == ring_mask);
  end

  logic [2:0]  ring_bit;
  logic [47:0] ring_value;

  always_comb begin
    ring_bit   = 3'b001 << stage2_result.ring_index;
    ring_value = {stage2_result.center_x, stage2_result.center_y, stage2_result.radius};

    if (stage2_result.ring_count == 2'd0)
      result_fits = state.received == 3'b000 && !state.no_ring;
    else
      result_fits = !state.no_ring &&
                    (state.received == 3'b000 || state.ring_count == stage2_result.ring_count) &&
                    stage2_result.ring_index < stage2_result.ring_count &&
                    (state.received & ring_bit) == 3'b000;
    result_fits = result_fits && stage2_in_range;

    // A provisional result is kept only by an open event without a fallback
    // ring, and it is never counted as dropped.
    provisional_fits = stage2_in_range && !complete && !state.has_fallback;

    merged = stage2_entry;
    if (stage2_result.provisional) begin
      merged.state.has_fallback = 1'b1;
      merged.fallback           = ring_value;
    end else if (stage2_result.ring_count == 2'd0) begin
      merged.state.ring_count    = 2'd0;
      merged.state.seed_overflow = state.seed_overflow | stage2_result.seed_overflow;
      merged.state.no_ring       = 1'b1;
    end else begin
      merged.state.ring_count    = stage2_result.ring_count;
      merged.state.seed_overflow = state.seed_overflow | stage2_result.seed_overflow;
      merged.state.received      = state.received | ring_bit;
      case (stage2_result.ring_index)
        2'd0:    merged.rings[0] = ring_value;
        2'd1:    merged.rings[1] = ring_value;
        default: merged.rings[2] = ring_value;
      endcase
    end
  end

  assign result_write = stage2_valid && !stage2_poll &&
                        (stage2_result.provisional ? provisional_fits : result_fits);

  // head decision
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] age, age_past_limit;   // only the signs are used
  /* verilator lint_on UNUSEDSIGNAL */
  logic        expired, release_head, skip_head, poll_done, fallback_release, normal_release, results_lost;

  always_comb begin
    // A stamp newer than the local timebase copy reads as a young event. An
    // age of at most 2^23 - 1 is at least the limit (below 2^16) exactly when
    // the age less the limit has bit 23 clear.
    age            = now - stage2_entry.stamp;
    age_past_limit = now_less_limit - stage2_entry.stamp;
    expired        = flushing || (!age[23] && !age_past_limit[23]);
  end

  logic [1:0] held_results;

  assign held_results = 2'(state.received[0]) + 2'(state.received[1]) + 2'(state.received[2]) +
                        2'(state.no_ring);
  assign poll_done        = stage2_valid && stage2_poll;
  assign normal_release   = poll_done && complete && !primitive_full;
  assign fallback_release = poll_done && !complete && state.has_fallback && expired && !primitive_full;
  assign release_head     = normal_release || fallback_release;
  assign skip_head        = poll_done && !release_head && expired;

  // The same decisions in the forms that the pointers and the dropped count
  // need. An expired head always leaves, and only the fallback flag tells how,
  // so these never wait for it.
  assign finished     = poll_done && (expired || (complete && !primitive_full));
  assign results_lost = poll_done && expired && !(complete && !primitive_full);

  // An open head can only leave from its fallback ring, so the fields are
  // chosen by the completeness of the entry and never wait for the deadline.
  always_comb begin
    primitive_data.slot      = stage2_entry.slot;
    primitive_data.tdc_time  = stage2_entry.tdc_time;
    primitive_data.truncated = stage2_entry.truncated;
    primitive_data.damage    = stage2_entry.damage;
    primitive_data.stamp     = stage2_entry.stamp;
    if (complete) begin
      primitive_data.ring_count   = state.no_ring ? 2'd0 : state.ring_count;
      primitive_data.seed_skipped = state.seed_overflow;
      primitive_data.rings        = stage2_entry.rings;
    end else begin
      primitive_data.ring_count   = 2'd1;
      primitive_data.seed_skipped = 1'b1;
      primitive_data.rings        = {96'd0, stage2_entry.fallback};
    end
  end

  assign primitive_valid = release_head;

  // metadata
  logic   meta_number_ok, meta_room, meta_take, overflow_seen;
  entry_t fresh;

  assign meta_number_ok = !synced || meta.event_number == tail;
  assign meta_room      = !occupancy[ENTRY_BITS];
  assign meta_ready     = running && !flushing && meta_number_ok && meta_room &&
                          !(stage2_valid && !stage2_poll);
  assign meta_take      = meta_valid && meta_ready;

  always_comb begin
    fresh           = '0;
    fresh.slot      = meta.slot;
    fresh.tdc_time  = meta.tdc_time;
    fresh.stamp     = meta.stamp;
    fresh.damage    = meta.damage;
    fresh.truncated = meta.truncated;
  end

  assign ram_write       = result_write || meta_take;
  assign ram_write_index = result_write ? stage2_index : meta.event_number[ENTRY_BITS-1:0];
  assign ram_write_data  = result_write ? merged : fresh;

  // pointers, resynchronization and counters
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head          <= '0;
      tail          <= '0;
      occupancy     <= '0;
      synced        <= 1'b0;
      flushing      <= 1'b0;
      overflow_seen <= 1'b0;
      counters      <= '0;
    end else begin
      if (finished) head <= head + 1'b1;
      // both steps are worked out ahead, and the late head decision only picks
      if (meta_take && !finished)      occupancy <= occupancy + 1'b1;
      else if (!meta_take && finished) occupancy <= occupancy - 1'b1;

      if (meta_take) begin
        tail <= meta.event_number + 1'b1;
        if (!synced) begin
          head   <= meta.event_number;
          synced <= 1'b1;
        end
      end

      // A number out of sequence means the grouper was reset. Everything
      // still held is released or counted missing before the new sequence.
      if (running && synced && !flushing && meta_valid && !meta_number_ok)
        flushing <= 1'b1;
      if (flushing && occupancy == '0 && !stage1_valid && !stage2_valid) begin
        flushing <= 1'b0;
        synced   <= 1'b0;
      end

      if (meta_take)
        overflow_seen <= 1'b0;
      else if (running && synced && !flushing && meta_valid && meta_number_ok && !meta_room &&
               !overflow_seen) begin
        overflow_seen      <= 1'b1;
        counters.overflows <= counters.overflows + 1'b1;
      end

      if (release_head)     counters.primitives    <= counters.primitives + 1'b1;
      if (skip_head)        counters.missing       <= counters.missing + 1'b1;
      if (fallback_release) counters.seed_deadline <= counters.seed_deadline + 1'b1;
      // the results already held by a skipped or fallback event are dropped as well
      if (stage2_valid && !stage2_poll && !stage2_result.provisional && !result_fits)
        counters.dropped_results <= counters.dropped_results + 1'b1;
      else if (results_lost)
        counters.dropped_results <= counters.dropped_results + 32'(held_results);
    end
endmodule
