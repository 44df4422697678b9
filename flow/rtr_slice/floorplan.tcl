# Slice floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl

read_design $build/1_synth.v $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each tie output its own cell
# This comes before the buffers go, because a tie cell can drive a buffer.
set vt [dict get $kit_vt_tag [lindex $synth_vts 0]]
foreach {cell port} [list TIEHIx1_ASAP7_75t_$vt H TIELOx1_ASAP7_75t_$vt L] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Drop synthesis buffers
# Placement repairs drive strength with the real wire lengths.
remove_buffers

# Size the core from the netlist
# The area counts the scan twins that replace the flops and an allowance
# for port buffers, repair buffers and taps, so that the placed slice
# lands at the target utilization.
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$vt]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
set scan_growth [expr {double([$scan_flop getArea] - [$plain_flop getArea]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[scan_twin [$master getName]] ne ""} {
    incr flops
  }
}
set placed_area [expr {($cell_area + $flops * $scan_growth) * $place_growth + $macro_area}]
set core_area [expr {$placed_area / $core_utilization}]
puts [format "floorplan: %.0f um2 of cells, %d flops, %.0f um2 of macros, %.0f um2 of core" \
  $cell_area $flops $macro_area $core_area]

# Shape the outline
# The height is a whole number of row pairs, so that mirrored copies stay
# on the top's rows, and lies 0.096 um above a multiple of 0.192 um, so
# that a copy mirrored about x leaves the same M6 tracks to the top (see
# the tracks below). The width is a whole number of 0.432 um, the common
# pitch of the site, M3 and M5.
set pair [expr {2 * $kit_row_height}]
set height [expr {sqrt($core_area * $aspect_height_per_width) + 2 * $core_margin_y}]
set die_height [expr {(round(($height / $pair - 8) / 16.0) * 16 + 8) * $pair}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin_x}]

# Keep the fixed outline
# Once the top is floorplanned around the slice, a block that sets
# die_outline keeps it, and the sized outline is only reported.
if {[info exists die_outline]} {
  puts [format "floorplan: sized die %.3f x %.3f um, kept at %.3f x %.3f um" $die_width $die_height {*}$die_outline]
  lassign $die_outline die_width die_height
}
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Make routing tracks
# Every third M6 track is left out, so the top can route over the slice
# there: the slice keeps the tracks at 0.016 and 0.080 um in each 0.192 um,
# and the top takes the one at 0.144 um.
source $kit_dir/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.192
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.080 -y_pitch 0.192

# Place the buffer macros
# The four macros form a 2x2 group with their pin edges facing each other
# across a channel, where the logic that writes and reads them is placed.
# The west column is mirrored, so its pins (on the macro's left edge) face
# east. Macro k holds flit bits 64k to 64k+63 and sits in the order south
# west, south east, north west, north east, so bits rise toward the north
# like the pins on the crossbar edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != $macro_count} {
  error "floorplan: expected $macro_count buffer macros, found [llength $macros]"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Snap macro origins to 2.16 um vertically (rows and M4 tracks, so the pins
# sit on tracks) and to the site horizontally.
# Each column is centred on one of the top's M7 straps, so that the strap
# feeds the macros' middle and the two straps of the other rail 4 um either
# side of it lie over the same macros. With the straps off centre, a
# macro's far edge lay 6 to 8 um from the nearest feed of a rail.
set row_step [expr {ceil($macro_height / 2.16) * 2.16}]
set group_height [expr {$row_step + $macro_height}]
set group_y [expr {round(($die_height * $group_center_y - $group_height / 2) / 2.16) * 2.16}]
lassign $macro_column_x west_center east_center
set group_x [expr {round(($west_center - $macro_width / 2) / 0.054) * 0.054}]
set east_x [expr {round(($east_center - $macro_width / 2) / 0.054) * 0.054}]
foreach name $macros x [list $group_x $east_x $group_x $east_x] \
    y [list $group_y $group_y [expr {$group_y + $row_step}] [expr {$group_y + $row_step}]] \
    orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orient]
}

# Place pins
# Link pins run along the west edge: inputs on its north half, outputs on
# its south half. Crossbar pins sit at the inner corner, all on the south
# half of the east edge, which faces the top's crossbar: the request and
# grant handshake and the credits nearest the corner, then the request
# flit and the crossbar output. On the south edge the buses would have to
# leave sideways through the narrow channel between the north and south
# slices. Configuration, clock, reset and scan pins take the west half of
# the south edge. Each group is spread evenly over its stretch in bit
# order, one pin per track position.
# Each pin is 0.384 um long, and the outer 0.24 um of it is the top's to
# reach: a blockage along each pin edge keeps the slice's own wiring off the
# layers above and below the pin layer there (see the edge blockages below).
# With 0.192 um pins the slice's wires and vias came up under the whole pin,
# its abstract merged them into one obstruction reaching 18 nm from the edge,
# and the top's router left shorts there (route 9: an LVS short and 8
# markers at u_slice_ym's east edge).
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set pin_length 0.384
set pin_reach 0.24

proc place_pin_group {names edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  if {$edge eq "south"} {
    set layer $pin_layer_vertical
    set size [list 0.024 $::pin_length]
  } else {
    set layer $pin_layer_horizontal
    set size [list $::pin_length 0.024]
  }
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 0.096} {
    error "floorplan: [llength $names] pins do not fit in $from to $to um of the $edge edge"
  }
  set i 0
  foreach name $names {
    set along [expr {round(($from + ($i + 0.5) * $step - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      west {set location [list [expr {$::pin_length / 2}] $along]}
      east {set location [list [expr {$die_width - $::pin_length / 2}] $along]}
      south {set location [list $along [expr {$::pin_length / 2}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr i
  }
}

set half_height [expr {$die_height / 2}]
set half_width [expr {$die_width / 2}]
place_pin_group [ports {link_out_valid link_out_flit[*] link_ready}] west 1.0 [expr {$half_height - 1.0}]
place_pin_group [ports {link_in_valid link_in_flit[*] link_peer_ready}] west [expr {$half_height + 1.0}] \
  [expr {$die_height - 1.0}]
place_pin_group [ports {xbar_req_valid xbar_req_port[*] xbar_req_vc[*] xbar_grant xbar_credit_ok[*] xbar_down[*]
  xbar_cr_valid xbar_cr_vc[*] xbar_link_up xbar_req_flit[*] xbar_out_valid xbar_out_flit[*]}] east 1.0 \
  [expr {$half_height - 1.0}]
place_pin_group [ports {core_clk rst_n port_id[*] cfg_* scan_*}] south 1.0 [expr {$half_width - 1.0}]

# Edge blockages
# Along the west and east edges the pins are on the horizontal pin layer, so
# the vertical layers next to it (M3, M5) are blocked over the outer
# pin_reach; along the south edge the pins are on M5, so M4 is. M6 stays
# open there, since every third M6 track belongs to the top, and the south
# edge holds only the 88 clock, reset, configuration and scan pins. The
# strips lie in the core margin, where no cell stands. The slice's router
# then reaches each pin at its inner end, and the abstract, written after
# these blockages are removed, shows the outer part of each pin with nothing
# of the slice's around it.
proc edge_blockage {layer_name x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  odb::dbObstruction_create $block $layer [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
}
foreach layer {M3 M5} {
  edge_blockage $layer 0 0 $pin_reach $die_height
  edge_blockage $layer [expr {$die_width - $pin_reach}] 0 $die_width $die_height
}
edge_blockage M4 0 0 $die_width $pin_reach
if {$pin_reach >= $core_margin_x || $pin_reach >= $core_margin_y} {
  error "floorplan: edge blockages of $pin_reach um reach into the core"
}
puts [format "floorplan: pins %.3f um long, edge blockages %.3f um deep" $pin_length $pin_reach]

# Insert taps
# Rows are cut 2 um around the macros.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$vt -endcap_master TAPCELL_ASAP7_75t_$vt \
  -halo_width_x 2 -halo_width_y 2

# Build the power grid
# Rails on M1 and M2, straps on M5, and the macros' M4 rails joined to the
# M5 straps that cross them. M5 repeats every 2.688 um, so that no cell is
# more than 1.35 um of M1 and M2 rail from a strap. Each strap is a single
# track, VDD and VSS on neighbouring tracks: the 0.12 um pairs took eight
# M5 tracks and a column of wide vias on M3 each, and global route then
# overflowed at the mouth of the channel between the macro columns.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.024 -pitch 2.688 -offset 0.3 -snap_to_grid

# Feed the rail ends beside the macro columns
# Rows stop 2 um from each macro, and the rail ends there were fed from
# one side only, up to 1.9 um from a strap: the slice's worst drop at
# placement sat there. A strap pair just outside each side of the two
# macro columns feeds them.
set column_box [[$block findInst [lindex $macros 0]] getBBox]
set column_pitch [expr {double([[[$block findInst [lindex $macros 1]] getBBox] xMin] - [$column_box xMin]) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set west_offset [expr {double([$column_box xMin]) / $dbu - 2.0 - 0.06 - 0.072 - $core_x}]
set east_offset [expr {double([$column_box xMax]) / $dbu + 2.0 + 0.06 - $core_x}]
foreach offset [list $west_offset $east_offset] {
  add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.024 -pitch $column_pitch -offset $offset \
    -number_of_straps 2 -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Add M6 straps as the supply pins
# Each strap is a single-track wire on one of the two kept tracks of a
# 0.192 um group (VDD at 0.016, VSS at 0.080), so it covers none of the
# top's tracks, and the top lands its M7 on it. One cut of the kit's VIA56
# is placed at each crossing with an M5 strap. Each rail's
# straps repeat every 2.688 um, which halves the run along M6 from a cell
# row to the top's nearest M7 strap.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set half_width [expr {round(0.016 * $dbu)}]
set strap_pitch [expr {round(2.688 * $dbu)}]
set core [$block getCoreArea]
set pins 0
proc add_supply_pin {bterm layer x_low y_low x_high y_high} {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus FIRM
}
set supply_wires [dict create]
foreach net_name {VDD VSS} track {0.016 0.080} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  dict set supply_wires $net_name $swire
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set columns {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  set first [expr {round((ceil(([$core yMin] / double($dbu) - $track) / 0.192) * 0.192 + $track) * $dbu)}]
  for {set y $first} {$y + $half_width <= [$core yMax]} {incr y $strap_pitch} {
    set crossings {}
    foreach column $columns {
      lassign $column x low high
      if {$y - $half_width >= $low && $y + $half_width <= $high} {
        lappend crossings $x
      }
    }
    if {[llength $crossings] == 0} {
      continue
    }
    odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    foreach x $crossings {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    add_supply_pin $bterm $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    incr pins
  }
}
puts "floorplan: $pins M6 supply straps"

# Mesh the macros' supply
# The macros draw three quarters of the slice's power, and their only
# supply pins are M4 rails, which the core grid's M5 straps met a few
# times a macro. Over each macro, single-track M5 straps on two of every
# eight tracks (VDD, VSS, then six free) take each rail every 0.384 um, and
# single-track M6 straps on one kept track of every fourth 0.192 um group
# (VDD at 0.016 in groups 0 mod 8, VSS at 0.080 in groups 4 mod 8) join
# them. These M6 straps are supply pins too, so each M7 strap of the top
# that crosses a macro feeds it every 1.536 um. Signals cross the macros on
# M5 and M6 alone, so three quarters of the M5 tracks and seven eighths of
# the kept M6 tracks there stay free. With a strap in every other group,
# the nets that cross the macro columns overflowed M6 over them and turned
# under them. M5 keeps 0.5 um clear of the macros' signal pin edges.
set via45 [$tech findVia VIA45]
set m5_half [expr {round(0.012 * $dbu)}]
set edge_keep [expr {round(0.5 * $dbu)}]
set wide_keep [expr {round(0.072 * $dbu)}]
set m5_grid [$block findTrackGrid $m5]
set m5_tracks [$m5_grid getGridX]
set mesh_straps 0
set mesh_vias 0
foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set origin_y [$box yMin]

  # Find the rails of each net
  set rails [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          dict lappend rails $net_name [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
  }

  # Keep clear of the core grid's M5 straps over the macro
  # They run the core's height, while other macros' mesh straps end at
  # their own macro.
  set wide {}
  foreach net_name {VDD VSS} {
    foreach shape [[dict get $supply_wires $net_name] getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" \
          && [$shape yMin] < [$box yMin] && [$shape yMax] > [$box yMax] \
          && [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax]} {
        lappend wide [list [$shape xMin] [$shape xMax]]
      }
    }
  }

  # Add the M5 straps and their vias to the rails
  set straps [dict create VDD {} VSS {}]
  foreach x $m5_tracks {
    if {$x < [$box xMin] + $edge_keep || $x > [$box xMax] - $edge_keep} {
      continue
    }
    set slot [expr {(($x - [lindex $m5_tracks 0]) / round(0.048 * $dbu)) % 8}]
    if {$slot > 1} {
      continue
    }
    set clear 1
    foreach span $wide {
      lassign $span low high
      if {$x + $m5_half + $wide_keep > $low && $x - $m5_half - $wide_keep < $high} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    set net_name [lindex {VDD VSS} $slot]
    set swire [dict get $supply_wires $net_name]
    odb::dbSBox_create $swire $m5 [expr {$x - $m5_half}] [$box yMin] [expr {$x + $m5_half}] [$box yMax] STRIPE
    dict lappend straps $net_name $x
    incr mesh_straps
    foreach y [dict get $rails $net_name] {
      odb::dbSBox_create $swire $via45 $x $y STRIPE
      incr mesh_vias
    }
  }

  # Add the M6 straps as pins, joined to every M5 strap of their net
  set meshed [dict create VDD {} VSS {}]
  set group_pitch [expr {round(0.192 * $dbu)}]
  set group_first [expr {int(ceil(double([$box yMin]) / $group_pitch))}]
  for {set group $group_first} {($group + 1) * $group_pitch <= [$box yMax]} {incr group} {
    if {$group % 4} {
      continue
    }
    set net_name [lindex {VDD VSS} [expr {$group % 8 / 4}]]
    set y [expr {$group * $group_pitch + round([lindex {0.016 0.080} [expr {$group % 8 / 4}]] * $dbu)}]
    set swire [dict get $supply_wires $net_name]
    odb::dbSBox_create $swire $m6 [$box xMin] [expr {$y - $half_width}] [$box xMax] [expr {$y + $half_width}] STRIPE
    add_supply_pin [$block findBTerm $net_name] $m6 [$box xMin] [expr {$y - $half_width}] [$box xMax] \
      [expr {$y + $half_width}]
    incr pins
    incr mesh_straps
    dict set meshed $net_name $y 1
    foreach x [dict get $straps $net_name] {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr mesh_vias
    }
  }

  # Join the core grid's M6 straps over the macro to the new M5 straps
  foreach net_name {VDD VSS} {
    set swire [dict get $supply_wires $net_name]
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6" || [$shape getDX] < [[$block getCoreArea] dx]} {
        continue
      }
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$y < [$box yMin] || $y > [$box yMax] || [dict exists $meshed $net_name $y]} {
        continue
      }
      foreach x [dict get $straps $net_name] {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr mesh_vias
      }
    }
  }
}
puts "floorplan: $mesh_straps mesh straps and $mesh_vias vias over the macros, $pins M6 supply pins in all"


# Swap in scan flops
scan_swap_flops $scan_skip_patterns

write_db $build/2_floorplan.odb
