# Floorplan and scan check

source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/common/scan.tcl
if {[info exists ::env(CHECK_DB)]} {
  set input $::env(CHECK_DB)
} else {
  set input $::env(BUILD_DIR)/3_place.odb
}
puts "check_floorplan: reading $input"
read_db $input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

# Record one result
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Outline
# The height is a whole number of row pairs and lies 0.096 um above a
# multiple of 0.192 um; the width is a whole number of 0.432 um.
set height [$die dy]
set width [$die dx]
set pair [expr {round(2 * $kit_row_height * $dbu)}]
set group [expr {round(0.192 * $dbu)}]
set ok [expr {$height % $pair == 0 && $height % $group == $group / 2 && $width % round(0.432 * $dbu) == 0}]
check outline $ok "die [um $width] x [um $height] um, [expr {double($height) / $pair}] row pairs"

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
set target [expr {100.0 * $core_utilization}]
check utilization [expr {abs($utilization - $target) <= 3.0}] \
  [format "%.1f%% of the core, target %.0f%% within 3 points" $utilization $target]

# Macro count, placement and spacing
check macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] macros, $macro_count expected"
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check macro_placed/[$inst getName] [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && $inside}] \
    "[$inst getPlacementStatus] at [um [$box xMin]] [um [$box yMin]], inside the core: $inside"
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    lassign [lindex $boxes $j] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr overlaps
    }
  }
}
check macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Macro pins face the group's centre
set group_x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set group_x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set group_center [expr {($group_x0 + $group_x1) / 2.0}]
set west_edges {}
set east_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_x0 {}
  set pin_x1 {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend pin_x0 [$pin xMin]
    lappend pin_x1 [$pin xMax]
  }
  set pin_center [expr {([tcl::mathfunc::min {*}$pin_x0] + [tcl::mathfunc::max {*}$pin_x1]) / 2.0}]
  set pin_side [expr {$pin_center < $center ? "west" : "east"}]
  set inward [expr {$center < $group_center ? "east" : "west"}]
  check macro_pins_inward/[$inst getName] [expr {$pin_side eq $inward}] \
    "[$inst getOrient], pins on its $pin_side edge, group centre to its $inward"
  if {$center < $group_center} {
    lappend west_edges [$box xMax]
  } else {
    lappend east_edges [$box xMin]
  }
}
if {[llength $west_edges] && [llength $east_edges]} {
  set channel [expr {[tcl::mathfunc::min {*}$east_edges] - [tcl::mathfunc::max {*}$west_edges]}]
  check macro_channel [expr {$channel > 0 && $channel <= 12 * $dbu}] "[um $channel] um between the columns, at most 12"
} else {
  check macro_channel 0 "the macros do not form two columns"
}
set margin_west [expr {$group_x0 - [$core xMin]}]
set margin_east [expr {[$core xMax] - $group_x1}]
check macro_group_between [expr {$margin_west >= 5 * $dbu && $margin_east >= 5 * $dbu}] \
  "[um $margin_west] um of logic to the west (link side), [um $margin_east] um to the east (crossbar side)"

# Pin sides and layers
# Link pins lie on the west edge. Crossbar pins lie at the inner corner:
# the south half of the east edge or the east half of the south edge.
# Other signal pins lie on the inner (south or east) edges.
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {link {} xbar {} other {} layer {}}
set counts {link 0 xbar 0 other 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    dict lappend misplaced other "$name (no pin)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set west [expr {[$box xMin] == [$die xMin]}]
      set east [expr {[$box xMax] == [$die xMax]}]
      set south [expr {[$box yMin] == [$die yMin]}]
      set north [expr {[$box yMax] == [$die yMax]}]
      if {($west || $east) && $layer ne $pin_layer_horizontal || ($south || $north) && $layer ne $pin_layer_vertical} {
        dict lappend misplaced layer "$name ($layer)"
      }
      if {[string match link_* $name]} {
        dict incr counts link
        if {!$west} {
          dict lappend misplaced link $name
        }
      } elseif {[string match xbar_* $name]} {
        dict incr counts xbar
        set corner_east [expr {$east && [$box yMax] <= $half_y}]
        set corner_south [expr {$south && [$box xMin] >= $half_x}]
        if {!$corner_east && !$corner_south} {
          dict lappend misplaced xbar $name
        }
      } else {
        dict incr counts other
        if {!$south && !$east} {
          dict lappend misplaced other $name
        }
      }
    }
  }
}
foreach group {link xbar other} {
  set wrong [dict get $misplaced $group]
  check pins_$group [expr {[llength $wrong] == 0}] \
    "[dict get $counts $group] pins, [llength $wrong] misplaced [lrange $wrong 0 4]"
}
set wrong [dict get $misplaced layer]
check pin_layers [expr {[llength $wrong] == 0}] \
  "$pin_layer_horizontal on west and east, $pin_layer_vertical on south and north, [llength $wrong] wrong [lrange $wrong 0 4]"

# M6 tracks
# The slice keeps two tracks of every three (0.016 and 0.080 um in each
# 0.192 um) and leaves the third to the top.
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
set patterns {}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
  lassign [$grid getGridPatternY $i] origin count step
  lappend patterns [list [expr {$origin % round(0.192 * $dbu)}] $step]
}
set expected [list [list [expr {round(0.016 * $dbu)}] [expr {round(0.192 * $dbu)}]] \
  [list [expr {round(0.080 * $dbu)}] [expr {round(0.192 * $dbu)}]]]
check m6_tracks [expr {[lsort $patterns] eq [lsort $expected]}] \
  "M6 track patterns (offset, step in dbu) [lsort $patterns], expected [lsort $expected]"

# M6 shapes clear of the top's tracks
# A shape blocks a top track if it comes within a wire's half width and
# the spacing (0.016 + 0.032 um) of it.
set period [expr {round(0.192 * $dbu)}]
set reserved [expr {round(0.144 * $dbu)}]
set keep [expr {round(0.048 * $dbu)}]
proc blocks_top_track {y0 y1} {
  global period reserved keep
  set first [expr {(($y0 - $reserved - $keep) / $period) * $period + $reserved}]
  for {set y $first} {$y - $keep < $y1} {incr y $period} {
    if {$y + $keep > $y0 && $y - $keep < $y1} {
      return 1
    }
  }
  return 0
}
set blocking 0
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        incr shapes
        incr blocking [blocks_top_track [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    incr shapes
    incr blocking [blocks_top_track [$box yMin] [$box yMax]]
  }
}
check m6_top_tracks_free [expr {$blocking == 0}] "$blocking of $shapes M6 supply and blockage shapes cover a top track"

# Routing layers
# Signal wires do not exist yet in a placed database; a routed one is not
# judged here.
set top_layer [$tech findLayer $top_routing_layer]
set above 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr above
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr above
      }
    }
  }
}
check top_layer [expr {$top_routing_layer eq "M6" && $above == 0}] \
  "top routing layer $top_routing_layer, $above pins or supply shapes above it"
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
check unrouted [expr {$wired == 0}] "$wired nets with signal wires (this check reads placed databases only)"

# Scan flops
set plain {}
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_is_flop $inst]} {
    lappend scan $inst
  } elseif {[scan_twin $master] ne ""} {
    set skip 0
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend plain [$inst getName]
    }
  }
}
check scan_flops [expr {[llength $plain] == 0 && [llength $scan] > 0}] \
  "[llength $scan] scan flops, [llength $plain] plain flops outside synchronizers [lrange $plain 0 3]"

# Scan and test enables reach scan_en
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_is_flop $inst] || [string match ICG* $master]} {
    if {[scan_clock_root [$inst findITerm SE]] ne "scan_en"} {
      lappend stray [$inst getName]
    }
  }
}
check scan_enables [expr {[llength $stray] == 0}] "[llength $stray] scan or test enables not driven from scan_en [lrange $stray 0 3]"

# Next stage of a chain: the scan flop whose SI a net reaches through buffers
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[chain_next [$output getNet]]
      }
    }
  }
  return $found
}

# Does a net reach a port through buffers
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# Trace each chain from scan_in to scan_out
set seen [dict create]
dict for {root numbers} $scan_chains {
  foreach number $numbers {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set length 0
    set domains {}
    set problem ""
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        set problem "chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set next [chain_next $net]
      if {[llength $next] > 1} {
        set problem "chain forks at net [$net getName]"
        break
      }
      if {[llength $next] == 0} {
        if {![reaches_port $net "scan_out\[$number\]"]} {
          set problem "chain ends at net [$net getName] away from scan_out\[$number\]"
        }
        break
      }
      set last [lindex $next 0]
      if {[dict exists $seen [$last getName]]} {
        set problem "[$last getName] is in two chains or a loop"
        break
      }
      dict set seen [$last getName] $number
      incr length
      dict set domains [scan_clock_root [$last findITerm CLK]] 1
      set net [[$last findITerm QN] getNet]
    }
    set ending [expr {$last eq "" ? "" : [$last getName]}]
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern $ending]} {
        set problem "chain ends on synchronizer stage $ending"
      }
    }
    set single [expr {[dict keys $domains] eq [list $root]}]
    check scan_chain_$number [expr {$problem eq "" && $length > 0 && $single}] \
      "$length flops on clock [dict keys $domains] (expected $root) $problem"
  }
}
set unchained [expr {[llength $scan] - [dict size $seen]}]
check scan_coverage [expr {$unchained == 0}] "[dict size $seen] of [llength $scan] scan flops in chains"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
