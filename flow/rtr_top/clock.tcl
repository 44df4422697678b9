# Top clock tree settings

# Tree cells
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer M5

# Sink clusters
set cts_cluster_size 20
set cts_cluster_diameter 40

# Slice clock pins
# Each slice's core_clk pin stays a sink of the core_clk tree. The slice's
# view gives its own insertion delay as the pin's clock tree path, and the
# tree builder reaches the pin that much earlier, so that the slices'
# registers line up with the top's. Build the tree on views of the routed
# slice: the placed slice's view has 51 ps of insertion and a 1.45 pF pin.

# SRAM clock pins
# The Z macros' wclk and rclk are taken off the clock before the tree is
# built and joined to a leaf of the register tree after it, because the
# tree builder would otherwise clock them from a macro tree of their own,
# well ahead of the registers that write and read them.
set cts_macro_clock_pins {wclk rclk}

# PHY clock pins
# The PHY adds a fixed 120 ps inside, which does not scale with corner while
# our tree does, so its view asks for 140 ps of transmit hold at tx_clk. A
# pin balanced with the z_tx_clk registers would need more than 100 ps of
# delay on each of the 256 transmit bits at FF. These pins are taken off
# their clocks before the tree is built and joined to the clock port's net
# after it, ahead of every tree buffer, and hold repair at FF covers the
# rest. Setup into the PHY at SS keeps several hundred ps, and receive data,
# 500 ps after rx_clk, still lands well inside the period.
set cts_phy_clock_pins {tx_clk rx_clk_p rx_clk_m}

# Hold margin
# Hold across the slice boundary can read a few ps worse in flat timing
# across both levels than against the slice's views.
set cts_hold_margin_ps 6
