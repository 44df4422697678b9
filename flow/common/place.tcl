# Placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
read_design $build/2_floorplan.odb $sdc_func
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Fanout trees for wide inputs
# The repair of fanout strings buffers one behind another, each taking about
# twenty loads: the slice's reset reached its last loads through four
# buffers in series (230 ps at SS on routing 5). A port named here gets a
# tree of two levels instead: its loads are split by location, halving the
# longer side each time, into groups of at most group_size, and each group
# gets one buffer at its centre, driven straight from the port.
proc fanout_tree_groups {loads group_size} {
  if {[llength $loads] <= $group_size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
    [fanout_tree_groups [lrange $sorted $half end] $group_size]]
}

proc build_fanout_tree {port group_size cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "place: port $port for a fanout tree has no net"
  }

  # Take out the buffers that placement's timing repair left behind the port
  while 1 {
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
    if {[llength $buffers] == 0} {
      break
    }

    # Check the count, since remove_buffers takes every buffer in the design
    # when a name does not match
    set before [llength [$block getInsts]]
    remove_buffers {*}$buffers
    if {[llength [$block getInsts]] != $before - [llength $buffers]} {
      error "place: removing the buffers behind $port removed [expr {$before - [llength [$block getInsts]]}] cells, not [llength $buffers]"
    }
  }
  fanout_tree_on_net [[$bterm getNet] getName] $port $group_size $cell
}

proc fanout_tree_on_net {net_name tag group_size cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [get_nets $net_name]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "place: load [get_full_name $pin] of $tag has no location"
    }
    lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set groups [fanout_tree_groups $loads $group_size]
  if {[llength $groups] < 2} {
    puts "place: $tag drives [llength $loads] loads, no tree needed"
    return
  }
  set index 0
  foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lappend pins [lindex $load 0]
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set count [llength $group]
    set name fanout_${tag}_$index
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -buffer_name $name \
      -net_name ${name}_net -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    incr index
  }
  puts "place: $tag drives [llength $loads] loads through a tree of $index buffers"
}

# Place globally
global_placement -density $place_density -timing_driven -routability_driven

# Stitch the scan chains by location
scan_stitch_chains $scan_chains $scan_band
report_check_constraints $build/3_place.constraints

# Build the fanout trees that the block names
if {[info exists place_fanout_trees]} {
  foreach {port group_size cell} $place_fanout_trees {
    build_fanout_tree $port $group_size $cell
  }
}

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
