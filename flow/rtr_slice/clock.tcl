# Slice clock tree settings

# Tree cells
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer M5

# Sink clusters
# Many registers sit behind the RTL's clock gates, so clusters stay small
# and close to keep the gated branches balanced against the free ones. At
# 40 um one leaf spanned a buffer macro, with flops on both sides, and its
# clock slew reached 68 ps at TT.
set cts_cluster_size 20
set cts_cluster_diameter 20

# Macro clock pins
# The buffer macros' wclk and rclk are taken off the clock before the tree
# is built and joined to a leaf of the register tree after it, because the
# tree builder would otherwise put them on a separate macro tree clocked
# well ahead of the flops.
set cts_macro_clock_pins {wclk rclk}

# Hold margin
# Hold inside the slice can read a few ps worse in flat timing across both
# levels than in the slice alone, so the slice repairs hold with a margin.
# Routing 5 repaired to +6.0 ps at FF on global route and read -2.2 ps on
# two scan inputs after extraction, so the margin is 10 ps.
set cts_hold_margin_ps 10

# Held inputs
# Placement holds the scan enable low, so its port and net are left
# unbuffered there. The tree stage buffers them, because the shift mode
# times the enable at every flop.
set cts_held_inputs {scan_en}
