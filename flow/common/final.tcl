# Fill, extraction and stream

source flow/common/setup.tcl
source flow/common/report.tcl
set flow_scan_free 1
set ::clock_tree_built 1
read_design $build/5_3_eco.odb $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill the rows
# Plain fillers only, in each threshold voltage so that every gap matches
# its neighbours' implant: decap cells placed after routing can break
# spacing to the wires.
set fillers {}
foreach tag [dict values $kit_vt_tag] {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database, DEF and netlist
# Extraction drops the router's patches, so these come first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers [list TAPCELL_ASAP7_75t_[dict get $kit_vt_tag [lindex $synth_vts 0]]]] \
  $build/6_final.v

# Stream the GDS
# Cell layouts come from the kit. A macro without a layout of its own stays
# an empty cell, which sign-off reads as a black box from its LEF. A
# hardened block's layout comes from its own GDS, named in block_gds.
set lefs [concat [list $kit_tech_lef] [kit_cell_lefs $synth_vts]]
foreach macro $macro_masters {
  lappend lefs $kit_dir/lef/$macro.lef
}
set empty_cells $macro_masters
set block_streams {}
if {[info exists block_views]} {
  dict for {name files} $block_views {
    lappend lefs [file normalize [dict get $files lef]]
    if {[info exists block_gds] && [dict exists $block_gds $name]} {
      lappend block_streams $name=[file normalize [dict get $block_gds $name]]
    } else {
      lappend empty_cells $name
    }
  }
}
set gds_files {}
foreach lef [kit_cell_lefs $synth_vts] {
  lappend gds_files $kit_dir/gds/[file rootname [string map {_1x_ _} [file tail $lef]]].gds
}
exec klayout -zz -rd tech_file=$kit_dir/KLayout/asap7.lyt -rd lef_files=[join $lefs ,] \
  -rd def_file=$build/6_final.def -rd gds_files=[join $gds_files ,] -rd design=$design \
  -rd empty_cells=[join $empty_cells ,] -rd block_gds=[join $block_streams ,] -rd out_file=$build/6_final.gds \
  -r flow/common/stream.py >@ stdout 2>@ stderr
puts "final: wrote $build/6_final.gds"

# Extract parasitics and read them at every corner
# The kit has one set of extraction rules, so each corner reads the same file.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/6_final.spef
}
refresh_budgets

# Report timing, clock arrival, area and the layout
report_timing_summary $build/6_final.timing
report_hold_summary $build/6_final.hold
report_clock_arrival $build/6_final.clock
report_utilization $build/6_final.utilization
report_picture $build/6_final.png
