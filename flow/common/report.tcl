# Stage reports

# Fail on constraints that leave paths untimed
proc report_check_constraints {file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $file
  set channel [open $file]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    puts $findings
    error "report: constraint findings in $file"
  }
  puts "report: constraints complete"
}

# Timing at the slow corner
proc report_timing_summary {file} {
  set slack [sta::worst_slack_cmd max]
  set channel [open $file w]
  puts $channel [format "worst setup slack (all corners): %.1f ps" [sta::time_sta_ui $slack]]
  foreach corner {ss tt ff} {
    set corner_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    puts $channel [format "worst setup slack at %s: %.1f ps" $corner $corner_slack]
  }
  puts $channel [format "total negative setup slack: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $channel
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -scenes ss -group_path_count 40 -format end -digits 1 >> $file
  puts "report: [exec head -5 $file | tr \\n {;}]"
}

# Cells by threshold voltage, and the SLVT share
proc report_threshold_voltages {file} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set channel [open $file w]
  dict for {vt count} $counts {
    puts $channel [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $channel
  puts "report: [exec cat $file | tr \\n {;}]"
}

# Utilization of the core by cells, taps and macros
proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
    if {[regexp {^(SDFH|DFFHQN)} [$master getName]]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set die [$block getDieArea]
  set channel [open $file w]
  puts $channel [format "die: %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  puts $channel [format "cells: %d (%d flops), %.1f um2" $cells $flops $cell_area]
  puts $channel [format "macros: %.1f um2" $macro_area]
  puts $channel [format "core: %.1f um2" $core_area]
  puts $channel [format "utilization: %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $channel
  puts "report: [exec cat $file | tr \\n {;}]"
}

# Congestion from a trial global route
proc report_congestion {file} {
  set route [list global_route -allow_congestion -congestion_report_file [file rootname $file].rpt -verbose]
  tee -file $file -quiet $route
  puts [exec grep -A 14 "Final congestion report" $file]
}

# Picture of the layout
proc report_picture {file} {
  save_image -width 320 -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
  puts "report: picture in $file"
}
