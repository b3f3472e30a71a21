# Out-of-context clock targets of the trace capture unit, a third above each clock
ctx.addClock("trace_clk", 133)
ctx.addClock("decode_clk", 100)
