# Inner port slice limits

kind = "block"
kit = "asap7"

# twice the planned 20,000 cells
cells = 40000

# slice share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 0.5

# top level keeps M7 and every third M6 track
[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

# core clock, scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
