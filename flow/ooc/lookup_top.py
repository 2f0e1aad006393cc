ctx.addClock("core_clk", 166)
ctx.addClock("lookup_clk", 125)
