// Latency buffer formats, sizes and settings
package buffer_pkg;

  // SRAM words
  localparam logic [1:0] WORD_HIT    = 2'b00;
  localparam logic [1:0] WORD_MARKER = 2'b10;

  localparam int SRAM_ADDR_BITS = 19;
  localparam int FIFO_ADDR_BITS = 12;     // 4,096-word write FIFO
  localparam int INDEX_BITS     = 12;     // 4,096 bins of 400 ns
  localparam int BIN_BITS       = 28;     // slot and bin within the slot
  localparam int BIN_TICKS      = 4000;   // 100 ps units

  // Reads from the time a read address leaves the I/O register to the cycle
  // in which the input register holds the word. Two are the ZBT pipeline and
  // the third absorbs the inverted SRAM clock and the board round trip.
  localparam int READ_CAPTURE_CYCLES = 3;

  localparam int MAX_INFLIGHT    = 8;
  localparam int READ_STARVE     = 7;      // writes keep the SRAM at most this long
  localparam int RECORD_HITS_MAX = 255;
  localparam int RECORD_BITS     = 9;      // 512 entries of 64 bits
  localparam int READ_TIMEOUT_BITS = 17;   // 131,072 cycles, 1.05 ms

  // accept frames
  localparam int          ACCEPT_BITS = 53;    // after the start bit
  localparam logic [7:0]  ACCEPT_CRC_POLY = 8'h07;

  typedef struct packed {
    logic [23:0] slot;
    logic [15:0] tdc_time;
    logic [4:0]  trigger_type;
  } accept_t;

  // settings in sys_clk, reset values are the defaults
  typedef struct packed {
    logic [15:0] window_before;// 100 ps units, at most 63,999
    logic [15:0] window_after; // 100 ps units, at most 63,999
  } buffer_config_t;

  localparam buffer_config_t BUFFER_CONFIG_DEFAULT = {16'd100, 16'd100};   // 10 ns each side

  typedef struct packed {
    logic [31:0] hits_written;
    logic [31:0] markers_written;
    logic [31:0] accepts;
    logic [15:0] crc_errors;
    logic [15:0] accepts_lost;
    logic [15:0] too_old;
    logic [15:0] timeouts;
    logic [15:0] truncated;
    logic [FIFO_ADDR_BITS:0] fifo_peak;
  } buffer_counters_t;

  // record status bits
  localparam int STATUS_TOO_OLD   = 0;
  localparam int STATUS_TIMEOUT   = 1;
  localparam int STATUS_TRUNCATED = 2;

  // bin within a slot, time / 4000 for times 0 to 63,999
  // The comparisons give a thermometer code, and bit j of the bin is set
  // where the code steps from one to zero in some odd multiple of 2^j. That
  // keeps the encoder two LUT levels deep instead of a priority chain. The
  // two halves are separate so that the code can be registered in between.
  // Each compare is the borrow of a subtraction, a carry chain alone. A plain
  // compare gets a LUT tree over the difference bits as well.
  function automatic logic [15:1] time_above(input logic [15:0] tdc_time);
    logic [15:1] above;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int k = 1; k < 16; k++) begin
      difference = {1'b0, tdc_time} - 17'(k * BIN_TICKS);
      above[k]   = !difference[16];
    end
    return above;
  endfunction

  function automatic logic [3:0] bin_of_above(input logic [15:1] code);
    logic [16:0] above;
    logic [3:0]  bin;
    above = {1'b0, code, 1'b0};
    for (int j = 0; j < 4; j++) begin
      bin[j] = 1'b0;
      for (int m = 1; (m << j) < 16; m += 2)
        bin[j] = bin[j] | (above[m << j] && !above[(m + 1) << j]);
    end
    return bin;
  endfunction

  function automatic logic [3:0] bin_of_time(input logic [15:0] tdc_time);
    return bin_of_above(time_above(tdc_time));
  endfunction

endpackage
