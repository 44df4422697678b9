# Top placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
read_design $build/2_floorplan.odb $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
repair_design -max_wire_length $repair_max_wire_length_um

# Buffer the slices' request pins
# A request leaves a slice and its grant returns to every slice in the same
# cycle, over more than 100 um each way. The slice's view gives its
# clock-to-output at the load on the pin, so a buffer right at each request
# pin keeps that load to one input, and timing repair sizes the buffer for
# the long wire behind it. insert_buffer is given names because it crashes
# while making its own. It numbers the buffer and its net alike, so the two
# names differ: a netlist cannot hold a wire and an instance of one name.
foreach slice [get_cells -filter "ref_name == rtr_slice" *] {
  foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
    if {[regexp {/xbar_req_(valid|port|vc)} [get_full_name $pin]]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $loop_buffer \
        -buffer_name loop_request -net_name loop_request_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

# Buffer the slices' grant pins
# The slice's view gives the grant pin a scalar setup time, taken with a
# BUFx4 driving the pin. On route 5 the grant reached the pin with 212 ps of
# slew at SS, and flat timing read the grant loop 43 ps worse than the view
# did, most of it in the slice's input buffer. A buffer right at each grant
# pin gives the pin the slew that the view assumes, and the long wire's
# cost is then timed in the top.
foreach slice [get_cells -filter "ref_name == rtr_slice" *] {
  set pin [get_pins [get_full_name $slice]/xbar_grant]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $loop_buffer \
    -buffer_name loop_grant -net_name loop_grant_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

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

# Report timing, area and threshold voltages
estimate_parasitics -placement
report_timing_summary $build/3_place.timing
report_utilization $build/3_place.utilization
report_threshold_voltages $build/3_place.vt
report_picture $build/3_place.png

# Route globally as a trial
# The iterations are capped so that a placement that cannot route stops
# within minutes and still writes its congestion report.
tee -file $build/3_place.congestion -quiet [list global_route -allow_congestion -verbose \
  -congestion_iterations $trial_route_iterations -congestion_report_file $build/3_place_congestion.rpt]
puts "report: [exec grep -A 12 {Final congestion report} $build/3_place.congestion | tr \\n {;}]"
