// Four-state run of the synthesized rich_top: no unknown control output after reset
`timescale 1ns / 1ps

module four_state_tb;
  logic [3:0]  link_clk_p = '0;
  logic [15:0] link_data_p = '0;
  logic        exp_clk_p = 0, accept_p = 0, osc_25m = 0;
  logic        eth_a_rxc = 0, eth_a_rx_ctl = 0, eth_b_rxc = 0, eth_b_rx_ctl = 0;
  logic [3:0]  eth_a_rxd = '0, eth_b_rxd = '0;
  wire  [35:0] sram_dq;
  wire         mdio;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld, sram_cke_n;
  wire  [18:0] sram_addr;
  wire  [3:0]  sram_bw_n, eth_a_txd, eth_b_txd, led;
  wire         eth_a_txc, eth_a_tx_ctl, eth_b_txc, eth_b_tx_ctl, mdc;
  wire  [1:0]  phy_rst_n;

  // The SRAM drives its bus only during reads, and MDIO has its pull-up on the
  // board. We pull the idle SRAM bus low so that a floating bus does not count.
  pulldown sram_pull [35:0] (sram_dq);
  pullup mdio_pull (mdio);

  rich_top dut (.*);

  // board clocks, unrelated phases
  always #20.0   osc_25m = !osc_25m;
  always #12.5   exp_clk_p = !exp_clk_p;
  always #4.0    eth_a_rxc = !eth_a_rxc;
  always #4.1    eth_b_rxc = !eth_b_rxc;
  initial begin
    #1.3;
    forever #3.125 link_clk_p = ~link_clk_p;
  end

  int unsigned limit_us = 200;
  int passed = 0, failed = 0;

  // names already reported, a queue because Icarus 13 lacks string-keyed arrays
  string reported [$];

  task automatic check(string name, logic [63:0] value, int width);
    string bits = "";
    bit unknown = 0;
    for (int i = width - 1; i >= 0; i--) begin
      unknown |= value[i] !== 1'b0 && value[i] !== 1'b1;
      bits = {bits, value[i] === 1'bz ? "z" : value[i] === 1'bx ? "x" : value[i] ? "1" : "0"};
    end
    if (!unknown) begin
      passed++;
      return;
    end
    failed++;
    foreach (reported[i])
      if (reported[i] == name) return;
    $display("FAIL: %s is %s at %0.1f us, after reset", name, bits, $realtime / 1us);
    reported.push_back(name);
  endtask

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));

    // the sys_clk domain leaves reset, which releases PHY reset A
    fork
      wait (phy_rst_n[0] === 1'b1);
      #(limit_us * 1us);
    join_any
    disable fork;
    if (phy_rst_n[0] !== 1'b1) begin
      $display("FAIL: PHY reset A is %b after %0d us", phy_rst_n[0], limit_us);
      failed++;
    end
    $display("  sys_clk reset released at %0.1f us", $realtime / 1us);

    // every control output sampled for 2 us
    repeat (20) begin
      #100ns;
      check("sram_clk", sram_clk, 1);
      check("sram_ce_n", sram_ce_n, 1);
      check("sram_we_n", sram_we_n, 1);
      check("sram_oe_n", sram_oe_n, 1);
      check("sram_adv_ld", sram_adv_ld, 1);
      check("sram_cke_n", sram_cke_n, 1);
      check("sram_bw_n", sram_bw_n, 4);
      check("eth_a_tx_ctl", eth_a_tx_ctl, 1);
      check("eth_b_tx_ctl", eth_b_tx_ctl, 1);
      check("led", led, 4);
      check("phy_rst_n", phy_rst_n, 2);
      check("mdc", mdc, 1);
    end
    $display("  outputs at the end: sram ce_n %b we_n %b oe_n %b, tx_ctl %b %b, led %b, phy_rst_n %b, mdc %b",
             sram_ce_n, sram_we_n, sram_oe_n, eth_a_tx_ctl, eth_b_tx_ctl, led, phy_rst_n, mdc);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end
endmodule
