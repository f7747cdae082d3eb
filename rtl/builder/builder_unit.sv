// Primitive builder: result arbiter, reorder buffer and the crossing to sys_clk
module builder_unit
  import rich_pkg::*;
  import builder_pkg::*;
(
  input  logic                 fit_clk,
  input  logic                 fit_rst,
  input  builder_config_t      cfg,
  input  event_meta_t          meta,
  input  logic                 meta_valid,
  output logic                 meta_ready,
  input  ring_result_t [9:0]   results,
  input  logic [9:0]           result_valid,
  output logic [9:0]           result_ready,
  input  logic [23:0]          timebase_fit,
  input  logic                 sys_clk,
  input  logic                 sys_rst,
  output primitive_t           primitive_data,
  output logic                 primitive_valid,
  input  logic                 primitive_ready,
  output builder_counters_t    counters,
  output logic [23:0]          finished_total
);
  ring_result_t result;
  logic         result_valid_any, result_taken;

  result_arbiter #(.SOURCES(RESULT_SOURCES)) arbiter (
    .clk          (fit_clk),
    .rst          (fit_rst),
    .results      (results),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .out          (result),
    .out_valid    (result_valid_any),
    .out_ready    (result_taken)
  );

  primitive_t built;
  logic       built_valid, output_full, finished;

  reorder_buffer reorder (
    .clk             (fit_clk),
    .rst             (fit_rst),
    .cfg             (cfg),
    .timebase        (timebase_fit),
    .meta            (meta),
    .meta_valid      (meta_valid),
    .meta_ready      (meta_ready),
    .result          (result),
    .result_valid    (result_valid_any),
    .result_ready    (result_taken),
    .primitive_data  (built),
    .primitive_valid (built_valid),
    .primitive_full  (output_full),
    .finished        (finished),
    .counters        (counters)
  );

  // Running total of events released or skipped. It is cleared only at
  // configuration, so that the host side can count the events that a reset
  // of this domain destroys.
  /* verilator lint_off PROCASSINIT */
  logic [23:0] done = '0;

  always_ff @(posedge fit_clk)
    if (finished) done <= done + 1'b1;
  /* verilator lint_on PROCASSINIT */

  assign finished_total = done;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [OUTPUT_ADDR_BITS:0] output_free, output_count;
  /* verilator lint_on UNUSEDSIGNAL */

  dc_fifo #(.WIDTH($bits(primitive_t)), .ADDR_BITS(OUTPUT_ADDR_BITS)) primitive_fifo (
    .wr_clk   (fit_clk),
    .wr_rst   (fit_rst),
    .wr_en    (built_valid),
    .wr_data  (built),
    .wr_full  (output_full),
    .wr_free  (output_free),
    .rd_clk   (sys_clk),
    .rd_rst   (sys_rst),
    .rd_valid (primitive_valid),
    .rd_data  (primitive_data),
    .rd_ready (primitive_ready),
    .rd_count (output_count)
  );
endmodule
