# Spoiled copy of the placed slice

# Read the placed slice and write a copy in which one buffer macro is turned
# so that its pins face away from the group, and one link input pin is moved
# to the north edge on M4. scripts/check_floorplan.tcl must fail on the copy
# (macro_pins_inward, pins_link and pin_layers).
#   openroad -exit tests/cases/check_floorplan_bad.tcl
#   CHECK_DB=build/rtr_slice/check_floorplan_bad.odb BLOCK=rtr_slice BUILD_DIR=build/rtr_slice \
#     openroad -exit scripts/check_floorplan.tcl

read_db build/rtr_slice/3_place.odb
set block [ord::get_db_block]

# Turn the first macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set orient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to $orient"
    break
  }
}

# Move a link pin to the north edge
set bterm [$block findBTerm "link_in_flit\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 48}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "moved link_in_flit\[0\] to the north edge"

write_db build/rtr_slice/check_floorplan_bad.odb
