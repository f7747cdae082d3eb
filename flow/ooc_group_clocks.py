# Clocks of the group unit out of context, a third above their own
ctx.addClock("group_clk", 133)
ctx.addClock("fit_clk", 100)
