# Clocks of the host side out of context, a third above their own
ctx.addClock("sys_clk", 167)
ctx.addClock("sys_clk90", 167)
ctx.addClock("eth_a_rxc", 167)
ctx.addClock("eth_b_rxc", 167)
ctx.addClock("group_clk", 133)
ctx.addClock("fit_clk", 100)
