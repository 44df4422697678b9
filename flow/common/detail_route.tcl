# Detailed routing

source flow/common/setup.tcl
source flow/common/report.tcl
set flow_scan_free 1
set ::clock_tree_built 1
read_design $build/5_1_grt.odb $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Route in detail
# The guides come from the global route stored with 5_1_grt.odb. A block
# that sets route_detail_iterations caps the router's passes, so that a
# route that stops converging ends with its markers in the report.
set detail_options {}
if {[info exists route_detail_iterations]} {
  set detail_options [list -droute_end_iter $route_detail_iterations]
}
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1 {*}$detail_options

# Check antennas
# The kit's technology LEF states no antenna rules, so repair_antennas has
# nothing to act on and is not run. The check still reads the routed nets.
check_antennas -report_file $build/5_route_antennas.rpt
write_db $build/5_route.odb
