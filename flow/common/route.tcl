# Global routing
# The stage ends with 5_1_grt.odb; detailed routing is a stage of its own
# (detail_route.tcl), so that it restarts from the global route.

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/$::env(BLOCK)/clock.tcl

# Leave scan enables free in the flow's constraints
# A block's functional SDC holds its scan enable low unless this is set.
# Placement runs with it held, so that its utilization counts the
# netlist's own cells; from the tree on, the enable's net is buffered and
# its hold repaired for shift, while sign-off's functional mode keeps it
# held.
set flow_scan_free 1
set ::clock_tree_built 1
read_design $build/4_cts.odb $sdc_func
apply_repair_limits
set_propagated_clock [all_clocks]

# Set routing layers
# Only the kept tracks exist on the top layer (see the floorplan), so the
# router leaves the free ones to the level above.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Derate the upper layers by block
# A block that sets route_layer_adjustment derates those layers by its
# own figures in place of the stock one.
if {[info exists route_layer_adjustment]} {
  foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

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
refresh_budgets
report_timing_summary $build/5_1_grt_before_repair.timing

# Set the setup margin of the repairs on global route
# Extraction of the routed wires has read setup worse than the global
# route's estimate (by 26 ps on the top's route 4, and by 11 ps on slice
# routing 5 with the budgets read again), so a block can repair with a
# margin here.
set route_setup_margin 0
if {[info exists route_setup_margin_ps]} {
  set route_setup_margin $route_setup_margin_ps
}

# Repair on global route parasitics
# Wires that the route made long get buffers first, then setup and hold are
# repaired with the tree's margin, and the moved cells are routed again.
set before_repair [cell_masters]
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin_ps
global_route -start_incremental
legalize_repair $before_repair
global_route -end_incremental {*}$route_options -congestion_report_file $build/5_route_congestion_repair.rpt

# Repair setup and hold again on the legalized cells
# A block that sets route_second_pass repairs both once more on the new
# route, without removing buffers, so that the hold buffers stay. On one
# slice build the first pass's legalization had lengthened wires on paths
# it had just repaired, and this pass took setup from -87.6 to -75.8 ps.
if {[info exists route_second_pass] && $route_second_pass} {
  estimate_parasitics -global_routing
  refresh_budgets
  report_timing_summary $build/5_1_grt_first_pass.timing
  set before_repair [cell_masters]
  global_route -start_incremental
  repair_design {*}$repair_design_options
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $cts_hold_margin_ps
  legalize_repair $before_repair
  global_route -end_incremental {*}$route_options -congestion_report_file $build/5_route_congestion_repair2.rpt
}

# Repair setup again on the repaired route
# Hold buffers and legalization after the first repair can cost setup again.
# A block that sets route_setup_repair_again repairs setup once more, keeping
# the hold buffers in place, and routes the moved cells again. Hold is then
# repaired once more: on top route 8 this pass, after the first hold repair
# had reached +12 ps, left -5.2 ps at FF on APB scan paths.
if {[info exists route_setup_repair_again] && $route_setup_repair_again} {
  estimate_parasitics -global_routing
  refresh_budgets
  report_timing_summary $build/5_1_grt_before_second_repair.timing
  set before_repair [cell_masters]
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $cts_hold_margin_ps
  legalize_repair $before_repair
  global_route -end_incremental {*}$route_options -congestion_report_file $build/5_route_congestion_repair2.rpt
}
check_placement -verbose
global_connect

write_db $build/5_1_grt.odb
estimate_parasitics -global_routing
refresh_budgets
report_timing_summary $build/5_1_grt.timing
report_hold_summary $build/5_1_grt.hold
report_clock_arrival $build/5_1_grt.clock

# Stop on overflow
# The stage's database goes when it fails, so a copy is kept for inspection.
if {$route_overflow > 0} {
  write_db $build/5_1_grt_overflow.odb
  error "route: global routing left $route_overflow overflow, see $build/5_route_congestion.rpt"
}
