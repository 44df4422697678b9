# Slice abstract and timing views

source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read one corner only
# With several corners loaded, every view gets the slow clock-to-output.
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $synth_vts] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}
foreach lib [kit_libs [string toupper $corner] $synth_vts] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $kit_lib_dir/$macro.lib
}
read_db $::env(VIEWS_DB)

# Find whether the slice is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read the constraints without the clock port's driving cell
# On the routed slice the tree is built, so the clock is propagated and
# the port budgets count from its mean arrival.
set ::views_sdc 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func

# Extract the routed slice, or estimate the placed one
source $kit_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views/rtr_slice_$corner.spef
  read_spef $views/rtr_slice_$corner.spef
  puts "views: parasitics extracted from $::env(VIEWS_DB)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: parasitics estimated on $::env(VIEWS_DB)"
}

# Write the timing model of this corner
write_timing_model -library_name rtr_slice_$corner $views/rtr_slice_$corner.lib
puts "views: wrote $views/rtr_slice_$corner.lib"

# Write the abstract once
# Obstructions follow the drawn shapes, so the free M6 tracks stay open to the top.
if {$corner eq "ss"} {
  write_abstract_lef $views/rtr_slice.lef
  puts "views: wrote $views/rtr_slice.lef"
}
