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
set macro_channel 10.0
set group_center_x 0.5
set group_center_y 0.5
set top_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains {core_clk {0 1}}
set scan_skip_patterns {}
set scan_band 5.0

# Placement
set place_density 0.62
