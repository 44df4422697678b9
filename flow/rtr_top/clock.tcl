# Top clock tree settings

# Tree cells
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_wire_layer M5

# Sink clusters
# Leaves of 30 um gave the ungated register tree 250 ps of delay buffers
# ahead of it, 200 ps behind the gated leaves, and hold repair then took
# 14,400 buffers against 2,207 with leaves of 40 um on route 5.
set cts_cluster_size 20
set cts_cluster_diameter 40

# Clock gate and slice clusters
# The tree builder clusters clock gates with the slices' clock pins, by
# default four at a time over 360 um, which left the gates' clock pins on
# wires of about 290 um. Close clusters keep those wires short.
set cts_macro_cluster_size 10
set cts_macro_cluster_diameter 50

# Slice clock pins
# Each slice's core_clk pin stays a sink of the core_clk tree. The tree
# builder reads the insertion that the slice's view gives the pin as its
# clock tree path and reaches the pin that much earlier, so that the
# slices' registers line up with the top's.

# Far slice clock pins
# A slice's clock pin more than 20 um from its leaf gets a copy of that
# leaf beside it.
set cts_block_pin_reach_um 20

# SRAM clock pins
# The Z macros' wclk and rclk are taken off the clock before the tree is
# built and joined to a leaf of the register tree after it, because the
# tree builder would otherwise clock them from a macro tree of their own,
# well ahead of the registers that write and read them.
set cts_macro_clock_pins {wclk rclk}

# Early write clocks
# The Z macros' writers sit behind clock gates, whose leaves came 40 to
# 100 ps before the ungated leaf copy at the macro, and the macro asks for
# 50 ps of hold. Each write clock is therefore fed from higher up the tree
# while hold on these pins is missed and setup allows the step.
set cts_macro_early_pins {wclk {wen_in waddr_in wdata_in wmask_in}}

# PHY clock pins
# The PHY adds a fixed 120 ps inside, which does not scale with corner while
# our tree does, so its view asks for 140 ps of transmit hold at tx_clk.
# The pins are taken off their clocks before the tree is built and joined
# to the clock ports' nets after it, ahead of every tree buffer, which is
# the earliest they can be clocked. Hold repair at FF covers the rest on
# the transmit bits, and setup into the PHY at SS keeps several hundred ps.
# Receive data, 500 ps after rx_clk, still lands well inside the period.
set cts_port_clock_pins {tx_clk rx_clk_p rx_clk_m}

# Early port registers
# On route 5 the last flop of scan chain 11, on a gated leaf, reached sign-off
# 62 ps ahead of the core clock's mean over its 529 port registers, against
# a limit of 44.4 ps. Port registers more than 20 ps early at the tree get
# tree buffers on their clock pins. With 30 ps, the network port's receive
# registers stayed unbuffered on route 12 and read 45.3 ps early at sign-off
# at SS, so the routed wires add at least 15 ps to the tree's estimate.
# With 20 ps none was delayed on route 13, and the same registers read
# 44.6 ps early at sign-off against 44.4 ps, so the routed wires add at
# least 25 ps there; 12 ps keeps 7 ps in hand.
set cts_port_early_ps 12

# Hold margin
# Hold across the slice boundary can read a few ps worse in flat timing
# across both levels than against the slice's views. Hold at FF also fell
# from -4.8 ps (19 ps in all) at global route to -6.9 ps (552 ps in all) on
# the extracted route, which gets no repair of its own.
set cts_hold_margin_ps 12

# Held inputs
# The functional constraints hold the scan enable low, so placement left its
# port unbuffered. It reaches every flop and the four slices, and the shift
# mode times it there.
set cts_held_inputs {scan_en}

# Hold repair on the routed top
# The repair stage adds no hold buffers on the routed top: on route 13 its
# session with 104 hold buffers stopped twice, once on memory and once
# with DRT-1231 at a scan input, and its detailed route passes took 8 to
# 16 minutes each over the whole top, so that stage applied its threshold
# swaps alone. Hold at FF on the extracted route is left to sign-off, and
# the tree's margin above is what holds it at global route.

# Early clock gates
# The tree builder reaches clock gates at about the slices' clock pin time,
# without their gated branches, so that on route 7 the registers behind
# gates came 78 ps ahead of the ungated ones at SS on the mean, and those
# behind the network port's head gate 120 ps ahead. Gates whose registers
# come more than this ahead get tree buffers in front of their clock pins;
# a BUFx4 there adds about 20 ps at SS.
# On route 7 each gate's gap read 26 ps larger on the extracted route than on
# the tree's placement estimate, by the median over the 38 gates that the
# first round moved (16 to 59 ps), so that much is added to the estimate.
set cts_gate_balance_ps 15
set cts_gate_buffer_ps 20
set cts_gate_route_ps 26

# Gates whose registers came late on route 13
# On route 13's extracted route at SS, the registers behind seven gates
# came 20.8 to 28.1 ps after the mean of the core clock's 10,981 registers
# (501.3 ps), where one buffer in front of a gate adds about 27 ps: the
# network port's head gate (+22.7 ps), whose request registers start the
# worst setup path into a slice's xbar_grant, the inner crossbar's input
# gates 0 (+28.1 ps), whose flit registers' scan inputs missed hold at FF,
# 3 (+21.6) and 5 (+22.0) and output gate 3 (+20.8), and the network
# port's route table entries 60 (+22.4) and 63 (+25.9). Each of them reads
# the route's share one buffer smaller, so that it gets one buffer less.
set cts_gate_route_adjust_ps {
  u_net_port.u_head_gate.u_icg -20
  u_inner_xbar.g_input[0].u_gate.u_icg -20
  u_inner_xbar.g_input[3].u_gate.u_icg -20
  u_inner_xbar.g_input[5].u_gate.u_icg -20
  u_inner_xbar.g_output[3].u_gate.u_icg -20
  u_net_port.u_config.g_entry[60].u_gate.u_icg -20
  u_net_port.u_config.g_entry[63].u_gate.u_icg -20
}

# Wide leaves
# Leaves are routed mostly on M2 and M3, where 20 registers over 53 um
# beside the PHY read 80.5 ps of clock slew at TT on route 7 against 60 ps.
# Leaves whose pins span more than this are split in two.
set cts_leaf_span_um 45
