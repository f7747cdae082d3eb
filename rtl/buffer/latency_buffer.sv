// Latency buffer: hit intake, SRAM writer and time index, ZBT controller, accept readout
module latency_buffer import rich_pkg::*, buffer_pkg::*; #(
  parameter bit IO_CELLS       = 1'b1,
  parameter bit WRITE_READ_GAP = 1'b1,
  parameter bit READ_WRITE_GAP = 1'b1
) (
  input  logic              group_clk,
  input  logic              group_rst,
  input  logic              hit_valid,
  output logic              hit_ready,
  input  merged_hit_t       hit,
  input  logic              slot_mark,
  input  logic              exp_clk,
  input  logic              exp_rst,
  input  logic              accept_in,
  input  logic              sys_clk,
  input  logic              sys_rst,
  input  logic              sram_rst,
  input  buffer_config_t    cfg,
  output logic              sram_clk,
  output logic [18:0]       sram_addr,
  output logic [35:0]       sram_dq_out,
  output logic [35:0]       sram_dq_t,
  input  logic [35:0]       sram_dq_in,
  output logic              sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld, sram_cke_n,
  output logic [3:0]        sram_bw_n,
  output logic              readout_valid,
  input  logic              readout_ready,
  output logic [7:0]        readout_data,
  output logic              readout_first,
  output logic              readout_last,
  output buffer_counters_t  counters
);
  // hits into the write FIFO
  logic        word_valid, word_ready;
  logic [35:0] word;
  logic [FIFO_ADDR_BITS:0] fifo_level;

  hit_intake intake (
    .group_clk, .group_rst, .hit_valid, .hit_ready, .hit, .slot_mark,
    .sys_clk, .sys_rst, .word_valid, .word, .word_ready, .fill_level(fifo_level));

  // writer and time index
  logic                      write_request, write_grant, write_held;
  logic [SRAM_ADDR_BITS-1:0] write_addr;
  logic [35:0]               write_data;
  logic                      index_write;
  logic [INDEX_BITS-1:0]     index_write_bin, index_read_bin;
  logic [SRAM_ADDR_BITS-1:0] index_write_addr, index_read_addr;
  logic                      index_started, index_restart;
  logic [BIN_BITS-1:0]       filled_bin, oldest_bin;
  logic [SRAM_ADDR_BITS-1:0] commit_addr;
  logic                      hit_written, marker_written;

  sram_writer writer (
    .clk(sys_clk), .rst(sys_rst),
    .word_valid, .word, .word_ready,
    .write_request, .write_addr, .write_data, .write_grant, .write_held,
    .index_write, .index_bin(index_write_bin), .index_addr(index_write_addr),
    .index_started, .index_restart, .filled_bin, .oldest_bin, .commit_addr,
    .hit_written, .marker_written);

  time_index index (
    .clk(sys_clk),
    .write(index_write), .write_bin(index_write_bin), .write_addr(index_write_addr),
    .read_bin(index_read_bin), .read_addr(index_read_addr));

  // SRAM
  logic                      read_request, read_grant, return_valid;
  logic [SRAM_ADDR_BITS-1:0] read_addr;
  logic [35:0]               return_data;

  // The controller has a reset copy of its own, placed beside it, because the
  // reset gates its grants. A copy released a cycle apart from sys_rst is
  // harmless, since neither the writer nor the readout can request earlier
  // than three cycles after their own release.
  zbt_controller #(.IO_CELLS(IO_CELLS), .WRITE_READ_GAP(WRITE_READ_GAP), .READ_WRITE_GAP(READ_WRITE_GAP)) controller (
    .clk(sys_clk), .rst(sram_rst),
    .write_request, .write_addr, .write_data, .write_grant, .write_held,
    .read_request, .read_addr, .read_grant, .return_valid, .return_data,
    .sram_clk, .sram_addr, .sram_dq_out, .sram_dq_t, .sram_dq_in,
    .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_ld, .sram_cke_n, .sram_bw_n);

  // accepts
  logic        accept_valid, accept_ready;
  accept_t     accept;
  logic [15:0] crc_errors, accepts_lost;

  accept_decoder decoder (
    .exp_clk, .exp_rst, .accept_in,
    .sys_clk, .sys_rst, .accept_valid, .accept, .accept_ready,
    .crc_errors, .accepts_lost);

  // readout
  logic too_old_seen, timeout_seen, truncated_seen;

  readout reader (
    .clk(sys_clk), .rst(sys_rst), .cfg,
    .accept_valid, .accept, .accept_ready,
    .index_started, .index_restart, .filled_bin, .oldest_bin, .commit_addr,
    .index_read_bin, .index_read_addr,
    .read_request, .read_addr, .read_grant, .return_valid, .return_data,
    .readout_valid, .readout_ready, .readout_data, .readout_first, .readout_last,
    .too_old_seen, .timeout_seen, .truncated_seen);

  // The FIFO level is registered before the peak comparison, because it comes
  // straight from the pointer decoding of the FIFO.
  logic [FIFO_ADDR_BITS:0] level_seen;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) level_seen <= '0;
    else         level_seen <= fifo_level;

  // peak of the FIFO level
  // The compare is registered before the peak takes the level, so the peak
  // follows one cycle later. A raise still pending stands in for the peak in
  // the compare, which keeps the result the running maximum.
  logic [FIFO_ADDR_BITS:0] fifo_peak, level_held;
  logic                    peak_raise;

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      fifo_peak  <= '0;
      level_held <= '0;
      peak_raise <= 1'b0;
    end else begin
      level_held <= level_seen;
      peak_raise <= peak_raise ? level_seen > level_held : level_seen > fifo_peak;
      if (peak_raise) fifo_peak <= level_held;
    end

  // counters
  //
  // The write strobes come from the write grant, so we count them a cycle late
  // to keep the counters out of the grant's sys_clk path.
  logic [31:0] hits_written, markers_written, accepts;
  logic [15:0] too_old, timeouts, truncated;
  logic        hit_counted, marker_counted;

  always_ff @(posedge sys_clk) begin
    hit_counted    <= hit_written;
    marker_counted <= marker_written;
  end

  always_ff @(posedge sys_clk or posedge sys_rst)
    if (sys_rst) begin
      hits_written    <= '0;
      markers_written <= '0;
      accepts         <= '0;
      too_old         <= '0;
      timeouts        <= '0;
      truncated       <= '0;
    end else begin
      if (hit_counted)                  hits_written    <= hits_written + 1'b1;
      if (marker_counted)               markers_written <= markers_written + 1'b1;
      if (accept_valid && accept_ready) accepts         <= accepts + 1'b1;
      if (too_old_seen)                 too_old         <= too_old + 1'b1;
      if (timeout_seen)                 timeouts        <= timeouts + 1'b1;
      if (truncated_seen)               truncated       <= truncated + 1'b1;
    end

  assign counters = {hits_written, markers_written, accepts, crc_errors, accepts_lost,
                     too_old, timeouts, truncated, fifo_peak};
endmodule
