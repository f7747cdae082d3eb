// Grouper, dispatcher and the crossings into fit_clk
module group_unit
  import rich_pkg::*;
  import group_pkg::*;
(
  input  logic                 group_clk,
  input  logic                 group_rst,
  input  group_config_t        cfg,
  input  logic                 hit_valid,
  output logic                 hit_ready,
  input  merged_hit_t          hit,
  input  logic signed [15:0]   hit_x,
  input  logic signed [15:0]   hit_y,
  input  logic [23:0]          hit_stamp,
  input  logic                 hit_stall,

  input  logic                 fit_clk,
  input  logic                 fit_rst,
  output logic [7:0][35:0]     engine_data,
  output logic [7:0]           engine_valid,
  input  logic [7:0]           engine_ready,

  output event_meta_t          meta,
  output logic                 meta_valid,
  input  logic                 meta_ready,
  output group_counters_t      counters,
  output logic                 event_valid,   // an event committed, for the hits histogram
  output logic [6:0]           event_hits
);
  logic [7:0]  write_select, reserve_select, close_select;
  logic        close_commit;
  logic [35:0] write_data, close_header;
  logic [2:0]  best_engine, second_engine;
  logic        best_room, second_room, flush;
  logic        meta_write;
  event_meta_t meta_in;
  logic [META_ADDR_BITS:0] meta_free;

  grouper grouper (
    .clk            (group_clk),
    .rst            (group_rst),
    .cfg            (cfg),
    .flush          (flush),
    .hit_valid      (hit_valid),
    .hit_ready      (hit_ready),
    .hit            (hit),
    .hit_x          (hit_x),
    .hit_y          (hit_y),
    .hit_stamp      (hit_stamp),
    .hit_stall      (hit_stall),
    .best_engine    (best_engine),
    .best_room      (best_room),
    .second_engine  (second_engine),
    .second_room    (second_room),
    .meta_free      (meta_free),
    .write_select   (write_select),
    .write_data     (write_data),
    .reserve_select (reserve_select),
    .close_select   (close_select),
    .close_commit   (close_commit),
    .close_header   (close_header),
    .meta_valid     (meta_write),
    .meta           (meta_in),
    .counters       (counters)
  );

  dispatcher dispatcher (
    .group_clk      (group_clk),
    .group_rst      (group_rst),
    .write_select   (write_select),
    .write_data     (write_data),
    .reserve_select (reserve_select),
    .close_select   (close_select),
    .close_commit   (close_commit),
    .close_header   (close_header),
    .best_engine    (best_engine),
    .best_room      (best_room),
    .second_engine  (second_engine),
    .second_room    (second_room),
    .flush          (flush),
    .fit_clk        (fit_clk),
    .fit_rst        (fit_rst),
    .engine_data    (engine_data),
    .engine_valid   (engine_valid),
    .engine_ready   (engine_ready)
  );

  // metadata to the builder
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    meta_full;
  logic [META_ADDR_BITS:0] meta_count;
  /* verilator lint_on UNUSEDSIGNAL */

  dc_fifo #(.WIDTH($bits(event_meta_t)), .ADDR_BITS(META_ADDR_BITS)) meta_fifo (
    .wr_clk   (group_clk),
    .wr_rst   (group_rst),
    .wr_en    (meta_write),
    .wr_data  (meta_in),
    .wr_full  (meta_full),
    .wr_free  (meta_free),
    .rd_clk   (fit_clk),
    .rd_rst   (fit_rst),
    .rd_valid (meta_valid),
    .rd_data  (meta),
    .rd_ready (meta_ready),
    .rd_count (meta_count)
  );
  assign event_valid = meta_write;
  assign event_hits  = close_header[29:23];
endmodule
