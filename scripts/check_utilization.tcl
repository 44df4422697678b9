# Slice utilization check

# Read the database
# CHECK_DB names it, and CHECK_CASE a Tcl file that edits it in memory
# first, as the cases in tests/cases do.
set database $::env(CHECK_DB)
puts "check_utilization: reading $database"
if {[catch {read_db $database} message]} {
  puts "FAIL database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)]} {
  puts "check_utilization: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Sum cell and macro areas
# Cells, taps and macros count, as in the floorplan's sizing and the
# placement report. Fillers and decaps fill what is left once routed, so
# they do not.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
puts [format "check_utilization: %d cells of %.1f um2, macros %.1f um2, core %.1f um2, die %.1f um2" \
  $cells $cell_area $macro_area $core_area $die_area]
puts [format "check_utilization: %.1f%% of the die, for comparison" \
  [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]

# Judge the share of the core
# The specification gives the slice's utilization as 54%, a sizing target
# rather than a ceiling, so the placed slice must round to it: at least
# 53.5% and below 54.5%.
set target_pct 54.0
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization: [$block getName] has no core or no cells"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%s: %.1f%% of the core, target %.0f%% (53.5%% to 54.5%%)" [$block getName] $utilization $target_pct]
if {$utilization < $target_pct - 0.5 || $utilization >= $target_pct + 0.5} {
  puts "FAIL utilization: $detail"
  exit 1
}
puts "PASS utilization: $detail"
