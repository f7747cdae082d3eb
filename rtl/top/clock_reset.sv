// Clock generation and the reset of every PLL clock domain
//
// The experiment clock PLL makes exp_clk, group_clk and fit_clk from a 600 MHz
// VCO, and the oscillator PLL makes sys_clk and sys_clk90 from a 625 MHz VCO.
// Each domain reset is asserted as soon as its PLL drops lock or a configuration
// reset is requested, and it is released in its own clock only after a settle
// count, so a lock that chatters while the PLL acquires keeps the logic quiet.
module clock_reset #(
  parameter int SETTLE_BITS = 12
) (
  input  logic osc_25m,
  input  logic exp_clk_in,

  input  logic cfg_sys_rst,
  input  logic cfg_exp_rst,
  input  logic cfg_group_rst,
  input  logic cfg_fit_rst,

  output logic sys_clk,
  output logic sys_clk90,
  output logic sys_rst,
  output logic sys_locked,

  output logic exp_clk,
  output logic exp_rst,
  output logic group_clk,
  output logic group_rst,
  output logic fit_clk,
  output logic fit_rst,
  output logic exp_locked
);
  /* verilator lint_off PINCONNECTEMPTY */

  // oscillator PLL, 25 MHz x 25 = 625 MHz VCO
  // CLKOS lags by 1.25 VCO periods (2 ns, 90 degrees): one coarse step and two eighths.
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(2),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED"),
    .INT_LOCK_STICKY("DISABLED")
  ) sys_pll (
    .CLKI(osc_25m),
    .CLKFB(sys_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b1),
    .ENCLKOS(1'b1),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(sys_clk),
    .CLKOS(sys_clk90),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(sys_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // experiment clock PLL, 40 MHz x 15 = 600 MHz VCO
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(15),
    .CLKOP_CPHASE(14),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(7),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("DISABLED"),
    .INT_LOCK_STICKY("DISABLED")
  ) exp_pll (
    .CLKI(exp_clk_in),
    .CLKFB(exp_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b1),
    .ENCLKOS(1'b1),
    .ENCLKOS2(1'b1),
    .ENCLKOS3(1'b0),
    .CLKOP(exp_clk),
    .CLKOS(group_clk),
    .CLKOS2(fit_clk),
    .CLKOS3(),
    .LOCK(exp_locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // domain resets
  domain_reset #(.SETTLE_BITS(SETTLE_BITS)) sys_reset (
    .clk(sys_clk), .rst_in(!sys_locked || cfg_sys_rst), .rst_out(sys_rst));

  domain_reset #(.SETTLE_BITS(SETTLE_BITS)) exp_reset (
    .clk(exp_clk), .rst_in(!exp_locked || cfg_exp_rst), .rst_out(exp_rst));

  domain_reset #(.SETTLE_BITS(SETTLE_BITS)) group_reset (
    .clk(group_clk), .rst_in(!exp_locked || cfg_group_rst), .rst_out(group_rst));

  domain_reset #(.SETTLE_BITS(SETTLE_BITS)) fit_reset (
    .clk(fit_clk), .rst_in(!exp_locked || cfg_fit_rst), .rst_out(fit_rst));
endmodule
