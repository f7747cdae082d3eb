// Merge unit types and sizes
package merge_pkg;

  localparam int QUEUE_ADDR_BITS = 11;
  localparam int PREFETCH_DEPTH  = 4;
  localparam int RING_BITS       = 5;     // lateness verdicts and stamps kept for 32 slots
  localparam int DOWN_SETTLE     = 16;    // group_clk cycles of link_up low before a link is down
  localparam int IDLE_LIMIT      = 64;    // slots a live link may stay silent before it is down
  localparam int SLOT_CYCLES     = 640;   // group_clk cycles in a slot
  localparam int DUE_MARGIN      = 4;     // cycles a chained start waits beyond a slot period less the limit

  typedef struct packed {
    logic [31:0]      slots;           // slots released
    logic [31:0]      late_bursts;     // bursts of live links dropped as late
    logic [31:0]      old_headers;     // headers refused at a rejoin
    logic [31:0]      order_errors;    // hits older than the last one released
    logic [31:0]      queue_errors;    // hit found where a header was due
    logic [3:0][31:0] damage_slots;    // released slots with the link's damage bit set
  } merge_counters_t;

endpackage
