# Signal wire over the PHY

# Bad input for scripts/check_floorplan_top.tcl (FLOORPLAN_CASE). One signal
# net gets an M7 wire across the middle of the PHY outline, where no metal of
# ours may lie, so phy/wires must fail.

set block [ord::get_db_block]
set outline [[$block findInst u_phy] getBBox]
set net [[$block findBTerm apb_irq] getNet]
set x [expr {([$outline xMin] + [$outline xMax]) / 2}]

# Replace the net's route on a routed database, since a net holds one wire
set old_wire [$net getWire]
if {$old_wire ne "NULL"} {
  odb::dbWire_destroy $old_wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x [expr {[$outline yMin] - 2000}]
$encoder addPoint $x [expr {[$outline yMax] - 2000}]
$encoder end
puts "phy_outline_wire: [$net getName] crosses the PHY on M7"
