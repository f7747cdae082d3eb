// Shared formats and sizes of the RICH trigger
package rich_pkg;

  // link words
  localparam logic [7:0]  SOB_CODE      = 8'hFB;
  localparam logic [7:0]  EOB_CODE      = 8'hFC;
  localparam logic [7:0]  EOB_OVF_CODE  = 8'hFD;
  localparam logic [7:0]  IDLE_BYTE     = 8'hBC;
  localparam logic [31:0] IDLE_WORD     = 32'hBCBC_BCBC;
  localparam int          MAX_BURST_HITS = 254;
  localparam int          SLOT_TICKS    = 64000;
  localparam logic [15:0] CRC_POLY      = 16'h1021;
  localparam logic [15:0] CRC_INIT      = 16'hFFFF;

  localparam int NUM_LINKS   = 4;
  localparam int NUM_ENGINES = 8;
  localparam int NUM_SEEDS   = 2;
  localparam int MAX_HITS    = 64;

  // link queue entry
  localparam int LINK_QUEUE_DEPTH = 2048;

  typedef struct packed {
    logic        is_header;
    logic        damage;
    logic [1:0]  zero;
    logic [7:0]  count;
    logic [23:0] slot;
  } queue_header_t;

  // merged hit
  typedef struct packed {
    logic [1:0]  link;
    logic [8:0]  channel;
    logic [2:0]  flags;
    logic [23:0] slot;
    logic [15:0] tdc_time;
    logic [3:0]  damage;
  } merged_hit_t;

  // engine queue words
  localparam logic [1:0] TAG_HIT    = 2'b00;
  localparam logic [1:0] TAG_LAST   = 2'b01;
  localparam logic [1:0] TAG_HEADER = 2'b10;
  localparam logic [1:0] TAG_SEED   = 2'b11;

  typedef struct packed {
    logic [1:0]  tag;
    logic [1:0]  ring_index;
    logic [1:0]  ring_count;
    logic [6:0]  hits;
    logic [6:0]  zero;
    logic [15:0] event_number;
  } engine_header_t;

  // event metadata, grouper to builder
  typedef struct packed {
    logic [15:0] event_number;
    logic [23:0] slot;
    logic [15:0] tdc_time;
    logic [23:0] stamp;
    logic [3:0]  damage;
    logic        truncated;
  } event_meta_t;

  // ring result, engines and seed units to builder
  // The provisional flag sits above the event number, so every other field
  // keeps the bit position it had before the flag was added.
  typedef struct packed {
    logic               provisional;
    logic [15:0]        event_number;
    logic [1:0]         ring_index;
    logic [1:0]         ring_count;
    logic signed [15:0] center_x;
    logic signed [15:0] center_y;
    logic [15:0]        radius;
    logic [6:0]         hits;
    logic               seed_overflow;
    logic               fit_failed;
  } ring_result_t;

  // trigger primitive, builder to port A
  typedef struct packed {
    logic [23:0] slot;
    logic [15:0] tdc_time;
    logic [1:0]  ring_count;
    logic        truncated;
    logic        seed_skipped;
    logic [3:0]  damage;
    logic [2:0][47:0] rings;   // center x, center y, radius; ring 0 in the low word
    logic [23:0] stamp;        // arrival stamp, timebase bits 23:0
  } primitive_t;

  // programmable settings, reset values are the defaults
  typedef struct packed {
    logic [15:0] window;          // 100 ps units
    logic [6:0]  min_hits;
    logic [15:0] late_limit;      // group_clk cycles
    logic [15:0] clock_loss_limit;// group_clk cycles
    logic [1:0]  gearing;         // link gearing order, 0 found by the link
    logic [6:0]  eye_offset;      // DELAYF taps from an eye edge
  } group_config_t;

  localparam group_config_t GROUP_CONFIG_DEFAULT = {16'd15, 7'd4, 16'd200, 16'd100, 2'd0, 7'd62};

endpackage

// The ECP5 carry cell, for the adders that are built on it by hand. Every
// unit reads this file, so the blackbox is declared here once.
`ifdef SYNTHESIS
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);
endmodule
`endif
