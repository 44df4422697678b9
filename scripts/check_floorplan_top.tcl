# Top floorplan check

# Usage, from the repository root:
#   openroad -no_init -exit scripts/check_floorplan_top.tcl
# FLOORPLAN_DB names the database (default build/rtr_top/3_place.odb),
# FLOORPLAN_CASE a Tcl file that edits it first, as the cases in tests/cases do,
# and FLOORPLAN_ITEMS the glob patterns of the items to judge (default all).

source flow/rtr_top/setup.tcl
source flow/common/scan.tcl
set database build/rtr_top/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
puts "check_floorplan_top: reading $database"
if {[catch {read_db $database} message]} {
  puts "FAIL database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "check_floorplan_top: applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

# Rules of the specification
set halo_um 10.0
set channel_um 12.0
set corner_um 10.0
set top_layer M7
set failures 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set items *
if {[info exists ::env(FLOORPLAN_ITEMS)]} {
  set items $::env(FLOORPLAN_ITEMS)
  puts "check_floorplan_top: judging $items"
}

proc result {name ok detail} {
  global failures items
  set chosen 0
  foreach pattern $items {
    if {[string match $pattern $name]} {
      set chosen 1
    }
  }
  if {!$chosen} {
    return
  }
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "... [llength $items] in all"
  }
  return [join $shown ", "]
}

# Check the flow's settings
result settings/top_layer [expr {$top_routing_layer eq $top_layer}] "signals route up to $top_routing_layer"
result settings/halo [expr {$phy_halo >= $halo_um}] "PHY halo of $phy_halo um"
result settings/channel [expr {$slice_channel <= $channel_um}] "slice channel of $slice_channel um"

# Find the PHY
set die [$block getDieArea]
set phys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtr_phy"} {
    lappend phys $inst
  }
}
if {[llength $phys] != 1} {
  result phy/count 0 "found [llength $phys] PHY instances"
  puts "check_floorplan_top: $failures failures"
  exit 1
}
set phy [lindex $phys 0]
set outline [$phy getBBox]
set ox1 [$outline xMin]
set oy1 [$outline yMin]
set ox2 [$outline xMax]
set oy2 [$outline yMax]
set halo [expr {round($halo_um * $dbu)}]
set hx1 [expr {$ox1 - $halo}]
set hy1 [expr {$oy1 - $halo}]
set hx2 [expr {$ox2 + $halo}]
set hy2 [expr {min($oy2 + $halo, [$die yMax])}]

# Check the PHY's place and orientation
set centre_off [um [expr {abs(($ox1 + $ox2) - ([$die xMin] + [$die xMax])) / 2}]]
result phy/place [expr {$oy2 == [$die yMax] && $centre_off < 1.0}] \
  [format "top edge %.3f um below the die's, %.3f um off centre" [um [expr {[$die yMax] - $oy2}]] $centre_off]
set north_pins {}
foreach iterm [$phy getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[[$iterm getBBox] yMin] != $oy1} {
    lappend north_pins [[$iterm getMTerm] getName]
  }
}
result phy/orientation [expr {[$phy getOrient] eq "R0" && [llength $north_pins] == 0}] \
  "[$phy getOrient], pins off the south edge: [llength $north_pins] [some $north_pins]"

# Check the halo for cells
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[overlaps [$inst getBBox] $hx1 $hy1 $hx2 $hy2]} {
    lappend intruders [$inst getName]
  }
}
result phy/halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the halo [some $intruders]"

# Collect the PHY's pin shapes by net
# Metal of ours may lie over the outline only inside a pin of its own net.
set pin_shapes {}
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      dict lappend pin_shapes [$net getName] [list [[$shape getTechLayer] getName] \
        [expr {$ox1 + [$shape xMin]}] [expr {$oy1 + [$shape yMin]}] \
        [expr {$ox1 + [$shape xMax]}] [expr {$oy1 + [$shape yMax]}]]
    }
  }
}

proc inside_pin {net layer x1 y1 x2 y2} {
  global pin_shapes
  if {![dict exists $pin_shapes $net]} {
    return 0
  }
  foreach shape [dict get $pin_shapes $net] {
    lassign $shape pin_layer px1 py1 px2 py2
    if {$pin_layer eq $layer && $x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
      return 1
    }
  }
  return 0
}

# Check supply straps over the PHY
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $ox1 $oy1 $ox2 $oy2]} {
        continue
      }
      set x1 [expr {max([$box xMin], $ox1)}]
      set y1 [expr {max([$box yMin], $oy1)}]
      set x2 [expr {min([$box xMax], $ox2)}]
      set y2 [expr {min([$box yMax], $oy2)}]
      if {[$box isVia] || ![inside_pin [$net getName] [[$box getTechLayer] getName] $x1 $y1 $x2 $y2]} {
        lappend straps [format "%s at %.2f %.2f" [$net getName] [um $x1] [um $y1]]
      }
    }
  }
}
result phy/straps [expr {[llength $straps] == 0}] "[llength $straps] supply shapes over the outline outside its pins [some $straps]"

# Check signal wires over the PHY and above the top layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wires {}
set high {}
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [$path_shape cget -layer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
      if {![overlaps $shape $ox1 $oy1 $ox2 $oy2]} {
        continue
      }
      set x1 [expr {max([$shape xMin], $ox1)}]
      set y1 [expr {max([$shape yMin], $oy1)}]
      set x2 [expr {min([$shape xMax], $ox2)}]
      set y2 [expr {min([$shape yMax], $oy2)}]
      if {[$shape isVia] || ![inside_pin [$net getName] [$layer getName] $x1 $y1 $x2 $y2]} {
        lappend wires "[$net getName] on [$layer getName]"
      }
    }
  }
}
result phy/wires [expr {[llength $wires] == 0}] "$routed routed nets, [llength $wires] shapes over the outline outside its pins [some $wires]"
result layers/wires [expr {[llength $high] == 0}] "[llength $high] signal shapes above $top_layer [some $high]"

# Check ports: sides, layers and none over the PHY
set sides {
  xm_* west ym_* west xp_* east yp_* east net_* south apb_* south
  zp_rx_clk north zm_rx_clk north z_tx_clk north
}
set wrong_side {}
set wrong_layer {}
set over_phy {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $ox1 $oy1 $ox2 $oy2]} {
        lappend over_phy $name
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend wrong_layer $name
      }
      set edge inner
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      }
      foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
          if {$edge ne $side} {
            lappend wrong_side "$name on $edge"
          }
          break
        }
      }
    }
  }
}
result ports/sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] ports off their edge [some $wrong_side]"
result ports/layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] signal ports above $top_layer [some $wrong_layer]"
result phy/bumps [expr {[llength $over_phy] == 0}] "[llength $over_phy] pins or bumps over the outline [some $over_phy]"

# Check the slices at the corners
set corner_margin [expr {round($corner_um * $dbu)}]
set slice_boxes {}
foreach {name orient corner} {u_slice_xm R0 north_west u_slice_ym MX south_west u_slice_xp MY north_east u_slice_yp R180 south_east} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result slices/$name 0 "missing"
    continue
  }
  set box [$inst getBBox]
  dict set slice_boxes $name $box
  set near_x [expr {[string match *west $corner] ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
  set near_y [expr {[string match north* $corner] ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
  result slices/$name [expr {[$inst getOrient] eq $orient && $near_x <= $corner_margin && $near_y <= $corner_margin}] \
    [format "%s, %.2f and %.2f um from the %s edges" [$inst getOrient] [um $near_x] [um $near_y] $corner]
}

# Check the channels
if {[dict size $slice_boxes] == 4} {
  set west_gap [um [expr {$hx1 - [[dict get $slice_boxes u_slice_xm] xMax]}]]
  set east_gap [um [expr {[[dict get $slice_boxes u_slice_xp] xMin] - $hx2}]]
  set west_rows [um [expr {[[dict get $slice_boxes u_slice_xm] yMin] - [[dict get $slice_boxes u_slice_ym] yMax]}]]
  set east_rows [um [expr {[[dict get $slice_boxes u_slice_xp] yMin] - [[dict get $slice_boxes u_slice_yp] yMax]}]]
  foreach {name gap} [list halo_west $west_gap halo_east $east_gap slices_west $west_rows slices_east $east_rows] {
    result channels/$name [expr {$gap >= 0 && $gap <= $channel_um}] [format "%.2f um" $gap]
  }
}

# Check the Z macros
# Each sits in the row under the halo, Z+ under the west half and Z- under
# the east half, upright with its pin edge facing a channel.
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set misplaced {}
set centre [expr {($ox1 + $ox2) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match $z_plus_pattern $name]} {
    set west 1
  } elseif {[string match $z_minus_pattern $name]} {
    set west 0
  } else {
    lappend misplaced "$name of no Z direction"
    continue
  }
  set gap [um [expr {$hy1 - [$box yMax]}]]
  if {$gap < 0 || $gap > 3.0 || [$box xMin] < $hx1 || [$box xMax] > $hx2} {
    lappend misplaced [format "%s %.2f um below the halo" $name $gap]
  }
  if {$west != ([$box xMax] <= $centre)} {
    lappend misplaced "$name on the wrong half"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend misplaced "$name in [$inst getOrient]"
    continue
  }

  # Measure the free space on the pin edge
  set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set free Inf
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$inst getOrient] eq "R0" && [$other_box xMax] <= $pin_x} {
      set free [expr {min($free, [um [expr {$pin_x - [$other_box xMax]}]])}]
    } elseif {[$inst getOrient] eq "MY" && [$other_box xMin] >= $pin_x} {
      set free [expr {min($free, [um [expr {[$other_box xMin] - $pin_x}]])}]
    }
  }
  if {$free < 8.0} {
    lappend misplaced [format "%s with %.2f um before its pins" $name $free]
  }
}
result macros/z [expr {[llength $macros] == 12 && [llength $misplaced] == 0}] \
  "[llength $macros] macros, [llength $misplaced] misplaced [some $misplaced]"

# Check the channels between neighbouring Z macros
set edges [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set widest 0
for {set i 1} {$i < [llength $edges]} {incr i} {
  set widest [expr {max($widest, [lindex $edges $i 0] - [lindex $edges $i-1 1])}]
}
result channels/z_macros [expr {[llength $edges] > 1 && [um $widest] <= $channel_um}] \
  [format "widest %.2f um between neighbouring Z macros" [um $widest]]

# Trace each scan chain to its clock domain
# A flop's domain is the clock port reached backwards through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst getFirstInput]
    } else {
      return "$master output"
    }
  }
  return "none"
}

# Find the next scan input behind a net
# Repair and hold buffers can hang the scan path on any branch of a
# buffer tree that also feeds functional logic, so every branch through
# buffers and inverters is searched, nearest first. Returns whether the
# net reaches the chain's scan_out port, and the next scan input pin.
proc next_scan_pin {net chain} {
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list 1 ""]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        return [list 0 $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
          dict set seen [[$output getNet] getName] 1
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list 0 ""]
}

set chains 0
set mixed {}
for {set chain 0} {$chain < 16} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend mixed "chain $chain has no scan_in"
    continue
  }
  set net [$start getNet]
  set roots {}
  set length 0
  set blocks 0
  set ended 0
  while {$length < 100000} {
    lassign [next_scan_pin $net $chain] ended next
    if {$ended} {
      break
    }
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr roots [clock_root [$inst findITerm core_clk]]
      incr blocks
      set output [$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]]
    } elseif {[string match SDFH* [$master getName]]} {
      dict incr roots [clock_root [$inst findITerm CLK]]
      incr length
      set output [$inst findITerm QN]
    } else {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
          break
        }
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  if {!$ended} {
    lappend mixed "chain $chain does not reach scan_out after $length flops"
  } elseif {[dict size $roots] != 1} {
    lappend mixed "chain $chain spans [dict keys $roots]"
  } else {
    incr chains
    puts "check_floorplan_top: chain $chain has $length flops and $blocks slices on [dict keys $roots]"
  }
}
result scan/chains [expr {[llength $mixed] == 0}] "$chains of 16 chains in one clock domain [some $mixed]"

# Find plain flops outside the synchronizer stages
set plain {}
set scanned 0
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    incr scanned
  } elseif {[scan_twin [[$inst getMaster] getName]] ne ""} {
    set synchronizer 0
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set synchronizer 1
      }
    }
    if {!$synchronizer} {
      lappend plain [$inst getName]
    }
  }
}
result scan/flops [expr {[llength $plain] == 0 && $scanned > 0}] \
  "$scanned scan flops, [llength $plain] plain flops outside synchronizer stages [some $plain]"

puts "check_floorplan_top: $failures failures"
if {$failures > 0} {
  exit 1
}
