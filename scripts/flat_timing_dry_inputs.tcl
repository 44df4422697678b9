# Placed stand-ins for the flat timing inputs

# Writes a netlist and placement estimates of the parasitics into
# DRY_OUT/layout and DRY_OUT/parasitics, laid out as a sign-off output folder,
# so that scripts/flat_timing.sh --dry can be tried before any level is
# routed. None of it is a sign-off input.

source flow/common/kit.tcl
set database $::env(CHECK_DB)
set out $::env(DRY_OUT)
puts "flat_timing_dry_inputs: reading $database"
read_db $database
set block [ord::get_db_block]
file mkdir $out/layout $out/parasitics

# Write the netlist without physical cells, as sign-off does
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v
puts "flat_timing_dry_inputs: wrote $out/layout/final.v"

# Estimate parasitics from the placement
# The estimate needs the cells' timing views; one corner serves both files.
foreach lib [kit_libs SS {LVT RVT SLVT}] {
  read_liberty $lib
}
foreach lib [list views/rtr_phy_ss.lib $kit_lib_dir/fakeregfile_128x64.lib $kit_lib_dir/fakeregfile_64x64.lib] {
  read_liberty $lib
}
source $kit_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "flat_timing_dry_inputs: wrote $out/parasitics/SS.spef and FF.spef (placement estimates)"
