// Fabric part of one hit link receiver
//
// The aligner centers every lane in its eye and finds the word boundary, and
// the parser checks bursts and writes their hits to the link queue. Clock
// loss is seen from group_clk. Any reset of the link is asserted at once and
// released on link_clk, so a link whose clock stopped still reaches reset.
// The eye and the gearing order found at power-up live through link resets,
// and only the configuration reset or a change of the link settings clears
// them.
module link_core import rich_pkg::*, link_pkg::*; (
  input  logic            link_clk,
  input  logic [3:0][3:0] nibble,
  input  logic [3:0]      delay_flag,
  output logic            delay_loadn,
  output logic [3:0]      delay_move,
  output logic            link_rst,
  output logic            q_start,
  output logic            q_push,
  output logic [31:0]     q_word,
  output logic            q_end,
  output logic            q_keep,
  output logic [35:0]     q_header,
  output logic            q_cancel,
  input  logic            q_full,
  input  logic            group_clk,
  input  logic            group_rst,
  input  logic            cfg_rst,
  input  logic [15:0]     clock_loss_limit,
  input  logic [1:0]      gearing,
  input  logic [6:0]      eye_offset,
  output logic            eye_found,
  output logic            gearing_reversed,
  output logic            link_up,
  output logic            sob_valid,
  output logic [23:0]     sob_slot,
  output link_counters_t  counters
);
  // resets
  logic       clock_lost, keep_rst, eye_rst;
  logic [1:0] down_hold;

  reset_sync keep_reset (.clk(link_clk), .rst_in(group_rst), .rst_out(keep_rst));
  reset_sync eye_reset (.clk(link_clk), .rst_in(cfg_rst), .rst_out(eye_rst));
  reset_sync link_reset (
    .clk(link_clk), .rst_in(cfg_rst || clock_lost || down_hold != 2'd0), .rst_out(link_rst));

  // Link settings from group_clk. They change only on a register write, and
  // a word torn in the crossing only restarts an eye search once more.
  logic [1:0] gearing_sync;
  logic [6:0] offset_sync;

  sync_bit #(.WIDTH(9), .RESET_VALUE({GROUP_CONFIG_DEFAULT.gearing, GROUP_CONFIG_DEFAULT.eye_offset})) setting_sync (
    .clk(link_clk), .rst(eye_rst), .d({gearing, eye_offset}), .q({gearing_sync, offset_sync}));

  // alignment and parsing
  logic        aligned, reused, word_valid, realigned, search, retune;
  logic [31:0] word;
  logic        check_slot, check_idle, lanes_moved;
  logic [23:0] expected;
  word_kind_t  kind;
  logic        has_slot, joined, sob_event, down;
  logic [23:0] parsed_slot;
  logic [NUM_EVENTS-1:0] events;

  link_align align (
    .clk(link_clk), .rst(link_rst), .eye_rst, .nibble, .delay_flag, .delay_loadn, .delay_move,
    .gearing(gearing_sync), .eye_offset(offset_sync), .eye_found, .gearing_reversed, .retune,
    .search, .committed(has_slot), .check_slot, .check_idle,
    .expected, .aligned, .reused, .word_valid, .word, .kind, .realigned, .lanes_moved);

  link_parser parser (
    .clk(link_clk), .rst(link_rst), .aligned, .reused, .word_valid, .word, .kind, .realigned, .lanes_moved,
    .retune, .search, .check_slot, .check_idle, .expected,
    .q_start, .q_push, .q_word, .q_end, .q_keep, .q_header, .q_cancel, .q_full,
    .has_slot, .joined, .sob_event, .sob_slot(parsed_slot), .events, .down);

  // Link-side state that must outlive a link reset. It is cleared only with
  // the group domain, so counts and toggles never jump at a link reset.
  logic                       clock_toggle, sob_toggle;
  logic [23:0]                sob_hold;
  logic [NUM_EVENTS-1:0][5:0] event_code;

  // SOB reports leave at least SOB_SPACING cycles apart, so that the slot
  // holds still while group_clk samples it. A SOB that comes sooner, which
  // only a framing error makes possible, waits and replaces any report still
  // waiting. The parser keeps the slot of its last SOB through a link reset,
  // so a waiting report takes it from there.
  logic       sob_waiting, sob_send;
  logic [2:0] sob_gap;

  assign sob_send = (sob_event || sob_waiting) && sob_gap == 3'(SOB_SPACING - 1);

  always_ff @(posedge link_clk or posedge keep_rst)
    if (keep_rst) begin
      clock_toggle <= 1'b0;
      sob_toggle   <= 1'b0;
      sob_hold     <= '0;
      sob_waiting  <= 1'b0;
      sob_gap      <= 3'(SOB_SPACING - 1);
      down_hold    <= '0;
      event_code   <= '0;
    end else begin
      clock_toggle <= ~clock_toggle;

      if (sob_send) begin
        sob_toggle  <= ~sob_toggle;
        sob_hold    <= parsed_slot;
        sob_waiting <= 1'b0;
        sob_gap     <= '0;
      end else begin
        if (sob_event) sob_waiting <= 1'b1;
        if (sob_gap != 3'(SOB_SPACING - 1)) sob_gap <= sob_gap + 1'b1;
      end

      if (down)                   down_hold <= 2'd3;
      else if (down_hold != 2'd0) down_hold <= down_hold - 1'b1;
      // twelve-state Johnson counters, one bit changes per event
      for (int e = 0; e < NUM_EVENTS; e++)
        if (events[e]) event_code[e] <= {event_code[e][4:0], ~event_code[e][5]};
    end

  // group_clk side
  link_status status (
    .group_clk, .group_rst, .clock_loss_limit, .clock_toggle, .joined, .sob_toggle,
    .sob_hold, .event_code, .clock_lost, .link_up, .sob_valid, .sob_slot, .counters);
endmodule
