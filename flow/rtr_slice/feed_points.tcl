# Slice supply feed points

# Writes the [power] sources of the slice's sign-off configuration: each
# point where an M7 strap of the top crosses an M6 supply pin of the same
# rail, in the coordinates of the slice copy named by FEED_INSTANCE.
# Run as: FEED_DB=build/rtr_top/2_floorplan.odb FEED_INSTANCE=u_slice_xm
#   FEED_OUT=build/rtr_slice/feed_points.toml openroad -no_init -exit flow/rtr_slice/feed_points.tcl
read_db $::env(FEED_DB)
set out [open $::env(FEED_OUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $::env(FEED_INSTANCE)]
if {$inst eq "NULL"} {
  error "feed_points: no instance $::env(FEED_INSTANCE)"
}
set master [$inst getMaster]
set box [$inst getBBox]
puts "feed_points: [$inst getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]"

# Map a point of the top into the slice
# Only the unmirrored placement is handled, so that the points need no
# transform beyond the origin.
if {[$inst getOrient] ne "R0"} {
  error "feed_points: [$inst getName] is placed [$inst getOrient]; name a copy placed R0"
}

foreach net_name {VDD VSS} {
  # Collect the slice's M6 pins of this rail
  set rows {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] eq "M6"} {
        lappend rows [list [expr {([$geometry yMin] + [$geometry yMax]) / 2}] [$geometry xMin] [$geometry xMax]]
      }
    }
  }

  # Collect the top's M7 straps of this rail over the slice
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
        lappend columns [expr {$x - [$box xMin]}]
      }
    }
  }
  set columns [lsort -integer -unique $columns]

  # Print a point at each crossing, a line for each strap
  # Straps over the macros span the macro only, so a column counts where
  # it lies over the strap, and a point where two straps overlap counts once.
  puts "feed_points: $net_name [llength $rows] straps x [llength $columns] columns"
  set lines {}
  set count 0
  set seen [dict create]
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row y low high
    set points {}
    foreach x $columns {
      if {$x < $low || $x > $high || [dict exists $seen $x $y]} {
        continue
      }
      dict set seen $x $y 1
      incr count
      lappend points [format {["M6", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $points] > 0} {
      lappend lines [join $points ", "]
    }
  }
  puts "feed_points: $net_name $count points"
  puts $out "sources.$net_name = \[\n  [join $lines ",\n  "],\n\]"
}
close $out
puts "feed_points: wrote $::env(FEED_OUT)"
