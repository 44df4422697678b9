# Scan chain cut in the middle

# Bad input for the scan/chains item of scripts/check_floorplan_top.tcl,
# applied to the database in memory after it is read. The scan input of one
# top scan flop, half-way through the sorted names, moves to a net of its
# own driven by a tie-low cell, so that its chain no longer reaches scan_out.
#   FLOORPLAN_ITEMS="scan/*" FLOORPLAN_CASE=tests/cases/scan_chain_cut.tcl \
#     openroad -no_init -exit scripts/check_floorplan_top.tcl
set block [ord::get_db_block]

# Pick the flop
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]

# Tie its scan input low
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_chain_case_tie]
set low [odb::dbNet_create $block scan_chain_case_low]
[$tie findITerm L] connect $low
set input [$victim findITerm SI]
$input disconnect
$input connect $low
puts "check_floorplan_top: case, SI of [$victim getName] tied low"
