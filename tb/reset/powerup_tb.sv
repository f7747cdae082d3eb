// Grouper commit FIFO and port A from random power-up contents through their first reset
`timescale 1ns/1ps
module powerup_tb;
  import rich_pkg::*;

  logic wr_clk = 1'b0, rd_clk = 1'b0, sys_clk = 1'b0;
  logic wr_rst = 1'b0, rd_rst = 1'b0, sys_rst = 1'b0;

  always #5 wr_clk = !wr_clk;
  always #6.667 rd_clk = !rd_clk;
  always #4 sys_clk = !sys_clk;

  // commit FIFO, idle
  logic [9:0]  wr_free;
  logic        wr_flush, rd_valid;
  logic [35:0] rd_data;

  commit_fifo #(.WIDTH(36), .ADDR_BITS(9)) fifo (
    .wr_clk, .wr_rst, .wr_en(1'b0), .wr_data('0), .reserve(1'b0), .close(1'b0),
    .close_commit(1'b0), .close_data('0), .wr_free, .wr_flush,
    .rd_clk, .rd_rst, .rd_valid, .rd_data, .rd_ready(1'b1));

  // port A, idle
  logic        prim_ready, tx_en, arp_take, age_valid;
  logic [7:0]  tx_data;
  logic [31:0] sent_count, late_count;
  logic [23:0] worst_age, age;

  port_a_tx port_a (
    .clk(sys_clk), .rst(sys_rst), .settings(mac_pkg::MAC_CONFIG_DEFAULT),
    .flush_cycles(mac_pkg::FLUSH_CYCLES_DEFAULT), .latency_budget(mac_pkg::LATENCY_BUDGET_DEFAULT),
    .timebase(24'd0), .prim_valid(1'b0), .prim_ready, .prim('0),
    .tx_en, .tx_data, .arp_valid(1'b0), .arp_frame('0), .arp_take,
    .sent_count, .late_count, .worst_age, .age_valid, .age);

  // The domain resets rise after the first clock edges, the way a reset flop
  // that powers up low is set by the PLL lock.
  initial begin
    #21;
    wr_rst  = 1'b1;
    rd_rst  = 1'b1;
    sys_rst = 1'b1;
    #300;
    wr_rst  = 1'b0;
    rd_rst  = 1'b0;
    sys_rst = 1'b0;
    #2000;
    if (tx_en || rd_valid || sent_count != 0) $error("powerup_tb: idle units not idle after reset");
    $display("powerup_tb: done");
    $finish;
  end
endmodule
