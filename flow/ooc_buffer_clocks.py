# Clocks of the latency buffer out of context, a third above their own
ctx.addClock("sys_clk", 167)
ctx.addClock("group_clk", 133)
ctx.addClock("exp_clk", 53)
