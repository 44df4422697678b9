# Scan flop cut off from scan_en

# Bad input for scripts/scan_shift_sim.sh, applied to the database in memory
# after it is read. One scan flop half-way through the sorted names gets its
# SE pin from a tie-low cell, so the trace still finds every chain whole but
# that flop loads its functional input while shifting. The simulation must
# fail on the chain that holds it.
#   SCAN_EDIT=tests/cases/scan_enable_cut.tcl scripts/scan_shift_sim.sh rtr_slice

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]

# Tie the flop's scan enable low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $low
puts "scan_shift: case, SE of [$victim getName] tied low"
