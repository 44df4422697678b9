# Top block settings

# Design
set design rtr_top
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set clock_port core_clk
set clock_period_ps 888.8
set sdc_func constraints/rtr_top.func.sdc
set sdc_shift constraints/rtr_top.shift.sdc

# Hardened slice and PHY views
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/rtr_slice"}]
set block_views [dict create \
  rtr_phy [dict create lef views/rtr_phy.lef \
    ss views/rtr_phy_ss.lib tt views/rtr_phy_tt.lib ff views/rtr_phy_ff.lib] \
  rtr_slice [dict create lef $slice_views/rtr_slice.lef \
    ss $slice_views/rtr_slice_ss.lib tt $slice_views/rtr_slice_tt.lib ff $slice_views/rtr_slice_ff.lib]]

# Read the slice and PHY views with the kit's
# The shared setup reads the kit's views only. In OpenROAD these follow as
# soon as its corners are defined, ahead of any netlist or database.
if {[info commands define_corners] ne "" && [trace info execution define_corners] eq ""} {
  trace add execution define_corners leave {apply {args {uplevel #0 source flow/rtr_top/views.tcl}}}
}

# Synthesis
set synth_vts {LVT RVT SLVT}
set synth_clock_gate_min_flops 0
# The late crossbar grant selects between the Z queues' precomputed read states.
set synth_keep_wires {}
foreach direction {p m} {
  foreach state {granted denied} {
    foreach signal {read address valid vc take} {
      lappend synth_keep_wires u_z_rx_$direction.${state}_$signal
    }
  }
}

# Floorplan
# Slices stand this far inside the die for the port buffers; channels are
# the specification's 12 um at most, and the channels between north and
# south slices stay free of cells for 10 um past their mouths.
set slice_margin 4.32
set slice_channel 12.0
set channel_mouth 10.0
set phy_halo 10.0
set core_margin 0.54
set z_lane_pitch 50.0
set z_plus_pattern {u_z_*_p.*}
set z_minus_pattern {u_z_*_m.*}
set z_macro_channel 11.5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set top_routing_layer M7

# Scan
set scan_chains {core_clk {8 9 10 11} zp_rx_clk {12} zm_rx_clk {13} z_tx_clk {14} apb_clk {15}}
# Keep the synchronizer stages plain: rtr_sync instances, whose names end
# in sync, and the rtr_reset_sync instances.
set scan_skip_patterns {*sync.stage* u_*_reset.stage* u_apb_regs.u_core_alive.stage*}
set scan_band 5.0

# Placement
set place_density 0.60
set loop_buffer BUFx6f_ASAP7_75t_L
set trial_route_iterations 10

# Repair limits
# Global-route parasitics put the configuration bus, one driver per bit to
# all four slices, under the 320 ps slew limit, while extraction of the
# routed top read up to 460 ps, so repair keeps a wide slew margin.
set repair_slew_margin 45

# Fanout is limited as well. On route 4 a crossbar select net of 71 loads,
# driven by one BUFx5, read 333.5 ps of slew on the extracted wires after
# passing at global route.
set repair_max_fanout 32

# Placement also breaks long wires. On route 12 one placement buffer drove a
# net of 190 um that passed global route and read 384 ps of slew at SS on the
# extracted route, nearly the same at every corner, so the wire set it.
set repair_max_wire_length_um 120

# Routing
# Global routing stops after this many extra passes, so that a placement
# that cannot route fails within minutes and keeps its congestion report.
set route_congestion_iterations 20

# Each pass of the detailed router over the whole top takes 20 to 45
# minutes while thousands of markers remain, so the passes are capped.
set route_detail_iterations 30

# The repair on the routed top swaps threshold voltages only. A repair with
# buffers would send the router over the whole top again, which costs as
# much as the first detailed route, while a swap keeps every wire.
set eco_repair swap

# Route 4 ended its detailed route with 8 markers at one slice's edge, so
# the repair stage takes up the nets at the markers and routes them again.
set eco_reroute_markers 1

# Hold buffers at global route cost the grant loop setup again, so setup
# is repaired a second time after them.
set route_setup_repair_again 1

# Extraction read setup 26 ps worse than global route on route 4, so the
# repairs there keep 20 ps in hand.
set route_setup_margin_ps 20

# Stream
# The routed slice's layout is merged into the GDS. The PHY has none of its
# own and stays an empty cell, as do the register files.
set slice_gds [expr {[info exists ::env(SLICE_GDS)] ? $::env(SLICE_GDS) : "build/rtr_slice/6_final.gds"}]
set block_gds [dict create rtr_slice $slice_gds]
