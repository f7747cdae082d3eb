// Grouper and dispatcher sizes and counters
package group_pkg;

  localparam int QUEUE_ADDR_BITS = 9;
  localparam int META_ADDR_BITS  = 4;

  // A queue takes a new event only with this much room: the header and 64
  // hits, plus the seven words that can be written while its free count is on
  // its way through the queue's input register and the selection pipeline.
  localparam int EVENT_ROOM = 73;
  localparam int META_ROOM  = 8;

  // An open event closes after this many cycles without a hit plus the
  // lateness limit: two slot periods of 640 cycles and a margin of 184, so
  // 1,664 cycles at the default limit
  localparam int PAUSE_CYCLES = 1464;

  typedef struct packed {
    logic [31:0] events;
    logic [31:0] noise_groups;
    logic [31:0] truncated_events;
    logic [31:0] dropped_hits;
  } group_counters_t;

endpackage
