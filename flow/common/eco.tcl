# Timing repair on the routed database

# Pass the route on unchanged where a block turns the repair off
source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
if {[info exists eco_repair] && [string is false -strict $eco_repair]} {
  file copy -force $::env(BUILD_DIR)/5_route.odb $::env(BUILD_DIR)/5_3_eco.odb

  # Date the copy now, since file copy keeps the route's time and make would
  # then take the copy as older than its stamp and repeat this stage
  file mtime $::env(BUILD_DIR)/5_3_eco.odb [clock seconds]
  puts "eco: repair turned off for $design, route passed on unchanged"
  exit
}

source flow/common/setup.tcl

# Apply the chosen swaps to the route
# A block that sets eco_hold_margin_ps reads the timing here as well, from
# the first session's parasitics, so that hold can be repaired with buffers
# after the swaps.
if {[info exists ::env(ECO_APPLY)]} {
  source flow/$::env(BLOCK)/clock.tcl
  set swaps_only [info exists ::env(ECO_SWAPS_ONLY)]
  set eco_hold [expr {[info exists eco_hold_margin_ps] && !$swaps_only}]
  if {$eco_hold} {
    set flow_scan_free 1
    set ::clock_tree_built 1
    read_design $build/5_route.odb $sdc_func
    apply_repair_limits
    set_propagated_clock [all_clocks]
  } else {
    read_db $build/5_route.odb
  }
  set block [ord::get_db_block]
  set swaps [open $build/5_3_eco.swaps]
  set count 0
  foreach line [split [read $swaps] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      error "eco: cannot swap $name to $master"
    }
    $inst swapMaster $cell
    incr count
  }
  close $swaps
  puts "eco: $count threshold-voltage swaps applied to the routed wires"

  # Repair hold with buffers
  # The routed wires come from the first session's extraction; a new
  # buffer's wires are estimated until the final stage extracts them. Only
  # new and resized cells move in the legalization, and every net at a new
  # or moved cell is routed again below. On route 5 hold at FF fell from
  # -2.5 ps at global route to -9.9 ps on the extracted wires, at the PHY's
  # transmit data and at scan inputs.
  set reroute_nets [dict create]
  if {$eco_hold} {
    foreach corner {ss tt ff} {
      read_spef -corner $corner $build/5_3_eco_before.spef
    }
    refresh_budgets
    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set masters [cell_masters 1]
    global_route -start_incremental

    # Buffer only a route that misses hold
    # Each detailed route after buffers sweeps the whole top for 20 minutes
    # a pass and can stop with DRT-1231, so a route that meets hold on its
    # extracted wires, after the swaps, keeps them.
    # Slowing the missing path's cell with the most setup slack by its
    # threshold voltage was tried on route 7's one missing endpoint and left
    # hold at -6.8 ps against -2.2 ps before, so it is not used.
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold_worst < 0} {
      repair_timing -hold -hold_margin $eco_hold_margin_ps
      legalize_repair $masters
    } else {
      puts [format "eco: hold met on the extracted route after the swaps (%.1f ps), no hold buffers" $hold_worst]
    }
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
      }
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute_nets [$net getName] $net
        }
      }
    }
    puts "eco: $changed cells added or moved by hold repair, [dict size $reroute_nets] nets to route again"
  }

  # Take up the wires of the nets at the router's last markers
  # A block that sets eco_reroute_markers routes them again, with the rest
  # of the wiring in place.
  if {!$swaps_only && [info exists eco_reroute_markers] && $eco_reroute_markers} {
    set marker_nets [dict create]
    set report [open $build/5_route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {![regexp {^\s*srcs:} $line]} {
        continue
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          error "eco: marker net $name is not in the database"
        }
        dict set marker_nets [$net getName] $net
      }
    }
    close $report
    puts "eco: [dict size $marker_nets] nets at the router's markers to route again"
    set reroute_nets [dict merge $reroute_nets $marker_nets]
  }

  # Take up the nets at pins where an earlier attempt's router stopped
  if {!$swaps_only && [file exists $build/5_3_eco.access_pins]} {
    set channel [open $build/5_3_eco.access_pins]
    foreach pin [split [read $channel] "\n"] {
      if {[string trim $pin] eq ""} {
        continue
      }
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set term_name [string range $pin [expr {$slash + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: pin $pin without access point is not in the database"
      }
      set iterm [$inst findITerm $term_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin without access point has no net"
      }
      set net [$iterm getNet]
      if {![$net isSpecial]} {
        dict set reroute_nets [$net getName] $net
      }
    }
    close $channel
    puts "eco: nets at pins without access point taken up as well, [dict size $reroute_nets] nets in all"
  }

  # Route the taken-up nets again
  if {[dict size $reroute_nets] > 0} {
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    if {!$eco_hold} {
      global_route -start_incremental
    }
    dict for {name net} $reroute_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    check_placement -verbose
    global_connect
    puts "eco: [dict size $reroute_nets] nets taken up"
    detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1 -droute_end_iter 10
    check_antennas -report_file $build/5_3_eco_antennas.rpt
  } elseif {$eco_hold} {
    global_route -end_incremental
  }
  write_db $build/5_3_eco.odb
  exit
}

source flow/common/report.tcl
source flow/$::env(BLOCK)/clock.tcl
if {[file exists flow/$::env(BLOCK)/eco.tcl]} {
  source flow/$::env(BLOCK)/eco.tcl
}
set flow_scan_free 1
set ::clock_tree_built 1
read_design $build/5_route.odb $sdc_func
apply_repair_limits
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]

# Extract the routed nets at every corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}
refresh_budgets
report_timing_summary $build/5_3_eco_before.timing
report_hold_summary $build/5_3_eco_before.hold

# Swap threshold voltages only, where a block asks for it
# A cell's faster flavour has the same footprint and pins, so the routed
# wires stay valid. Extraction drops the router's patches from this
# session's database, so the swaps are written out and applied to the
# route in a session of its own, which extracts nothing. On slice routing 6
# the database written from the extracting session failed sign-off with
# 11,000 routing markers and two opens.
if {[info exists eco_repair] && $eco_repair eq "swap"} {
  # The incremental global route only keeps the swaps from crashing the
  # router's callbacks (swapMaster, segmentation fault without it).
  set before [cell_masters 1]
  global_route -start_incremental

  # Slow the clock leaves of early port registers
  # Sign-off holds each port register's clock arrival within a limit of
  # the mean over its clock's port registers at SS. A block that sets
  # eco_port_early_ps gives each leaf buffer that clocks a port register
  # more than that ahead of the mean on the extracted wires the next slower
  # threshold voltage of the same footprint, a round at a time, before the
  # setup swaps, so that those see it. A leaf already at the slowest one is
  # reported and left.
  if {[info exists eco_port_early_ps]} {
    set flops [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        dict set flops [get_full_name $pin] $pin
      }
    }
    set port_flops [port_register_clock_pins $flops]
    set slower [dict create SL L L R]
    for {set round 1} {$round <= 2} {incr round} {
      sta::worst_slack_cmd max
      set arrivals [dict create]
      dict for {name pin} $port_flops {
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        dict lappend arrivals $clock [list $pin [dict get [clock_arrival_at $pin] ss]]
      }
      set leaves [dict create]
      dict for {clock entries} $arrivals {
        set times [lmap entry $entries {lindex $entry 1}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        foreach entry $entries {
          lassign $entry pin time
          if {$mean - $time <= $eco_port_early_ps} {
            continue
          }
          set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
          if {$driver eq "NULL"} {
            error "eco: early port register [get_full_name $pin] has no clock driver"
          }
          set inst [$driver getInst]
          dict set leaves [$inst getName] [list $inst [get_full_name $pin] [expr {$mean - $time}]]
        }
      }
      if {[dict size $leaves] == 0} {
        break
      }
      set words {}
      dict for {name entry} $leaves {
        lassign $entry inst pin early
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem tag] || ![dict exists $slower $tag]} {
          puts [format "eco: leaf %s (%s) of %s, %.1f ps early, has no slower flavour" $name $master $pin $early]
          continue
        }
        set cell [[ord::get_db] findMaster $stem[dict get $slower $tag]]
        if {$cell eq "NULL"} {
          error "eco: no master $stem[dict get $slower $tag] for leaf $name"
        }
        $inst swapMaster $cell
        lappend words [format "%s %s to %s (%s, %.1f ps early)" $name $master [$cell getName] $pin $early]
      }
      if {[llength $words] == 0} {
        break
      }
      puts "eco: round $round slowed [llength $words] clock leaves of early port registers: [join $words {, }]"
    }
  }

  # Skew the worst setup paths by the threshold voltage of clock buffers
  # A late launching register or an early capture is fixed at its clock:
  # a block that sets eco_skew_paths takes that many of the worst setup
  # endpoints, and for each tries the next faster flavour of the clock
  # buffers up to eco_skew_levels above the launching instance and the
  # next slower one above the capturing instance, hardened blocks' clock
  # pins included. A swap stays only where it raises the worst setup slack
  # by 0.2 ps, or keeps it and raises the total by 1 ps, without lowering
  # the total setup slack, and either keeps the worst and total hold slack
  # (a met hold stays met) or, where hold is already missed, loses less
  # hold slack than it gains setup slack, worst and total alike. On route
  # 14's extracted wires, slowing the leaf copy that clocks u_slice_xp and
  # u_slice_yp gave 11.8 ps of setup for 0.2 ps of hold, which the first
  # rule, without the trade, undid. Otherwise the swap is undone, and
  # the step stops if the undone swap does not give the timing back, as
  # on parasitics that a swap makes the tool estimate again. Two rounds.
  if {[info exists eco_skew_paths]} {
    set faster [dict create R L L SL]
    set slower [dict create SL L L R]
    proc eco_clock_buffers {inst levels} {
      set buffers {}
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
          lappend nets $net
        }
      }
      for {set level 0} {$level < $levels} {incr level} {
        set above {}
        foreach net $nets {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set buffer [$driver getInst]
          if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
          }
          lappend buffers $buffer
          foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              lappend above [$iterm getNet]
            }
          }
        }
        set nets $above
      }
      return $buffers
    }
    proc eco_slacks {} {
      return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    }
    set skewed 0
    for {set round 1} {$round <= 2} {incr round} {
      lassign [eco_slacks] wns tns whs ths
      set candidates [dict create]
      foreach path_end [find_timing_paths -path_delay max -group_path_count $eco_skew_paths \
          -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
        foreach {side ladder} [list startpoint $faster endpoint $slower] {
          set inst [[sta::sta_to_db_pin [get_property $path_end $side]] getInst]
          foreach buffer [eco_clock_buffers $inst $eco_skew_levels] {
            if {![dict exists $candidates [$buffer getName]]} {
              dict set candidates [$buffer getName] [list $buffer $ladder]
            }
          }
        }
      }
      set words {}
      dict for {name entry} $candidates {
        lassign $entry buffer ladder
        set master [$buffer getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem tag] || ![dict exists $ladder $tag]} {
          continue
        }
        set cell [[ord::get_db] findMaster $stem[dict get $ladder $tag]]
        if {$cell eq "NULL"} {
          error "eco: no master $stem[dict get $ladder $tag] for clock buffer $name"
        }
        $buffer swapMaster $cell
        lassign [eco_slacks] w t h th
        set hold_kept [expr {$whs >= 0 ? $h >= 0 : $h >= $whs}]
        set traded [expr {$whs < 0 && $h < $whs && $w - $wns > $whs - $h && $t - $tns >= $ths - $th}]
        if {($w > $wns + 0.2 || ($w >= $wns && $t > $tns + 1.0)) && $t >= $tns
            && (($hold_kept && $th >= $ths) || $traded)} {
          lappend words [format "%s %s to %s (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" $name [$master getName] \
            [$cell getName] $wns $w $whs $h]
          lassign [list $w $t $h $th] wns tns whs ths
          incr skewed
        } else {
          $buffer swapMaster $master
          puts [format "eco: skew tried %s %s to %s: setup %.1f (total %.1f), hold %.1f (total %.1f); undone" \
            $name [$master getName] [$cell getName] $w $t $h $th]
          # An undone swap must give the timing back as it was
          lassign [eco_slacks] w t h th
          if {abs($w - $wns) > 0.05 || abs($h - $whs) > 0.05} {
            puts [format "eco: skew stopped, timing after the undone swap reads setup %.1f and hold %.1f ps against %.1f and %.1f" \
              $w $h $wns $whs]
            set skew_stopped 1
            break
          }
        }
      }
      puts "eco: skew round $round, [dict size $candidates] clock buffers tried, [llength $words] kept: [join $words {, }]"
      if {[llength $words] == 0 || [info exists skew_stopped]} {
        break
      }
    }
    lassign [eco_slacks] wns tns whs ths
    puts [format "eco: %d clock buffer swaps for skew; setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
      $skewed $wns $tns $whs $ths]
  }

  repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_last_gasp
  global_route -end_incremental
  set swaps [open $build/5_3_eco.swaps w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne $master} {
      puts $swaps [list [$inst getName] $master]
      incr count
    }
  }
  close $swaps
  puts "eco: $count threshold-voltage swaps chosen on the extracted wires"
  report_timing_summary $build/5_3_eco.timing

  # Apply them in a session of its own, again if its detailed route stops
  # The router can stop with DRT-1231 on a pin without an access point, on
  # a net that the repair did not touch: route 6's repair stage stopped so
  # at a scan input of the PHY's transmit data register. The nets at those
  # pins are then taken up as well and the session runs again. On route 7
  # each of two attempts stopped so at a new scan pin, 10 and 35 minutes
  # into its detailed route, so after the second the swaps are applied
  # alone, in a session without hold buffers, marker nets or detailed
  # route, and the stage says so; hold and the markers are then left to
  # sign-off. Any other failure ends the stage.
  set access_file $build/5_3_eco.access_pins
  file delete -force $access_file
  for {set attempt 1} {1} {incr attempt} {
    set apply_log $build/5_3_eco_apply$attempt.log
    set failed [catch {exec env ECO_APPLY=1 openroad -no_init -threads $::env(THREADS) -exit \
      flow/common/eco.tcl > $apply_log 2>@1} message]
    set channel [open $apply_log]
    set text [read $channel]
    close $channel
    puts -nonewline $text
    if {!$failed} {
      break
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      error "eco: the session applying the repair failed (attempt $attempt): $message"
    }
    if {$attempt >= 2} {
      puts "eco: attempt $attempt stopped at [llength $pins] pins without access point: $pins"
      puts "eco: FALLBACK, the swaps are applied alone, without hold buffers or marker nets routed again"
      exec env ECO_APPLY=1 ECO_SWAPS_ONLY=1 openroad -no_init -threads $::env(THREADS) -exit \
        flow/common/eco.tcl >@ stdout 2>@ stderr
      break
    }
    set channel [open $access_file a]
    foreach pin $pins {
      puts $channel $pin
    }
    close $channel
    puts "eco: attempt $attempt stopped at [llength $pins] pins without access point: $pins"
  }
  exit
}

# Record every cell's master and location
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Repair setup, then hold, on the extracted wires
# Setup is repaired by threshold voltage, size and pin swaps only, which
# make no new net: the buffering moves build their trees from global
# routes, which a detailed route no longer matches (RSZ-0074). Hold
# buffers get no extracted wire, so their delay is estimated low until
# the next extraction, which the final stage reports. Only new and
# resized cells move in the legalization that follows.
set before [cell_places]
set masters [cell_masters 1]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning
repair_timing -hold -hold_margin $cts_hold_margin_ps
legalize_repair $masters

# Take up the wires of every net at a changed cell
# The incremental global route gives those nets new guides, and the
# detailed router routes them again.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental
check_placement -verbose
global_connect

# Route the changed nets in detail
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build/5_3_eco_antennas.rpt
write_db $build/5_3_eco.odb
