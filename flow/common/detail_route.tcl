# Detailed routing

source flow/common/setup.tcl
source flow/common/report.tcl
set flow_scan_free 1
set ::clock_tree_built 1
read_design $build/5_1_grt.odb $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Route in detail
# The guides come from the global route stored with 5_1_grt.odb.
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

# Check antennas
# The kit's technology LEF states no antenna rules, so repair_antennas has
# nothing to act on and is not run. The check still reads the routed nets.
check_antennas -report_file $build/5_route_antennas.rpt
write_db $build/5_route.odb
