ctx.addClock("clk", 166)
