ctx.addClock("rgmii_rxc", 166.0)
ctx.addClock("clk_tx", 166.0)
ctx.addClock("clk_core", 166.0)
ctx.addClock("clk", 166.0)
