# Slice abstract and timing views

source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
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
read_db $build/3_place.odb

# Read the constraints without the clock port's driving cell
set ::views_sdc 1
read_sdc $sdc_func
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Write the timing model of this corner
write_timing_model -library_name rtr_slice_$corner $build/rtr_slice_$corner.lib
puts "views: wrote $build/rtr_slice_$corner.lib"

# Write the abstract once
# Obstructions follow the drawn shapes, so the free M6 tracks stay open to the top.
if {$corner eq "ss"} {
  write_abstract_lef $build/rtr_slice.lef
  puts "views: wrote $build/rtr_slice.lef"
}
