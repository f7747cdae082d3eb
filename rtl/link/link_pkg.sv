// Types and constants of the hit link receiver
package link_pkg;
  import rich_pkg::*;

  // status counters, all in group_clk
  typedef struct packed {
    logic [31:0] good_bursts;
    logic [31:0] bad_crc;
    logic [31:0] order_drops;
    logic [31:0] overflow_bursts;
    logic [31:0] queue_full_drops;
    logic [31:0] framing_errors;
    logic [31:0] link_down_events;
    logic [31:0] realignments;
    logic [31:0] slot_restarts;
  } link_counters_t;

  // word type, decoded as the word leaves the aligner
  typedef struct packed {
    logic idle;
    logic sob;
    logic eob;
    logic hit;
  } word_kind_t;

  function automatic word_kind_t decode_word(input logic [31:0] word);
    word_kind_t kind;
    kind.idle = word == IDLE_WORD;
    kind.sob  = word[31:24] == SOB_CODE;
    kind.eob  = word[31:24] == EOB_CODE || word[31:24] == EOB_OVF_CODE;
    kind.hit  = !word[31] && word[27:25] == 3'b000 && word[15:0] < 16'(SLOT_TICKS);
    return kind;
  endfunction

  // receiver events, one bit each, at most one per link_clk cycle
  localparam int EV_GOOD_BURST   = 0;
  localparam int EV_BAD_CRC      = 1;
  localparam int EV_ORDER_DROP   = 2;
  localparam int EV_OVERFLOW     = 3;
  localparam int EV_QUEUE_FULL   = 4;
  localparam int EV_FRAMING      = 5;
  localparam int EV_LINK_DOWN    = 6;
  localparam int EV_REALIGN      = 7;
  localparam int EV_SLOT_RESTART = 8;
  localparam int NUM_EVENTS      = 9;

  // eye search, in link_clk cycles and DELAYF taps
  localparam int EYE_SETTLE   = 16;
  localparam int EYE_OBSERVE  = 32;
  localparam int EYE_RETRIES  = 15;
  localparam int EYE_STEP     = 4;
  localparam int TAP_CENTER   = 64;

  // gearing settings, any other value is taken as automatic
  localparam logic [1:0] GEARING_AUTO      = 2'd0;
  localparam logic [1:0] GEARING_Q0_OLDEST = 2'd1;
  localparam logic [1:0] GEARING_Q3_OLDEST = 2'd2;

  // framing loss limits, in link_clk cycles
  localparam int FRAMING_WINDOW = 512;   // one 6.4 us slot
  localparam int FRAMING_LIMIT  = 4;
  localparam int LOCK_LIMIT     = 2048;  // four slots without a trusted burst

  // shortest gap between two SOB reports, in link_clk cycles (100 ns), which
  // keeps sob_valid pulses of one link at least nine group_clk cycles apart
  localparam int SOB_SPACING = 8;

  // link_clk cycles of quick rejoins without a committed burst before the eye
  // is searched again, eight slots
  localparam int QUICK_LIMIT = 4096;

  // CRC-16/CCITT over half a word, most significant bit first. With as
  // many data bits as CRC bits, the data can be added to the CRC first.
  function automatic logic [15:0] crc16_half(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] value;
    value = crc ^ data;
    for (int i = 0; i < 16; i++)
      value = {value[14:0], 1'b0} ^ (value[15] ? CRC_POLY : 16'h0000);
    return value;
  endfunction

endpackage
