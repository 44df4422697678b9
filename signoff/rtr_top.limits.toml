# Router top level limits

kind = "block"
kit = "asap7"

# twice the planned 18,000 cells
cells = 36000

# top share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# 3 mW per SRAM, 90 mW into the PHY's digital pins
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.rtr_phy = 90.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "zp_rx_clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.0343]

[[timing.clock]]
name = "zm_rx_clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.0343]

[[timing.clock]]
name = "z_tx_clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.0343]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# X and Y links
[[timing.port]]
name = "xp_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "xm_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "yp_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ym_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

# network port
[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# APB and its interrupt
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_irq"
modes = ["func"]
output_ns = [0.0, 5.0]

# sustained throughput and uncontended latency, from the top testbench
[[goal]]
figure = "bench_inner_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_z_flits_per_cycle"
min = 0.5

[[goal]]
figure = "bench_inner_latency_cycles"
max = 10
