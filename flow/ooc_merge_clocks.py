# Clocks of the merge unit out of context
ctx.addClock("group_clk", 140)
for i in range(4):
    ctx.addClock(f"link_clk[{i}]", 107)
ctx.addClock("sys_clk", 166)
