# Top hand-off views

source flow/common/kit.tcl
source flow/rtr_top/setup.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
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
foreach {name files} $block_views {
  read_lef [dict get $files lef]
}
foreach lib [kit_libs [string toupper $corner] $synth_vts] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $kit_lib_dir/$macro.lib
}
foreach {name files} $block_views {
  read_liberty [dict get $files $corner]
}
read_db $::env(HANDOFF_DB)

# Read the constraints without the clock ports' driving cells
set ::views_sdc 1
set ::clock_tree_built 1
read_sdc $sdc_func

# Extract the routed top
source $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $handoff/rtr_top_$corner.spef
read_spef $handoff/rtr_top_$corner.spef
puts "handoff: wrote $handoff/rtr_top_$corner.spef"

# Write the timing model of this corner
write_timing_model -library_name rtr_top_$corner $handoff/rtr_top_$corner.lib
puts "handoff: wrote $handoff/rtr_top_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "ss"} {
  write_abstract_lef $handoff/rtr_top.lef
  write_verilog $handoff/rtr_top.v
  puts "handoff: wrote $handoff/rtr_top.lef and $handoff/rtr_top.v"
}
