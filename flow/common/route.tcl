# Routing

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/$::env(BLOCK)/clock.tcl
set ::clock_tree_built 1
read_design $build/4_cts.odb $sdc_func
set_propagated_clock [all_clocks]

# Set routing layers
# Only the kept tracks exist on the top layer (see the floorplan), so the
# router leaves the free ones to the level above.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Route globally
# A block that sets route_congestion_iterations caps the router's extra
# passes and keeps what overflow is left. The stage then stops after the
# global route's reports, ahead of detailed routing.
set route_options {}
if {[info exists route_congestion_iterations]} {
  set route_options [list -congestion_iterations $route_congestion_iterations -allow_congestion]
}
pin_access
tee -variable route_log [list global_route {*}$route_options \
  -congestion_report_file $build/5_route_congestion.rpt -verbose]
set route_overflow 0
if {[llength $route_options] > 0} {
  if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> route_overflow]} {
    error "route: no congestion report in the global route's output"
  }
  puts "route: $route_overflow overflow after global route"
}
estimate_parasitics -global_routing
report_timing_summary $build/5_1_grt_before_repair.timing

# Repair on global route parasitics
# Wires that the route made long get buffers first, then setup and hold are
# repaired with the tree's margin, and the moved cells are routed again.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin_ps
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
global_route -end_incremental {*}$route_options -congestion_report_file $build/5_route_congestion_repair.rpt

# Repair setup again on the repaired route
# Hold buffers and legalization after the first repair can cost setup again.
# A block that sets route_setup_repair_again repairs setup once more, keeping
# the hold buffers in place, and routes the moved cells again.
if {[info exists route_setup_repair_again] && $route_setup_repair_again} {
  estimate_parasitics -global_routing
  report_timing_summary $build/5_1_grt_before_second_repair.timing
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
  detailed_placement -max_displacement {1000 400}
  global_route -end_incremental {*}$route_options -congestion_report_file $build/5_route_congestion_repair2.rpt
}
check_placement -verbose
global_connect

write_db $build/5_1_grt.odb
estimate_parasitics -global_routing
report_timing_summary $build/5_1_grt.timing
report_hold_summary $build/5_1_grt.hold
report_clock_arrival $build/5_1_grt.clock

# Stop on overflow
if {$route_overflow > 0} {
  error "route: global routing left $route_overflow overflow, see $build/5_route_congestion.rpt"
}

# Route in detail
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF states no antenna rules, so repair_antennas has
# nothing to act on and is not run. The check still reads the routed nets.
check_antennas -report_file $build/5_route_antennas.rpt
write_db $build/5_route.odb
