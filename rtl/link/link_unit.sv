// Receiver of one LVDS hit link, input cells and fabric
module link_unit import rich_pkg::*; #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                    clk_pin,
  input  logic [3:0]              data_pins,
  output logic                    link_clk,
  output logic                    link_rst,
  output logic                    q_start,
  output logic                    q_push,
  output logic [31:0]             q_word,
  output logic                    q_end,
  output logic                    q_keep,
  output logic [35:0]             q_header,
  output logic                    q_cancel,
  input  logic                    q_full,
  input  logic                    group_clk,
  input  logic                    group_rst,
  input  logic                    cfg_rst,
  input  logic [15:0]             clock_loss_limit,
  input  logic [1:0]              gearing,
  input  logic [6:0]              eye_offset,
  output logic                    eye_found,
  output logic                    gearing_reversed,
  output logic                    link_up,
  output logic                    sob_valid,
  output logic [23:0]             sob_slot,
  output link_pkg::link_counters_t counters
);
  logic            delay_loadn;
  logic [3:0]      delay_move, delay_flag;
  logic [3:0][3:0] nibble;

  link_io io (
    .clk_pin, .data_pins, .delay_loadn, .delay_move, .delay_direction(1'b0),
    .delay_flag, .link_clk, .nibble);

  link_core core (
    .link_clk, .nibble, .delay_flag, .delay_loadn, .delay_move, .link_rst,
    .q_start, .q_push, .q_word, .q_end, .q_keep, .q_header, .q_cancel, .q_full,
    .group_clk, .group_rst, .cfg_rst, .clock_loss_limit, .gearing, .eye_offset, .eye_found, .gearing_reversed,
    .link_up, .sob_valid, .sob_slot, .counters);
endmodule
