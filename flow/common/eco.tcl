# Timing repair on the routed database

# Pass the route on unchanged where a block turns the repair off
source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
if {[info exists eco_repair] && [string is false -strict $eco_repair]} {
  file copy -force $::env(BUILD_DIR)/5_route.odb $::env(BUILD_DIR)/5_3_eco.odb

  # Date the copy now, since file copy keeps the route's time and make would
  # then take the copy as older than its stamp and repeat this stage
  file mtime $::env(BUILD_DIR)/5_3_eco.odb [clock seconds]
  puts "eco: repair turned off for $design, route passed on unchanged"
  exit
}

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/$::env(BLOCK)/clock.tcl
set flow_scan_free 1
set ::clock_tree_built 1
read_design $build/5_route.odb $sdc_func
apply_repair_limits
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]

# Extract the routed nets at every corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
refresh_budgets
report_timing_summary $build/5_3_eco_before.timing
report_hold_summary $build/5_3_eco_before.hold

# Swap threshold voltages only, where a block asks for it
# A cell's faster flavour has the same footprint and pins, so the routed
# wires stay valid and no detailed route follows. The incremental global
# route only keeps the router's view of the swapped cells in step.
if {[info exists eco_repair] && $eco_repair eq "swap"} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp
  global_route -end_incremental
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr swapped
    }
  }
  puts "eco: threshold voltages swapped on the routed wires, $swapped SLVT cells now"
  report_timing_summary $build/5_3_eco.timing
  write_db $build/5_3_eco.odb
  exit
}

# Record every cell's master and location
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Repair setup, then hold, on the extracted wires
# Setup is repaired by threshold voltage, size and pin swaps only, which
# make no new net: the buffering moves build their trees from global
# routes, which a detailed route no longer matches (RSZ-0074). Hold
# buffers get no extracted wire, so their delay is estimated low until
# the next extraction, which the final stage reports. Only new and
# resized cells move in the legalization that follows.
set before [cell_places]
set masters [cell_masters 1]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning
repair_timing -hold -hold_margin $cts_hold_margin_ps
legalize_repair $masters

# Take up the wires of every net at a changed cell
# The incremental global route gives those nets new guides, and the
# detailed router routes them again.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental
check_placement -verbose
global_connect

# Route the changed nets in detail
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build/5_3_eco_antennas.rpt
write_db $build/5_3_eco.odb
