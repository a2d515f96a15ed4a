ctx.addClock("clk_core", 125.0)
ctx.addClock("clk_tx", 166.0)
