// Clock-loss detector, status and counters of one hit link, in group_clk
module link_status import link_pkg::*; (
  input  logic                       group_clk,
  input  logic                       group_rst,
  input  logic [15:0]                clock_loss_limit,
  input  logic                       clock_toggle,
  input  logic                       joined,
  input  logic                       sob_toggle,
  input  logic [23:0]                sob_hold,
  input  logic [NUM_EVENTS-1:0][5:0] event_code,
  output logic                       clock_lost,
  output logic                       link_up,
  output logic                       sob_valid,
  output logic [23:0]                sob_slot,
  output link_counters_t             counters
);
  logic                       toggle_seen, toggle_last, joined_seen, sob_seen, sob_last;
  logic [NUM_EVENTS-1:0][5:0] code_seen;

  sync_bit clock_sync  (.clk(group_clk), .rst(group_rst), .d(clock_toggle), .q(toggle_seen));
  sync_bit joined_sync (.clk(group_clk), .rst(group_rst), .d(joined),      .q(joined_seen));
  sync_bit sob_sync    (.clk(group_clk), .rst(group_rst), .d(sob_toggle),   .q(sob_seen));
  sync_bit #(.WIDTH(6 * NUM_EVENTS)) event_sync (
    .clk(group_clk), .rst(group_rst), .d(event_code), .q(code_seen));

  // clock loss: link_clk toggles a flop, so a quiet input means no clock
  logic [15:0] quiet;
  logic        lost_last;

  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) begin
      toggle_last <= 1'b0;
      quiet       <= '0;
      clock_lost  <= 1'b0;
      lost_last   <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) quiet <= '0;
      else if (quiet != '1)           quiet <= quiet + 1'b1;
      clock_lost <= quiet >= clock_loss_limit;
      lost_last  <= clock_lost;
    end

  // joined rises before the parser can take a SOB, so link_up is high
  // before the first sob_valid after a link reset
  assign link_up = joined_seen && !clock_lost;

  // The slot register in link_clk holds still for SOB_SPACING link_clk
  // cycles after its toggle, so it is stable by the time the toggle is seen.
  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) begin
      sob_last  <= 1'b0;
      sob_valid <= 1'b0;
      sob_slot  <= '0;
    end else begin
      sob_last  <= sob_seen;
      sob_valid <= sob_seen != sob_last;
      if (sob_seen != sob_last) sob_slot <= sob_hold;
    end

  // Event counts arrive as twelve-state Johnson counters. The totals
  // circulate in a ring past a single adder, so each one is brought up to
  // date and copied to its output once every NUM_EVENTS cycles. A link_clk
  // counter gains at most eight in that time, short of its wrap at 12.
  logic [NUM_EVENTS-1:1][3:0]  last_ring;
  logic [NUM_EVENTS-1:0][31:0] ring, total;
  logic [NUM_EVENTS-1:0]       at;
  logic [3:0]                  now_next, now_head, step_head;
  logic [4:0]                  step_next;
  logic [5:0]                  code_pick;
  logic [31:0]                 updated;
  logic                        down_pending, down_now;

  // Value of a Johnson count. The first six states fill with ones from bit
  // 0 and the last six with zeros, so the value is a thermometer length.
  function automatic logic [3:0] johnson_value(input logic [5:0] code);
    logic [4:0] fill;
    logic [2:0] length;
    fill   = code[5] ? ~code[4:0] : code[4:0];
    length = {fill[3], fill[1] & !fill[3], fill[0] & !fill[1] | fill[2] & !fill[3] | fill[4]};
    return code[5] ? 4'(length) + 4'd6 : 4'(length);
  endfunction

  // The ring position is one-hot. The count for the next total is picked
  // two positions ahead and decoded one cycle ahead, so the multiplexer and
  // the subtraction sit in different cycles. This adds a cycle to the
  // crossing but leaves each count read every NUM_EVENTS cycles.
  logic [NUM_EVENTS-1:0] pick_at;
  logic [5:0]            code_next;

  assign pick_at = {at[NUM_EVENTS-3:0], at[NUM_EVENTS-1:NUM_EVENTS-2]};

  always_comb begin
    code_next = '0;
    for (int e = 0; e < NUM_EVENTS; e++)
      code_next |= pick_at[e] ? code_seen[e] : 6'b0;
  end

  assign now_next = johnson_value(code_pick);

  assign step_next = 5'(now_next) - 5'(last_ring[1]);
  assign down_now = at[EV_LINK_DOWN] && down_pending;
  assign updated  = ring[0] + 32'(5'(step_head) + 5'(down_now));

  always_ff @(posedge group_clk or posedge group_rst)
    if (group_rst) begin
      last_ring    <= '0;
      ring         <= '0;
      total        <= '0;
      at           <= NUM_EVENTS'(1);
      code_pick    <= '0;
      now_head     <= '0;
      step_head    <= '0;
      down_pending <= 1'b0;
    end else begin
      ring      <= {updated, ring[NUM_EVENTS-1:1]};
      last_ring <= {now_head, last_ring[NUM_EVENTS-1:2]};
      at        <= {at[NUM_EVENTS-2:0], at[NUM_EVENTS-1]};
      code_pick <= code_next;
      now_head  <= now_next;
      step_head <= step_next[4] ? 4'(step_next + 5'd12) : step_next[3:0];
      for (int e = 0; e < NUM_EVENTS; e++)
        if (at[e]) total[e] <= updated;
      if (clock_lost && !lost_last) down_pending <= 1'b1;
      else if (down_now)            down_pending <= 1'b0;
    end

  assign counters.good_bursts      = total[EV_GOOD_BURST];
  assign counters.bad_crc          = total[EV_BAD_CRC];
  assign counters.order_drops      = total[EV_ORDER_DROP];
  assign counters.overflow_bursts  = total[EV_OVERFLOW];
  assign counters.queue_full_drops = total[EV_QUEUE_FULL];
  assign counters.framing_errors   = total[EV_FRAMING];
  assign counters.link_down_events = total[EV_LINK_DOWN];
  assign counters.realignments     = total[EV_REALIGN];
  assign counters.slot_restarts    = total[EV_SLOT_RESTART];
endmodule
