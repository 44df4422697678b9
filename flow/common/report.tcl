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

# Hold at every corner
proc report_hold_summary {file} {
  set channel [open $file w]
  puts $channel [format "worst hold slack (all corners): %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach corner {ss tt ff} {
    set corner_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts $channel [format "worst hold slack at %s: %.1f ps" $corner $corner_slack]
  }
  puts $channel [format "total negative hold slack: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $channel
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  puts "report: [exec head -5 $file | tr \\n {;}]"
}

# Rising clock arrival at a register clock pin, by corner
# The early and late arrivals are averaged, as the port budgets count them.
proc clock_arrival_at {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend times $corner [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  dict for {corner values} $times {
    dict set times $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $times
}

# Clock pins of the port registers
# Port registers are those that an input reaches or that start a path to
# an output, scan ports included, as sign-off counts them. The scan enable
# is left out, since the flow times it as an input and it reaches every
# flop.
proc port_register_clock_pins {flops} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set port_flops [dict create]
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[dict exists $flops [get_full_name $pin]]} {
      dict set port_flops [get_full_name $pin] $pin
    }
  }
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      if {[dict exists $flops [get_full_name $clock_pin]]} {
        dict set port_flops [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $port_flops
}

# Clock insertion and spread at every register and at the port registers
# Macro clock pins are listed on their own, and the clock pins of other
# hardened blocks in a group for each block and pin name.
proc report_clock_arrival {file} {
  global macro_masters
  sta::worst_slack_cmd max
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flops [get_full_name $pin] $pin
  }
  set macro_pins {}
  set block_pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [string map {\\ ""} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      if {$master in $macro_masters} {
        lappend macro_pins $pin
      } else {
        dict lappend block_pins $master/[get_property $pin lib_pin_name] $pin
      }
    }
  }
  set port_flops [port_register_clock_pins $flops]

  set channel [open $file w]
  puts $channel [format "%-14s %-6s %6s %8s %8s %8s %8s" group corner pins min mean max spread]
  set groups [list registers [dict values $flops] port_registers [dict values $port_flops] macro_pins $macro_pins]
  dict for {name pins} $block_pins {
    lappend groups $name $pins
  }
  foreach {group pins} $groups {
    set times [dict create]
    foreach pin $pins {
      dict for {corner time} [clock_arrival_at $pin] {
        dict lappend times $corner $time
      }
    }
    foreach corner [lsort [dict keys $times]] {
      set values [dict get $times $corner]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $channel [format "%-14s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $group $corner [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  close $channel
  puts "report: clock arrival (ps)\n[exec cat $file]"
}
