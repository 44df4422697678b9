# Slice block settings

# Design
set design rtr_slice
set macro_masters {fakeregfile_128x64}
set macro_count 4
set clock_period_ps 888.8
set sdc_func constraints/rtr_slice.func.sdc


# Synthesis
# The first threshold voltage gives the flip-flops. SLVT stays in the mix
# because ABC picks it only where it is needed, and the share is reported.
set synth_vts {LVT RVT SLVT}

# The grant selects between the precomputed next read states.
set synth_keep_wires {u_select.move_entry u_select.move_valid u_select.stay_entry u_select.stay_valid}

# Floorplan
set core_utilization 0.54
set aspect_height_per_width 1.875
set place_growth 1.08
set core_margin_x 0.432
set core_margin_y 0.54
set group_center_y 0.5

# Fixed outline in um
# The slice of 643845f, around which the top is floorplanned. Its placed
# utilization is still judged against the specification's 54%.
set die_outline {67.392 125.280}

# Macro column centres in um, on the top's M7 straps (VSS every 8 um from
# 0.992 um and VDD from 4.992 um in the slice as the top places it), with
# 11.6 um of channel between the columns
set macro_column_x {24.992 44.992}
set top_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains {core_clk {0 1}}
set scan_skip_patterns {}
set scan_band 5.0

# Placement
set place_density 0.62

# Repair after placement
# Fanout is limited so that the late reset is split into a tree, and the
# slew margin keeps repaired drivers a fifth below Liberty's limit. On the
# worst path of one build at global route, a scan flop drove the CRC tree
# at 298 ps of slew, inside that limit.
set repair_max_fanout 24
set repair_slew_margin 20

# The reset reaches 148 loads, among them the route table's clock-gate
# enables, whose gates are clocked about 150 ps ahead of the registers
# that its budget counts from. Fanout repair strung its buffers in series
# (four, 230 ps at SS on routing 5), so placement gives it a tree of two
# levels, in groups of at most 20 loads.
set place_fanout_trees {rst_n 20 BUFx6f_ASAP7_75t_L}

# Routing
# Setup and hold are repaired twice at global route, and the repairs are
# legalized around locked cells.
set route_second_pass 1
set route_locked_legalization 1

# Over the macros M6 is the only horizontal layer, and their supply mesh
# takes a quarter of its kept tracks there. With the stock derating, nets
# that cross the macro columns turned under them, and global route left 83
# overflow at the mouth of the channel between the columns (M2, M3 and
# M5). M6 is the top layer, holds only kept tracks and no pins, and was 9%
# used, so it is derated by 10%, and M5 by 15%.
set route_layer_adjustment {M5 0.15 M6 0.10}

# Extraction read setup 11 ps worse than global route on routing 5, with
# the budgets read again, so the repairs there keep 10 ps in hand.
set route_setup_margin_ps 10

# The repair on the routed slice swaps threshold voltages only, which
# needs no new wire. Extraction of routing 5 read setup 50 ps worse than
# global route, on the reset into the table's clock gates and the credit
# hints. A full repair with buffers and a detailed route of the changed
# nets left 942,760 markers on the slice of 7084666 and then crashed
# (segmentation fault); the cause is not known.
set eco_repair swap
