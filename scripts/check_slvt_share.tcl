# SLVT share check

# Read the database
# CHECK_DB names it, and CHECK_CASE a Tcl file that edits it in memory
# first, as the cases in tests/cases do.
set database $::env(CHECK_DB)
puts "check_slvt_share: reading $database"
if {[catch {read_db $database} message]} {
  puts "FAIL database: $message"
  exit 1
}
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
  puts "check_slvt_share: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Count logic cells by threshold voltage
# Taps, fillers and decaps are physical cells of one flavour and would
# dilute the share, so only logic cells count. Macros are not cells.
set limit_pct 28.0
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "check_slvt_share: %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}

# Judge the share
set failed 0
if {[llength $unknown]} {
  puts "FAIL vt_names: [llength $unknown] cells of no known threshold voltage, such as [lrange [lsort -unique $unknown] 0 4]"
  set failed 1
}
if {$total == 0} {
  puts "FAIL slvt_share: no logic cells in [$block getName]"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set detail [format "%s: %.1f%% SLVT of %d logic cells, at most %.0f%%" [$block getName] $share $total $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL slvt_share: $detail"
  set failed 1
} else {
  puts "PASS slvt_share: $detail"
}
exit $failed
