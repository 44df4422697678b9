# Broken top floorplan

# Move a standard cell into the PHY halo
set block [ord::get_db_block]
set phy_box [[$block findInst u_phy] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$phy_box xMin] + 20000}] [expr {[$phy_box yMin] - 4000}]
    break
  }
}

# Turn the X+ slice upright
set slice [$block findInst u_slice_xp]
$slice setPlacementStatus PLACED
$slice setOrient R0

# Move a link port to the south edge
set pin [lindex [[$block findBTerm xp_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 200000 0 200024 500

# Lay a VDD strap over the PHY
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M8] [$phy_box xMin] [expr {[$phy_box yMin] + 20000}] \
  [$phy_box xMax] [expr {[$phy_box yMin] + 21600}] STRIPE
