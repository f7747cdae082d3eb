// Event counters of sys_clk in LUT RAM, and the sys_clk counter snapshot
//
// Each counter owes the events seen since its last visit, and a round robin
// visits one counter per cycle and adds what it owes to its word in LUT RAM. A
// snapshot copies the external words into registers and starts a pass of one
// round, in which every visit also writes its new word into the frozen copy.
// Events that reach a counter during the pass before its visit are owed apart,
// so the copy holds exactly the events before the snapshot cycle.
module sys_counters #(
  parameter int EXTERNAL = 12,
  parameter int EVENTS   = 14,
  localparam int SLOT_BITS = $clog2(EVENTS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [EVENTS-1:0]         events,
  input  logic [EXTERNAL-1:0][31:0] words,

  input  logic                      request,
  output logic                      busy,
  input  logic                      read_enable,
  input  logic [4:0]                read_index,
  output logic [31:0]               read_data
);
  // The event words follow the external ones, and word w sits at w mod 16 of
  // the frozen copy, which is unique for up to 16 event words.
  if (EXTERNAL + EVENTS > 28 || EVENTS > 16) begin : word_count
    $error("sys_counters: too many words for the frozen copy");
  end

  logic [31:0] live [16];
  logic [31:0] frozen [16];

  // round robin, cleared once after reset
  // The visit vector is a one-hot copy of slot, so that the per-counter steps
  // below take one register instead of a compare of slot.
  logic [SLOT_BITS-1:0] slot, slot_q;
  logic [EVENTS-1:0]    visit;
  logic                 clearing, clear_write, write_frozen;

  // Three bits per counter are enough, because a counter sees at most one
  // event every four cycles (checked in simulation below) and is visited
  // every EVENTS cycles.
  logic [EVENTS-1:0][2:0] owed, early;
  logic [EVENTS-1:0]      in_pass;
  logic [2:0]             take;
  logic [31:0]            live_word, sum;
  logic                   start, waiting, pass_visit;

  assign start      = (request || waiting) && !clearing && !busy;
  assign pass_visit = start || (in_pass & visit) != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot         <= '0;
      visit        <= EVENTS'(1);
      clearing     <= 1'b1;
      clear_write  <= 1'b1;
      waiting      <= 1'b0;
      busy         <= 1'b0;
      owed         <= '0;
      early        <= '0;
      in_pass      <= '0;
      take         <= '0;
      write_frozen <= 1'b0;
    end else begin
      slot  <= visit[EVENTS-1] ? '0 : slot + 1'b1;
      visit <= {visit[EVENTS-2:0], visit[EVENTS-1]};
      if (visit[EVENTS-1]) clearing <= 1'b0;
      clear_write <= clearing;

      waiting <= (waiting || request) && !start;
      busy    <= start || (in_pass & ~visit) != '0 || (busy && !write_frozen && in_pass != '0);

      take         <= clearing ? 3'd0 : owed[slot];
      write_frozen <= pass_visit && !clearing;

      // events of the snapshot cycle and after it, up to the visit, are owed apart
      for (int k = 0; k < EVENTS; k++)
        if (!clearing && visit[k]) begin
          owed[k]    <= early[k] + 3'(events[k]);
          early[k]   <= '0;
          in_pass[k] <= 1'b0;
        end else if (start || in_pass[k]) begin
          early[k]   <= early[k] + 3'(events[k]);
          in_pass[k] <= 1'b1;
        end else
          owed[k] <= owed[k] + 3'(events[k]);
    end

  // read, add and write back, one slot per cycle
  // A slot is written a cycle after its visit, so the writes stay cleared
  // one cycle longer than the visits, up to the last slot.
  always_ff @(posedge clk) begin
    live_word <= live[slot];
    slot_q    <= slot;
  end

  assign sum = clear_write ? '0 : live_word + 32'(take);

  always_ff @(posedge clk) begin
    live[slot_q] <= sum;
    if (write_frozen || clear_write) frozen[4'(slot_q + SLOT_BITS'(EXTERNAL))] <= sum;
  end

  // external words, copied in the snapshot cycle
  logic [EXTERNAL-1:0][31:0] held;

  always_ff @(posedge clk)
    if (start) held <= words;

  // The frozen copy is still whenever the register bus reads it. A one-hot
  // AND-OR picks the external word, and a reader that is not enabled gets zero.
  logic [EXTERNAL-1:0] select;
  logic                select_event;
  logic [3:0]          event_address;
  logic [31:0]         picked;

  always_ff @(posedge clk) begin
    for (int k = 0; k < EXTERNAL; k++) select[k] <= read_enable && read_index == 5'(k);
    select_event  <= read_enable && read_index >= 5'(EXTERNAL);
    event_address <= read_index[3:0];
  end

  always_comb begin
    picked = select_event ? frozen[event_address] : '0;
    for (int k = 0; k < EXTERNAL; k++) picked |= held[k] & {32{select[k]}};
  end

  always_ff @(posedge clk) read_data <= picked;

`ifndef SYNTHESIS
  // The three-bit owed counts hold only while every counter sees at most one
  // event in four cycles. The check starts at the first reset, because random
  // power-up contents can raise events before it.
  logic                   reset_seen;
  logic [EVENTS-1:0][1:0] since_event;

  initial reset_seen = 1'b0;

  always @(posedge clk or posedge rst)
    if (rst) begin
      reset_seen  <= 1'b1;
      since_event <= '1;
    end else
      for (int k = 0; k < EVENTS; k++) begin
        if (reset_seen && events[k] && since_event[k] != 2'd3)
          $error("sys_counters: events of counter %0d only %0d cycles apart, at least 4 needed",
                 k, since_event[k] + 2'd1);
        since_event[k] <= events[k] ? 2'd0 : since_event[k] == 2'd3 ? 2'd3 : since_event[k] + 2'd1;
      end
`endif
endmodule
