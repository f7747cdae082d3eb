// Burst parser of one hit link
//
// Words from the aligner are checked against the burst format, the CRC and
// the slot sequence, and hits go to the link queue as they arrive. Every hit
// is held back for one word, so that a single hit out of time order can be
// told apart from its neighbours and only that hit is dropped. A good EOB
// commits the burst, and a bad burst is rolled back, leaving a damaged header
// for the expected slot once the link has committed a slot. The link joins
// as soon as the aligner hands over words after a reset, and from then on
// every SOB that opens a burst is reported with the number it carries.
module link_parser import rich_pkg::*, link_pkg::*; (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  aligned,
  input  logic                  reused,
  input  logic                  word_valid,
  input  logic [31:0]           word,
  input  word_kind_t            kind,
  input  logic                  realigned,
  input  logic                  lanes_moved,
  input  logic                  retune,
  output logic                  search,
  output logic                  check_slot,
  output logic                  check_idle,
  output logic [23:0]           expected,
  output logic                  q_start,
  output logic                  q_push,
  output logic [31:0]           q_word,
  output logic                  q_end,
  output logic                  q_keep,
  output logic [35:0]           q_header,
  output logic                  q_cancel,
  input  logic                  q_full,
  output logic                  has_slot,
  output logic                  joined,
  output logic                  sob_event,
  output logic [23:0]           sob_slot,
  output logic [NUM_EVENTS-1:0] events,
  output logic                  down
);
  typedef enum logic [2:0] {WAIT, IDLE, BURST, HUNT, DOWN} state_t;

  state_t      state;
  logic        trial;
  logic [15:0] crc;
  logic        crc_low;
  logic [8:0]  received;
  logic [7:0]  kept;
  logic        damage;
  logic [23:0] burst_slot;
  logic        slot_fix;
  logic        pending_valid, last_valid, order_late;
  logic [31:0] pending;
  logic [15:0] last_time;
  logic        start_request, start_next, push_request, end_request, end_next, cancel_request;
  logic        header_bad;
  logic [23:0] header_slot;
  logic        fresh;
  logic [2:0]  frame_errors;
  logic [8:0]  frame_timer;
  logic [11:0] lock_timer;
  logic [1:0]  idle_run;

  logic        good_end;
  logic        open_burst, close_good, close_bad, take_hit, framing_error, lose_framing;
  logic [7:0]  top;
  logic        is_idle, is_sob, is_eob, is_hit;

  assign top     = word[31:24];
  assign is_idle = kind.idle;
  assign is_sob  = kind.sob;
  assign is_eob  = kind.eob;
  assign is_hit  = kind.hit;

  // The CRC takes the upper half of a word in the cycle the word arrives
  // and the lower half in the next. Only a SOB can follow a word at once,
  // and it starts the CRC again.
  logic [15:0] crc_next;

  assign crc_next = crc16_half(open_burst ? CRC_INIT : crc, word_valid ? word[31:16] : word[15:0]);
  assign good_end = word[15:0] == crc && {1'b0, word[23:16]} == received;

  // One comparator serves the order check. A hit is compared with the hit
  // held back, and a hit that is lower is compared with the last hit
  // written in the next cycle.
  logic word_lower;

  assign word_lower = word[15:0] < (order_late ? last_time : pending[15:0]);

  // what this word does
  always_comb begin
    open_burst    = 1'b0;
    close_good    = 1'b0;
    close_bad     = 1'b0;
    take_hit      = 1'b0;
    framing_error = 1'b0;
    if (word_valid)
      case (state)
        IDLE:
          if (is_sob)        open_burst = 1'b1;
          else if (!is_idle) framing_error = 1'b1;
        HUNT:
          open_burst = is_sob;
        BURST:
          if (realigned || is_sob) begin
            framing_error = 1'b1;
            close_bad     = 1'b1;
            open_burst    = 1'b1;
          end else if (is_hit && received != 9'(MAX_BURST_HITS))
            take_hit = 1'b1;
          else if (is_eob) begin
            close_good = good_end;
            close_bad  = !good_end;
          end else begin
            framing_error = 1'b1;
            close_bad     = 1'b1;
          end
        default: ;
      endcase
    lose_framing = (framing_error && (state == IDLE || frame_errors == 3'(FRAMING_LIMIT - 1)))
                || ((state == HUNT || trial) && lock_timer == 12'(LOCK_LIMIT - 1))
                || (retune && state != DOWN);
  end

  // A bad burst leaves a header only when the link already committed a slot
  // and its alignment is trusted. The header then takes the expected slot.
  logic bad_header, opened;

  assign bad_header = close_bad && has_slot && !trial;

  // The expected slot moves on at a bad header at once, because a SOB right
  // after it is checked against it, and after a good burst one cycle later.
  // A good header takes the slot of its own SOB, which holds until the next
  // SOB, and that comes after the header.
  logic [23:0] slot_step;

  assign slot_step = (slot_fix ? burst_slot : expected) + 24'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= WAIT;
      trial          <= 1'b0;
      crc            <= CRC_INIT;
      crc_low        <= 1'b0;
      kept           <= '0;
      damage         <= 1'b0;
      burst_slot     <= '0;
      expected       <= 24'd1;
      slot_fix       <= 1'b0;
      opened         <= 1'b0;
      has_slot       <= 1'b0;
      joined         <= 1'b0;
      pending_valid  <= 1'b0;
      pending        <= '0;
      last_valid     <= 1'b0;
      order_late     <= 1'b0;
      last_time      <= '0;
      start_request  <= 1'b0;
      start_next     <= 1'b0;
      push_request   <= 1'b0;
      end_request    <= 1'b0;
      end_next       <= 1'b0;
      cancel_request <= 1'b0;
      header_bad     <= 1'b0;
      header_slot    <= '0;
      q_word         <= '0;
      fresh          <= 1'b1;
      frame_errors   <= '0;
      frame_timer    <= '0;
      idle_run       <= '0;
      sob_event      <= 1'b0;
      events         <= '0;
      down           <= 1'b0;
    end else begin
      fresh          <= 1'b0;
      start_request  <= start_next;
      start_next     <= 1'b0;
      push_request   <= 1'b0;
      end_request    <= end_next;
      end_next       <= 1'b0;
      cancel_request <= 1'b0;
      sob_event      <= 1'b0;
      events         <= '0;
      opened         <= open_burst;
      crc_low        <= 1'b0;
      order_late     <= 1'b0;
      slot_fix       <= 1'b0;
      down           <= 1'b0;

      if (opened) sob_event <= 1'b1;

      // hit pushed last cycle
      if (push_request) begin
        if (q_full) begin
          damage                <= 1'b1;
          events[EV_QUEUE_FULL] <= 1'b1;
        end else
          kept <= kept + 1'b1;
      end

      // framing error window of one slot
      frame_timer <= frame_timer + 1'b1;
      if (frame_timer == 9'(FRAMING_WINDOW - 1))
        frame_errors <= '0;
      if (framing_error) begin
        frame_errors       <= frame_errors + 1'b1;
        events[EV_FRAMING] <= 1'b1;
      end


      // With the eye kept through the reset, the word is found by the SOB
      // search and stays on trial until a good CRC.
      // The link joins before it can take a SOB, so that the merger sees
      // link_up first and waits for the burst of a rejoining link.
      if (state == WAIT && aligned) begin
        joined <= 1'b1;
        trial  <= reused;
        if (reused) state <= HUNT;
        else        state <= IDLE;
      end

      // Four idle words at the current phase confirm the alignment, so a
      // link that stops sending bursts after a bad one is not taken down.
      if (state == HUNT && word_valid) begin
        idle_run <= is_idle ? idle_run + 1'b1 : 2'd0;
        if (is_idle && idle_run == 2'd3) begin
          trial <= 1'b0;
          state <= IDLE;
        end
      end else if (state != HUNT)
        idle_run <= '0;

      if (lanes_moved)
        events[EV_REALIGN] <= 1'b1;

      // lower half of the word taken last cycle
      if (crc_low) crc <= crc_next;

      // the slot after a good burst, a cycle late and off the EOB path
      if (slot_fix || bad_header) expected <= slot_step;

      // a hit lower than the one held back replaces it unless it is also
      // lower than the last hit written
      if (order_late && !(last_valid && word_lower)) pending <= word;

      // hit, held back one word for the order check
      if (take_hit) begin
        crc      <= crc_next;
        crc_low  <= 1'b1;
        if (!pending_valid) begin
          pending       <= word;
          pending_valid <= 1'b1;
        end else if (!word_lower) begin
          push_request <= 1'b1;
          q_word       <= pending;
          last_time    <= pending[15:0];
          last_valid   <= 1'b1;
          pending      <= word;
        end else begin
          damage                <= 1'b1;
          events[EV_ORDER_DROP] <= 1'b1;
          order_late            <= 1'b1;
        end
      end

      if (close_good) begin
        push_request          <= pending_valid;
        q_word                <= pending;
        pending_valid         <= 1'b0;
        end_next              <= 1'b1;
        header_bad            <= 1'b0;
        has_slot              <= 1'b1;
        slot_fix              <= 1'b1;
        trial                 <= 1'b0;
        frame_errors          <= '0;
        events[EV_GOOD_BURST] <= 1'b1;
        if (top == EOB_OVF_CODE) begin
          damage              <= 1'b1;
          events[EV_OVERFLOW] <= 1'b1;
        end
        if (has_slot && burst_slot != expected)
          events[EV_SLOT_RESTART] <= 1'b1;
        state <= IDLE;
      end

      if (close_bad) begin
        pending_valid <= 1'b0;
        if (!framing_error)
          events[EV_BAD_CRC] <= 1'b1;
        if (bad_header) begin
          end_request    <= 1'b1;
          header_bad     <= 1'b1;
          header_slot    <= expected;
        end else
          cancel_request <= 1'b1;
        state <= HUNT;
      end

      // SOB, possibly at a new bit phase
      if (open_burst) begin
        crc           <= crc_next;
        crc_low       <= 1'b1;
        kept          <= '0;
        damage        <= 1'b0;
        pending_valid <= 1'b0;
        last_valid    <= 1'b0;
        burst_slot    <= word[23:0];
        if (realigned) begin
          trial              <= 1'b1;
          events[EV_REALIGN] <= 1'b1;
        end
        if (close_bad) start_next    <= 1'b1;
        else           start_request <= 1'b1;
        state <= BURST;
      end

      if (lose_framing) begin
        events[EV_LINK_DOWN] <= 1'b1;
        down                 <= 1'b1;
        state                <= DOWN;
      end
    end

  // Counts and the last SOB slot need no reset. Both counts are cleared
  // before they are read, and the slot outlives a link reset on purpose.
  always_ff @(posedge clk) begin
    if (state == HUNT || trial) lock_timer <= lock_timer + 1'b1;
    else                        lock_timer <= '0;

    if (open_burst)    received <= '0;
    else if (take_hit) received <= received + 1'b1;

    if (opened) sob_slot <= burst_slot;
  end

  assign search     = state == BURST || state == HUNT;
  assign check_idle = state == HUNT;
  assign check_slot = state == HUNT && has_slot;
  assign q_start  = start_request;
  assign q_push   = push_request && !q_full;
  assign q_end    = end_request;
  assign q_keep   = end_request && !header_bad;
  assign q_header = {1'b1, header_bad | damage, 2'b00, header_bad ? 8'd0 : kept,
                     header_bad ? header_slot : burst_slot};

  // the queue rolls back the open burst in the first cycle after any reset
  assign q_cancel = cancel_request || (fresh && !rst);
endmodule
