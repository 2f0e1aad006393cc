ctx.addClock("rgmii_rxc", 166)
ctx.addClock("core_clk", 166)
