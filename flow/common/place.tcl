# Placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
read_design $build/2_floorplan.odb $sdc_func
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Place globally
global_placement -density $place_density -timing_driven -routability_driven

# Stitch the scan chains by location
scan_stitch_chains $scan_chains $scan_band
report_check_constraints $build/3_place.constraints

# Buffer ports and repair drive strength
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
# Long-wire buffers on the PHY's nets can land deep in its halo, beyond the
# placer's default window of 100 rows, so the window is widened.
detailed_placement -max_displacement {1000 400}

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies and check the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_place.odb

# Report timing, area, threshold voltages and congestion
estimate_parasitics -placement
report_timing_summary $build/3_place.timing
report_utilization $build/3_place.utilization
report_threshold_voltages $build/3_place.vt
report_picture $build/3_place.png
report_congestion $build/3_place.congestion
