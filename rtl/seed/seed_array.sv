// Candidate queue, two seed units and the engines' sub-event queues.
// Engines reserve one of six places and stream their records in one at a
// time in grant order, through registers at the ports, because the engines
// are spread over the die. Each unit keeps the hits twice, in full for its
// writer and as pairs of P/8 coordinates in two copies for its search. A unit
// takes the oldest waiting candidate only when some sub-event queue that
// nobody else holds has room for all its sub-events, and keeps that queue
// until the last word is written, so no unit ever waits on an engine.
module seed_array import rich_pkg::*, seed_pkg::*; #(
  parameter int PLACES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  seed_config_t [1:0]   cfg,

  input  logic [7:0]           cand_request,
  input  logic [7:0][6:0]      cand_hits,
  output logic [7:0]           cand_grant,
  output logic [7:0]           cand_deny,
  input  logic [7:0][35:0]     cand_data,
  input  logic [7:0]           cand_valid,
  output logic [7:0]           cand_ready,

  output logic [7:0][35:0]     sub_data,
  output logic [7:0]           sub_valid,
  input  logic [7:0]           sub_ready,

  output ring_result_t         result,
  output logic                 result_valid,
  input  logic                 result_ready,

  output logic [31:0]          overflow_count,
  output logic [31:0]          candidate_count,
  output logic [31:0]          no_ring_count,

  // results that the candidates handed to the writers add to their banks'
  // count, the sub-events less the candidate itself
  output logic [1:0][3:0]      owed_change
);

  // A record leaves its place when its search is handed to the writer, and
  // the writer keeps the hits in a slot of its own until its last word, so
  // there are two slots more than places.
  localparam int SLOTS = PLACES + 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PLACE_BITS = $clog2(PLACES + 1);

  // places are counted, and a physical slot is only picked when the record
  // starts to stream in
  logic [PLACE_BITS-1:0] free_places;
  logic [SLOTS-1:0]      slot_used;
  logic [SLOT_BITS-1:0]  open_slot;

  always_comb begin
    open_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_used[s]) open_slot = SLOT_BITS'(s);
  end

  // reservations, lower engine first
  logic [7:0] answered, pending, grant_now, deny_now;
  logic [7:0] engine_reserved;
  logic [PLACE_BITS-1:0] grant_total;

  logic [7:0] request_seen;

  assign pending = request_seen & ~answered;

  // requests of one cycle are granted in engine order while places last
  logic [3:0] pending_total;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    grant_now = '0;
    deny_now = '0;
    for (int e = 0; e < 8; e++) begin
      if (pending[e]) begin
        if (rank < 4'(free_places)) grant_now[e] = 1'b1;
        else deny_now[e] = 1'b1;
      end
      rank = rank + 4'(pending[e]);
    end
  end

  // the place count takes the number of grants without the ranking
  assign pending_total = 4'($countones(pending));
  assign grant_total = pending_total < 4'(free_places) ? PLACE_BITS'(pending_total) : free_places;

  // record stream, one engine at a time, the writer held one-hot
  logic       writing;
  logic [5:0] hit_index;
  logic [7:0] stream_ready, next_writer, writer_options;
  logic       writer_found, writer_change;
  logic [SLOT_BITS-1:0] stream_slot;

  // Every engine's word is taken into a register of its own, and the stream
  // logic runs from those. The writer's cand_ready therefore drops a cycle
  // after its last word has left, and the engine sends nothing in that cycle.
  // The register of an engine that is not the writer is cleared, so the
  // stream word is a plain OR of the registers.
  logic [7:0][35:0] port_data;
  logic [7:0]       port_valid;

  always_ff @(posedge clk)
    for (int e = 0; e < 8; e++) port_data[e] <= stream_ready[e] ? cand_data[e] : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) port_valid <= '0;
    else port_valid <= cand_valid & stream_ready;

  // Records stream in grant order, and the port waits for the oldest
  // reserved engine even while it has no word, so a granted record waits on
  // cand_ready for at most the records of the other places. Bit i of row j
  // (i < j) is set when engine i was granted before engine j. Grants of one
  // cycle are ordered by engine number. The next writer is picked in the
  // cycle that takes the last word, from the reserved engines less the
  // writer, so a record still takes its words and one cycle.
  logic [7:0][7:0] granted_before;

  assign writer_options = engine_reserved & ~stream_ready;

  always_comb
    for (int e = 0; e < 8; e++) begin
      next_writer[e] = writer_options[e];
      for (int o = 0; o < 8; o++)
        if (o != e && writer_options[o] && (o < e ? granted_before[e][o] : !granted_before[o][e]))
          next_writer[e] = 1'b0;
    end

  assign writer_found = writer_options != '0;
  assign cand_ready = stream_ready;

  logic [35:0] stream_word;
  logic        stream_accept, stream_hit, stream_last, stream_header;

  // A word is only taken from the engine that was the writer when it was
  // registered, and the registers of the others are clear.
  always_comb begin
    stream_word = '0;
    for (int e = 0; e < 8; e++) stream_word = stream_word | port_data[e];
  end

  assign stream_accept = (port_valid & stream_ready) != '0;
  assign stream_header = stream_word[35:34] == TAG_HEADER;
  assign stream_hit = stream_word[35:34] == TAG_HIT || stream_word[35:34] == TAG_LAST;
  assign stream_last = stream_word[35:34] == TAG_LAST;

  // The hit count is counted off the stream, which carries the same count as
  // cand_hits, so cand_hits is not needed.
  logic unused_stream_bits;
  assign unused_stream_bits = ^{stream_word[33:32], cand_hits};

  // Hit pairs in P/8, clamped to nine bits. A coordinate is out of range when
  // the bits above its nine differ from its sign, which takes no compare.
  function automatic logic [8:0] grid_clamp(input logic [12:0] shifted);
    if (shifted[12] && shifted[11:8] != 4'hf) return 9'h100;
    if (!shifted[12] && shifted[11:8] != 4'h0) return 9'h0ff;
    return shifted[8:0];
  endfunction

  // Each hit goes straight into its half of the pair word. The lower half of
  // an odd last word keeps whatever it held, which no lane ever uses.
  logic [17:0] pair_hit;
  logic [1:0]  pair_write;

  assign pair_hit = {grid_clamp(stream_word[31:19]), grid_clamp(stream_word[15:3])};
  assign pair_write = {2{stream_accept && stream_hit}} & {!hit_index[0], hit_index[0]};

  // The hit stores sit with their units, away from the stream logic, so each
  // hit is written a cycle after it is taken, from registers. A unit starts
  // at least three cycles after the last word is taken, so no search misses
  // a hit.
  logic [17:0]          store_pair;
  logic [1:0]           store_pair_write;
  logic [31:0]          store_hit;
  logic                 store_write;
  logic [SLOT_BITS+5:0] store_address;

  always_ff @(posedge clk) begin
    store_pair <= pair_hit;
    store_hit <= stream_word[31:0];
    store_address <= {stream_slot, hit_index};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_pair_write <= '0;
      store_write <= 1'b0;
    end else begin
      store_pair_write <= pair_write;
      store_write <= stream_accept && stream_hit;
    end

  // waiting candidates in arrival order, each holding a place
  logic [PLACES-1:0][SLOT_BITS-1:0] order;
  logic [PLACE_BITS-1:0] order_count;
  logic       order_push, order_pop;

  assign order_push = stream_accept && stream_last;
  assign writer_change = !writing || order_push;

  // units
  logic [1:0]       core_idle, core_start, core_done, core_taken, handed_over;
  logic [1:0][SLOT_BITS-1:0] core_slot;
  logic [1:0][2:0]  core_queue;
  logic [1:0][15:0] core_event;
  logic [1:0]       core_bank;
  logic [1:0][1:0][4:0]  core_pair_address;
  logic [1:0][1:0][35:0] core_pair_data;
  logic [1:0][1:0]  core_rings;
  logic [1:0][2:0][15:0] core_x, core_y;
  logic [1:0][2:0][18:0] core_radius2;
  logic [1:0][2:0][6:0]  core_hits;
  logic [1:0][2:0]       core_kept;
  logic [1:0][3:0]  label_group;
  logic [1:0][11:0] label_word;

  logic [1:0]       emit_idle, emit_write, emit_ready, emit_read, emit_result, emit_taken, emit_release;
  logic [1:0][31:0] emit_data;
  logic [1:0][SLOT_BITS+5:0] emit_address;
  logic [1:0][SLOT_BITS-1:0] emit_release_slot;
  logic [1:0][2:0]  emit_queue, emit_release_queue;
  logic [1:0][35:0] emit_word;
  ring_result_t     emit_outcome [2];

  // sub-event queues and credits
  logic [7:0][9:0] queue_free;
  logic [7:0]      queue_held;
  logic [2:0]      queue_pointer;

  logic [6:0] head_hits;
  logic [15:0] head_event;
  logic       head_bank;
  logic [SLOT_BITS-1:0] head_slot;
  logic [2:0] credit_queue;
  logic       credit_found;
  logic [7:0] credit_need;

  // Three sub-events can each carry every hit that no ring holds. With at most
  // 64 hits the need is below 256.
  assign head_slot = order[0];
  assign credit_need = {head_hits, 1'b0} + 8'(head_hits) + 8'd9;

  // The credit takes two registered steps, the room of every queue and then
  // the queue after the pointer, to keep the queue levels off the start path.
  // Both steps are dropped in a cycle with a take, because only a take changes
  // the head, the pointer or the held queues. A queue level can only rise
  // meanwhile, since nobody writes a queue that nobody holds.
  logic [7:0]  queue_room;
  logic        room_valid;
  // first queue with room at or after the pointer, else the first one
  logic [7:0] room_after;

  always_comb begin
    for (int k = 0; k < 8; k++) room_after[k] = queue_room[k] && 3'(k) >= queue_pointer;
    credit_queue = '0;
    for (int k = 7; k >= 0; k--)
      if (queue_room[k]) credit_queue = 3'(k);
    for (int k = 7; k >= 0; k--)
      if (room_after[k]) credit_queue = 3'(k);
    credit_found = room_valid && queue_room != '0;
  end

  logic       credit_ready;
  logic [2:0] credit_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_room <= '0;
      room_valid <= 1'b0;
      credit_ready <= 1'b0;
      credit_held <= '0;
    end else begin
      // the need is below 256, so only the low bits of a level are compared
      for (int q = 0; q < 8; q++) begin
        logic [9:0] level;
        level = queue_free[q];
        queue_room[q] <= !queue_held[q] && (level[9:8] != '0 || level[7:0] >= credit_need);
      end
      room_valid <= order_count != '0 && !order_pop;
      credit_ready <= credit_found && !order_pop;
      credit_held <= credit_queue;
    end

  logic take_ready, take_unit;
  assign take_ready = credit_ready && core_idle != 2'b00;
  assign take_unit = !core_idle[0];
  assign order_pop = take_ready;

  always_comb begin
    core_start = '0;
    if (take_ready) core_start[take_unit] = 1'b1;
  end

  // The search units reset synchronously from their own copy, which leaves
  // reset one cycle after the array, so that the clears of their counters can
  // use the flip-flops' reset input.
  logic unit_rst;
  always_ff @(posedge clk or posedge rst)
    if (rst) unit_rst <= 1'b1;
    else unit_rst <= 1'b0;

  // 65536 div v for the mean circles of both units, one block RAM port each
  (* rom_style = "block" *) logic [16:0] reciprocal_rom [32];
  logic [1:0][4:0]  core_votes;
  logic [1:0][16:0] core_reciprocal, rom_data;

  initial
    for (int v = 0; v < 32; v++) reciprocal_rom[v] = v == 0 ? '0 : 17'(65536 / v);

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) rom_data[u] <= reciprocal_rom[core_votes[u]];
    core_reciprocal <= rom_data;
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    for (genvar k = 0; k < 2; k++) begin : g_pairs
      seed_ram #(.WIDTH(36), .ADDRESS_BITS(SLOT_BITS + 5)) pairs (
        .clk, .write_enable(store_pair_write),
        .write_address(store_address[SLOT_BITS+5:1]), .write_data({store_pair, store_pair}),
        .read_enable(1'b1), .read_address({core_slot[u], core_pair_address[u][k]}), .read_data(core_pair_data[u][k]));
    end

    seed_ram #(.ADDRESS_BITS(SLOT_BITS + 6)) full (
      .clk, .write_enable({2{store_write}}),
      .write_address(store_address), .write_data(store_hit),
      .read_enable(emit_read[u]), .read_address(emit_address[u]), .read_data(emit_data[u]));

    seed_core core (
      .clk, .rst(unit_rst), .cfg, .bank(head_bank),
      .start(core_start[u]), .hit_count(head_hits), .idle(core_idle[u]),
      .pair_address(core_pair_address[u]), .pair_data(core_pair_data[u]),
      .done(core_done[u]), .taken(core_taken[u]),
      .ring_count(core_rings[u]), .seed_x(core_x[u]), .seed_y(core_y[u]),
      .seed_radius2(core_radius2[u]), .ring_hits(core_hits[u]), .ring_kept(core_kept[u]),
      .vote_count(core_votes[u]), .reciprocal(core_reciprocal[u]),
      .label_group(label_group[u]), .label_word(label_word[u]));

    assign core_taken[u] = core_done[u] && emit_idle[u];

    seed_emit #(.SLOT_BITS(SLOT_BITS)) emit (
      .clk, .rst(unit_rst),
      .load(core_taken[u]), .idle(emit_idle[u]),
      .event_number(core_event[u]), .bank(core_bank[u]), .slot(core_slot[u]), .queue(core_queue[u]),
      .ring_count(core_rings[u]), .seed_x(core_x[u]), .seed_y(core_y[u]),
      .seed_radius2(core_radius2[u]), .ring_hits(core_hits[u]), .ring_kept(core_kept[u]),
      .label_group(label_group[u]), .label_word(label_word[u]),
      .read_enable(emit_read[u]), .read_address(emit_address[u]), .read_data(emit_data[u]),
      .write_enable(emit_write[u]), .write_ready(emit_ready[u]), .write_queue(emit_queue[u]), .write_data(emit_word[u]),
      .result_request(emit_result[u]), .result(emit_outcome[u]), .result_taken(emit_taken[u]),
      .release_pulse(emit_release[u]), .release_slot(emit_release_slot[u]),
      .release_queue(emit_release_queue[u]));

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        core_slot[u] <= '0;
        core_queue[u] <= '0;
        core_event[u] <= '0;
        core_bank[u] <= 1'b0;
      end else if (core_start[u]) begin
        core_slot[u] <= head_slot;
        core_queue[u] <= credit_held;
        core_event[u] <= head_event;
        core_bank[u] <= head_bank;
      end
  end

  // One write bus serves every queue. The writers take turns when both have a
  // word, which only delays the sub-events and never the search.
  logic        bus_turn, bus_write;
  logic [2:0]  bus_queue;
  logic [35:0] bus_data;
  logic [7:0]  queue_write;
  logic [35:0] queue_data;

  assign emit_ready[0] = emit_write[0] && (!emit_write[1] || !bus_turn);
  assign emit_ready[1] = emit_write[1] && (!emit_write[0] || bus_turn);
  assign bus_write = emit_write != '0;
  assign bus_queue = emit_ready[1] ? emit_queue[1] : emit_queue[0];
  assign bus_data = emit_ready[1] ? emit_word[1] : emit_word[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) bus_turn <= 1'b0;
    else if (emit_write == 2'b11) bus_turn <= !bus_turn;

  // The bus is registered in front of the queues, because the writers' words
  // come straight from block RAM outputs. A queue's release takes effect only
  // after its last word is counted in its level, so no credit misses a word.
  always_ff @(posedge clk or posedge rst)
    if (rst) queue_write <= '0;
    else for (int q = 0; q < 8; q++) queue_write[q] <= bus_write && bus_queue == 3'(q);

  always_ff @(posedge clk) queue_data <= bus_data;

  for (genvar q = 0; q < 8; q++) begin : g_queue
    seed_queue queue (
      .clk, .rst, .write_enable(queue_write[q]), .write_data(queue_data), .free(queue_free[q]),
      .read_data(sub_data[q]), .read_valid(sub_valid[q]), .read_ready(sub_ready[q]));
  end

  // no-ring results, unit 0 first
  always_comb begin
    emit_taken = '0;
    if (!result_valid || result_ready) begin
      if (emit_result[0]) emit_taken[0] = 1'b1;
      else if (emit_result[1]) emit_taken[1] = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result <= '0;
      result_valid <= 1'b0;
    end else if (emit_taken != '0) begin
      result <= emit_taken[0] ? emit_outcome[0] : emit_outcome[1];
      result_valid <= 1'b1;
    end else if (result_ready)
      result_valid <= 1'b0;

  // bookkeeping, with the settings bank from bit 22 of the header
  logic [16:0] event_memory [SLOTS];
  logic [6:0]  hits_memory [SLOTS];

  always_ff @(posedge clk) begin
    if (stream_accept && stream_header) event_memory[stream_slot] <= {stream_word[22], stream_word[15:0]};
    if (stream_accept && stream_last) hits_memory[stream_slot] <= 7'(increment(10'(hit_index), 1'b1));
  end

  assign {head_bank, head_event} = event_memory[head_slot];
  assign head_hits = hits_memory[head_slot];

  // A candidate handed over with k sub-events owes k results instead of its
  // own, and one without a ring owes none, since its no-ring result needs no
  // settings. The change is in two's complement.
  logic [1:0][3:0] owed_next;

  always_comb
    for (int b = 0; b < 2; b++) begin
      owed_next[b] = '0;
      for (int u = 0; u < 2; u++)
        if (core_taken[u] && core_bank[u] == 1'(b)) owed_next[b] = owed_next[b] + 4'(core_rings[u]) - 4'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) owed_change <= '0;
    else     owed_change <= owed_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_places <= PLACE_BITS'(PLACES);
      slot_used <= '0;
      request_seen <= '0;
      answered <= '0;
      cand_grant <= '0;
      cand_deny <= '0;
      engine_reserved <= '0;
      granted_before <= '0;
      handed_over <= '0;
      writing <= 1'b0;
      stream_ready <= '0;
      stream_slot <= '0;
      hit_index <= '0;
      order <= '0;
      order_count <= '0;
      queue_held <= '0;
      queue_pointer <= '0;
      overflow_count <= '0;
      candidate_count <= '0;
      no_ring_count <= '0;
    end else begin
      // every pending request is granted or denied in its first cycle
      request_seen <= cand_request;
      answered <= request_seen;
      cand_grant <= grant_now;
      cand_deny <= deny_now;
      engine_reserved <= engine_reserved | grant_now;
      free_places <= free_places - grant_total + PLACE_BITS'(handed_over[0]) + PLACE_BITS'(handed_over[1]);
      handed_over <= core_taken;

      for (int j = 1; j < 8; j++)
        for (int i = 0; i < j; i++)
          if (grant_now[j]) granted_before[j][i] <= 1'b1;
          else if (grant_now[i]) granted_before[j][i] <= 1'b0;

      if (writer_change) begin
        writing <= writer_found;
        stream_ready <= next_writer;
        stream_slot <= open_slot;
        if (writer_found) slot_used[open_slot] <= 1'b1;
        hit_index <= '0;
      end else if (stream_accept && stream_hit)
        hit_index <= 6'(increment(10'(hit_index), 1'b1));
      if (stream_accept && stream_last)
        engine_reserved <= (engine_reserved | grant_now) & ~stream_ready;

      if (order_pop) begin
        for (int s = 0; s < PLACES - 1; s++) order[s] <= order[s+1];
        queue_held[credit_held] <= 1'b1;
        queue_pointer <= credit_held + 3'd1;
      end
      if (order_push) order[order_pop ? order_count - 1'b1 : order_count] <= stream_slot;
      order_count <= order_count + PLACE_BITS'(order_push) - PLACE_BITS'(order_pop);

      for (int u = 0; u < 2; u++)
        if (emit_release[u]) begin
          slot_used[emit_release_slot[u]] <= 1'b0;
          queue_held[emit_release_queue[u]] <= 1'b0;
        end

      // counted from the registered answers, a cycle after the engines see them
      overflow_count <= overflow_count + 32'($countones(cand_deny));
      candidate_count <= candidate_count + 32'($countones(cand_grant));
      if (emit_taken != '0) no_ring_count <= no_ring_count + 32'd1;
    end

`ifndef SYNTHESIS
  // The engine sends nothing after its last word, although cand_ready stays
  // high for one more cycle. A word taken then would land in the next record,
  // so it stops the simulation, and so do a record that does not start with
  // its header, a second grant to an engine whose record is unwritten and a
  // search that starts before its record is stored.
  logic reset_seen, header_next;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reset_seen <= 1'b1;
      header_next <= 1'b1;
    end else if (reset_seen) begin
      for (int e = 0; e < 8; e++)
        if (port_valid[e] && !stream_ready[e]) $error("seed_array: word of engine %0d outside its record", e);
      if (stream_accept && (header_next ? !stream_header : !stream_hit))
        $error("seed_array: record word %09h out of place", stream_word);
      if ((grant_now & engine_reserved) != '0) $error("seed_array: grant to an engine with a record unwritten");
      if (take_ready && store_write && store_address[SLOT_BITS+5:6] == head_slot)
        $error("seed_array: search of slot %0d started before its last hit is stored", head_slot);
      if (writer_change) header_next <= 1'b1;
      else if (stream_accept) header_next <= 1'b0;
    end
`endif

endmodule
