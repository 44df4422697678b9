# Top floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl

read_design $build/1_synth.v $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Instances of one master, by name
proc instances_of {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Give each tie output its own cell
set tie_vt [dict get $kit_vt_tag [lindex $synth_vts 0]]
foreach {cell port} [list TIEHIx1_ASAP7_75t_$tie_vt H TIELOx1_ASAP7_75t_$tie_vt L] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Drop synthesis buffers
remove_buffers

# Find the slices, the PHY and the Z macros
set slices {}
foreach name [instances_of rtr_slice] {
  if {![regexp {u_slice_(xp|xm|yp|ym)$} $name -> port]} {
    error "floorplan: slice $name is not one of u_slice_xp, _xm, _yp, _ym"
  }
  dict set slices $port $name
}
if {[dict size $slices] != 4} {
  error "floorplan: expected 4 slices, found [dict size $slices]"
}
set phy [instances_of rtr_phy]
if {[llength $phy] != 1} {
  error "floorplan: expected one PHY, found [llength $phy]"
}
set slice_master [[$block findInst [dict get $slices xp]] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set phy_master [[$block findInst $phy] getMaster]
set phy_width [um [$phy_master getWidth]]
set phy_height [um [$phy_master getHeight]]
puts [format "floorplan: slice %.3f x %.3f um, PHY %.3f x %.3f um" $slice_width $slice_height $phy_width $phy_height]

# Size the die from the north row
# The width is a slice, a channel, the PHY with its halo, a channel and a
# slice. The PHY's west edge falls on 0.432 um, the common pitch of the
# site, M3 and M5, so its pins sit on the M5 tracks.
set side [expr {$slice_margin + $slice_width + $slice_channel + $phy_halo}]
set phy_x [expr {floor($side / 0.432) * 0.432}]
set die_width [expr {2 * $phy_x + $phy_width}]

# Size the die's height from the channel between north and south slices
# The crossbar output and configuration pins of a north and a south slice
# face each other across this channel, and about 600 nets leave it sideways
# toward the centre. At the 1.4 aspect the channel was 2.2 um and the trial
# global route overflowed there, so the channel takes its full width and
# the aspect follows (about 1.35).
set pair [expr {2 * $kit_row_height}]
set die_height [expr {floor((2 * ($slice_margin + $slice_height) + $slice_channel) / $pair) * $pair}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $kit_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, channel beside the PHY %.3f um" \
  $die_width $die_height [expr {$phy_x - $phy_halo - $slice_margin - $slice_width}]]

# Place the PHY
# It sits on the north edge with its pins facing south, R0 in its own frame.
# The core stops short of the die edge, so it is placed directly.
set phy_y [expr {$die_height - $phy_height}]
set phy_inst [$block findInst $phy]
$phy_inst setOrient R0
$phy_inst setLocation [dbu $phy_x] [dbu $phy_y]
$phy_inst setPlacementStatus FIRM

# Place the slices at the corners
# Each slice keeps its link edge outward and its crossbar corner toward the
# die centre: X- north-west R0, Y- south-west MX, X+ north-east MY, Y+
# south-east R180. place_macro moves the mirrored copies onto the pin
# tracks. The north slices stand the full channel above the south ones,
# with their origins on 0.192 um, so that the M6 track each leaves to the
# top is one of the top's own M6 tracks.
set east_x [expr {$die_width - $slice_margin - $slice_width}]
foreach {port x orient} [list ym $slice_margin MX yp $east_x R180] {
  place_macro -macro_name [dict get $slices $port] -location [list $x $slice_margin] -orientation $orient
}
set south_top [um [[[$block findInst [dict get $slices ym]] getBBox] yMax]]
set north_y [expr {floor(($south_top + $slice_channel) / 0.192) * 0.192}]
foreach {port x orient} [list xm $slice_margin R0 xp $east_x MY] {
  place_macro -macro_name [dict get $slices $port] -location [list $x $north_y] -orientation $orient
}
foreach port {xm ym xp yp} {
  set inst [$block findInst [dict get $slices $port]]
  lassign [$inst getLocation] x y
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [um $x] [um $y] [$inst getOrient]]
}

# Place the Z macros in a row under the PHY halo
# Each lane gets a group of its two receive macros (first and second half
# words), pins facing each other across a channel for the receive word
# registers, and its transmit macro, pins facing the transmit registers.
# Groups sit under the PHY's lanes, Z+ west and Z- east.
set row_top [expr {$phy_y - $phy_halo}]
foreach {direction pattern} [list plus $z_plus_pattern minus $z_minus_pattern] {
  set receive {}
  set transmit {}
  foreach name [instances_of fakeregfile_*] {
    if {![string match $pattern $name]} {
      continue
    }
    switch [[[$block findInst $name] getMaster] getName] {
      fakeregfile_128x64 { lappend receive $name }
      fakeregfile_64x64 { lappend transmit $name }
    }
  }
  if {[llength $receive] != 4 || [llength $transmit] != 2} {
    error "floorplan: Z $direction has [llength $receive] receive and [llength $transmit] transmit macros"
  }
  set first_lane [expr {$direction eq "plus" ? 0 : 2}]
  for {set lane 0} {$lane < 2} {incr lane} {
    set group [list [lindex $receive $lane] MY [lindex $receive [expr {$lane + 2}]] R0 [lindex $transmit $lane] R0]
    set centre [expr {$phy_x + $phy_width / 2 + $z_lane_pitch * ($first_lane + $lane - 1.5)}]
    set widths 0.0
    foreach {name orient} $group {
      set widths [expr {$widths + [um [[[$block findInst $name] getMaster] getWidth]]}]
    }
    set x [expr {$centre - ($widths + 2 * $z_macro_channel) / 2}]
    foreach {name orient} $group {
      set master [[$block findInst $name] getMaster]
      set y [expr {floor(($row_top - [um [$master getHeight]]) / 0.048) * 0.048}]
      place_macro -macro_name $name -location [list [expr {round($x / 0.054) * 0.054}] $y] -orientation $orient
      set x [expr {$x + [um [$master getWidth]] + $z_macro_channel}]
    }
  }
}

# Keep wires off the PHY
# Over the PHY outline only the pin openings of its abstract stay free: a
# strip on M5 for the signal pins and the supply pin cuts on M7 and M9.
set phy_top [expr {$phy_y + $phy_height}]
set openings {M5 0.6 M7 1.1 M9 1.1}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set bottom [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : 0.0}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $phy_x] [dbu [expr {$phy_y + $bottom}]] [dbu [expr {$phy_x + $phy_width}]] [dbu $phy_top]
}

# Keep cells out of the PHY halo and the channels between slices
# The halo takes no cells; signal wires and supply straps cross it to the
# PHY's pins. The channel between a north and a south slice carries their
# crossbar and configuration buses, so the top places no logic there, nor
# just past its mouth, where the buses fan out toward the centre. Both are
# cut out of the rows rather than blocked, because the global placer counts
# every placement blockage into the allocator's fence below and then
# diverges.
set halo [list [expr {$phy_x - $phy_halo}] [expr {$phy_y - $phy_halo}] [expr {$phy_x + $phy_width + $phy_halo}] $die_height]
set keep_out [list $halo]
foreach {north south} {xm ym xp yp} {
  set upper [[$block findInst [dict get $slices $north]] getBBox]
  set lower [[$block findInst [dict get $slices $south]] getBBox]
  set west [expr {$north eq "xm" ? 0.0 : [um [$upper xMin]] - $channel_mouth}]
  set east [expr {$north eq "xm" ? [um [$upper xMax]] + $channel_mouth : $die_width}]
  lappend keep_out [list $west [um [$lower yMax]] $east [um [$upper yMin]]]
  puts [format "floorplan: channel %.3f to %.3f um kept for wiring" [um [$lower yMax]] [um [$upper yMin]]]
}

# Cut the rows
# tapcell cuts 2 um around every macro; rows in the halo and the channels
# go first.
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set site [$row getSite]
  set site_width [um [$site getWidth]]
  set spans [list [list $x1 $x2]]
  foreach area $keep_out {
    lassign $area kx1 ky1 kx2 ky2
    if {$y2 <= $ky1 || $y1 >= $ky2} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span sx1 sx2
      if {$sx2 <= $kx1 || $sx1 >= $kx2} {
        lappend kept $span
        continue
      }
      if {$kx1 > $sx1} {
        lappend kept [list $sx1 [expr {$x1 + floor(($kx1 - $x1) / $site_width) * $site_width}]]
      }
      if {$kx2 < $sx2} {
        lappend kept [list [expr {$x1 + ceil(($kx2 - $x1) / $site_width) * $site_width}] $sx2]
      }
    }
    set spans $kept
  }
  if {$spans eq [list [list $x1 $x2]]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span sx1 sx2
    set sites [expr {int(round(($sx2 - $sx1) / $site_width))}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site [dbu $sx1] [dbu $y1] $orient HORIZONTAL $sites [dbu $site_width]
      incr part
    }
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$tie_vt \
  -endcap_master TAPCELL_ASAP7_75t_$tie_vt \
  -halo_width_x 2 -halo_width_y 2

# Place pins
# Link ports face the slice that serves them, on the same stretch of the
# die edge as the slice's own link pins. Network, APB, core clock, reset and
# scan ports are on the south edge between the south slices, and the PHY
# clocks and resets on the north edge beside the PHY.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_span {inst patterns} {
  global block
  set low Inf
  set high -Inf
  foreach iterm [[$block findInst $inst] getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [um [$box yMin]])}]
        set high [expr {max($high, [um [$box yMax]])}]
      }
    }
  }
  return [list [expr {floor($low)}] [expr {ceil($high)}]]
}

foreach {port edge} {xm left ym left xp right yp right} {
  set slice [dict get $slices $port]
  lassign [pin_span $slice {link_in_* link_peer_ready}] low high
  set_io_pin_constraint -region $edge:$low-$high -pin_names [ports [list ${port}_in_* ${port}_peer_ready]]
  lassign [pin_span $slice {link_out_* link_ready}] low high
  set_io_pin_constraint -region $edge:$low-$high -pin_names [ports [list ${port}_out_* ${port}_ready]]
}
set south_west [expr {$slice_margin + $slice_width + 1}]
set south_east [expr {$die_width - $slice_margin - $slice_width - 1}]
set south_span [expr {($south_east - $south_west) / 4}]
set_io_pin_constraint -region bottom:$south_west-[expr {$south_west + $south_span}] \
  -pin_names [ports {apb_*}]
set_io_pin_constraint -region bottom:[expr {$south_west + $south_span}]-[expr {$south_east - $south_span}] \
  -pin_names [ports {net_* core_clk core_rst_n}]
set_io_pin_constraint -region bottom:[expr {$south_east - $south_span}]-$south_east \
  -pin_names [ports {scan_en scan_in[*] scan_out[*]}]
set north_west [expr {$slice_margin + $slice_width + 1}]
set north_east [expr {$die_width - $slice_margin - $slice_width - 1}]
set_io_pin_constraint -region top:$north_west-[expr {$phy_x - 1}] \
  -pin_names [ports {zp_rx_clk zp_rx_rst_n z_tx_clk z_tx_rst_n}]
set_io_pin_constraint -region top:[expr {$phy_x + $phy_width + 1}]-$north_east \
  -pin_names [ports {zm_rx_clk zm_rx_rst_n}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

# Build the power grid
# M1 and M2 rails, M5 and M6 straps between the macros, and a mesh of M7,
# M8 and M9 over the whole die but the PHY. The M7 and M9 straps of each
# rail repeat every 8 um in line with the PHY's supply pins (VDD 4 um from
# its west edge, then VSS, alternating), so the straps that cross the halo
# form the supply bus onto those pins. The slices' own M6 straps join the
# M7 straps above them. M5 repeats every 2.7 um because rows stop 2 um short
# of each Z macro, and a cell at the end of such a row is fed along its
# rails only. M8 takes its maximum width of 2 um, with the 1 um spacing of
# wide metal between the rails.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set mesh_pitch 8.0
set mesh_offset [expr {fmod($phy_x + 4.0 - $core_margin, $mesh_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] \
  -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] \
  -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rtr_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Strap the Z macros up to M8
# The core grid stops at each macro's halo, so a macro carries its own M5,
# M6 and M7 straps. V6 takes a cut pitch of 0.34 by 0.08 um here, to keep
# the V6 spacing rules between pdngen's arrays.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}

# Keep the top's M5 and M6 straps off the slices and the channels
# The slice routes its signals on M5 and the top on every third M6 track
# there, so a temporary obstruction over each slice holds the core grid
# back while it is built. The placed slice's abstract shows only its own
# straps on M5, which left room for the top's. The channels between north
# and south slices hold no cells, so their M5 and M6 go to the buses; the
# guard stops 1 um inside each channel, so that the M5 straps still reach
# the rails of the short rows beside it.
set guarded {}
foreach name [dict values $slices] {
  set box [[$block findInst $name] getBBox]
  lappend guarded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach channel [lrange $keep_out 1 end] {
  lassign $channel x1 y1 x2 y2
  lappend guarded [list [dbu $x1] [dbu [expr {$y1 + 1.0}]] [dbu $x2] [dbu [expr {$y2 - 1.0}]]]
}
set slice_guards {}
foreach area $guarded {
  foreach layer {M5 M6} {
    lappend slice_guards [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$area]
  }
}
pdngen
foreach guard $slice_guards {
  odb::dbObstruction_destroy $guard
}

# Extend the bus straps onto the PHY's supply pins
# pdngen stops the straps at the last M8 crossing below the PHY; each M7
# and M9 strap in line with a pin of its net is drawn on to the pin's top.
# The whole PHY current passes here, so below the PHY the M9 part is 2.96 um
# wide (1 um from the other rail), and narrows to its pin's width 1 um short
# of the PHY's obstruction, the wide-metal spacing. M7 keeps its strap width,
# since the deck allows M7 no wider than 0.64 um and no bend. Only core
# straps that reach into the halo count, so that the Z macros' own M7 straps
# are not drawn on.
set bus_widths {M9 2.96}
set bus_necks {M9 1.0}
foreach net {VDD VSS} {
  set top_ends {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M7 M9}} {
        continue
      }
      set key [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
      if {[$box yMax] <= [dbu [expr {$phy_y - $phy_halo}]]} {
        continue
      }
      if {[$box yMax] <= [dbu $phy_y] && (![dict exists $top_ends $key] || [dict get $top_ends $key] < [$box yMax])} {
        dict set top_ends $key [$box yMax]
      }
    }
  }
  set bus [odb::dbSWire_create [$block findNet $net] ROUTED]
  set count 0
  foreach mpin [[[$phy_inst getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set centre [expr {[dbu $phy_x] + ([$shape xMin] + [$shape xMax]) / 2}]
      set pin_top [expr {[dbu $phy_y] + [$shape yMax]}]
      dict for {key end} $top_ends {
        lassign $key strap_layer x1 x2
        if {$strap_layer eq $layer && $x1 < $centre && $x2 > $centre && ![dict exists $bus_widths $layer]} {
          odb::dbSBox_create $bus [$shape getTechLayer] $x1 $end $x2 $pin_top STRIPE
          incr count
        } elseif {$strap_layer eq $layer && $x1 < $centre && $x2 > $centre} {
          set neck [dbu [expr {$phy_y - [dict get $bus_necks $layer]}]]
          set half [expr {[dbu [dict get $bus_widths $layer]] / 2}]
          set middle [expr {($x1 + $x2) / 2}]
          odb::dbSBox_create $bus [$shape getTechLayer] [expr {$middle - $half}] $end [expr {$middle + $half}] $neck STRIPE
          set pin_x1 [expr {max($x1, [dbu $phy_x] + [$shape xMin])}]
          set pin_x2 [expr {min($x2, [dbu $phy_x] + [$shape xMax])}]
          odb::dbSBox_create $bus [$shape getTechLayer] $pin_x1 $neck $pin_x2 $pin_top STRIPE
          incr count
        }
      }
    }
  }
  puts "floorplan: $count $net bus straps drawn onto the PHY"
}

# Reserve the slices' routing layers
# The slice routes on M2 to M6 and leaves the top one M6 track in three, at
# 0.144 um in each 0.192 um of its own frame. An abstract of the placed
# slice shows only its straps on M3 to M6, so the top's router would take
# those layers over the slices for itself. These obstructions hold M3 to M5
# (clear of the pins along the edges) and the two M6 tracks that the slice
# keeps, each at the track's own width. On route 5 a single 0.096 um band
# for both tracks read as wide metal, which asks for 0.072 um of spacing,
# and the router left markers beside the free track.
set m6_kept {0.0 0.064}
set m6_width 0.032
set m6_period 0.192
set pin_clearance 0.5
set reserved 0
foreach name [dict values $slices] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach layer {M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + [dbu $pin_clearance]}] [expr {[$box yMin] + [dbu $pin_clearance]}] \
      [expr {[$box xMax] - [dbu $pin_clearance]}] [expr {[$box yMax] - [dbu $pin_clearance]}]
  }

  # Hold all of M6 over the south slices
  # Mirrored in y, a slice's free tracks fall 8 nm off the top's M6 tracks
  # while its pins stay on the M4 tracks, and no offset serves both, so a
  # top wire there would break the spacing to the slice's own. Route 5 used
  # no M6 over the slices but four short stubs at the edge of the west
  # slices, two of them on such a track.
  if {[$inst getOrient] in {MX R180}} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr reserved
    continue
  }
  for {set offset 0} {$offset + [dbu $m6_period] <= [$box yMax] - [$box yMin]} {incr offset [dbu $m6_period]} {
    foreach track $m6_kept {
      set y [expr {[$box yMin] + $offset + [dbu $track]}]
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
        [$box xMin] $y [$box xMax] [expr {$y + [dbu $m6_width]}]
      incr reserved
    }
  }
}
puts "floorplan: M3 to M5 and $reserved M6 obstructions reserved over the slices"

# Place the bumps
# Bumps are supply pins on the M9 strap of their rail. Each rail has one
# every 50 um both ways, the two rails 25 um apart, and a denser row across
# the halo's south edge, each rail every 25 um, feeds the PHY's bus. None
# stands over the PHY. The dense row reaches 5 um into the halo, which
# holds no cells but may carry metal; on route 5 it stood 1 um below the
# halo and the PHY's pins read 2.06% of drop against 2%.
set bump_length 8.0
set dense_y [expr {[lindex $halo 1] + 1.0}]
foreach net {VDD VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setSpecial
}

proc add_bump {net x y} {
  global block phy_x mesh_pitch bump_length
  set rail_offset [expr {$net eq "VDD" ? 4.0 : 0.0}]
  set x [expr {$phy_x + $rail_offset + $mesh_pitch * round(($x - $phy_x - $rail_offset) / $mesh_pitch)}]
  set x1 [dbu [expr {$x - 0.8}]]
  set y1 [dbu [expr {$y - $bump_length / 2}]]
  set x2 [dbu [expr {$x + 0.8}]]
  set y2 [dbu [expr {$y + $bump_length / 2}]]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $x1 && [$box xMax] >= $x2
          && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
        set pin [odb::dbBPin_create [$block findBTerm $net]]
        odb::dbBox_create $pin [$box getTechLayer] $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        return 1
      }
    }
  }
  return 0
}

set bumps 0
foreach {net first} {VDD 25.0 VSS 50.0} {
  for {set y $first} {$y < $die_height - 10} {set y [expr {$y + 50}]} {
    for {set x $first} {$x < $die_width - 5} {set x [expr {$x + 50}]} {
      if {$x > [lindex $halo 0] - 5 && $x < [lindex $halo 2] + 5 && $y > $dense_y - 15} {
        continue
      }
      incr bumps [add_bump $net $x $y]
    }
  }
}
set dense 0
set sites 0
for {set x [expr {[lindex $halo 0] + 6.25}]} {$x < [lindex $halo 2]} {set x [expr {$x + 12.5}]} {
  incr dense [add_bump [expr {$sites % 2 ? "VSS" : "VDD"}] $x $dense_y]
  incr sites
}
puts "floorplan: $bumps bumps at 50 um and $dense along the halo"
if {$dense != $sites} {
  error "floorplan: only $dense of $sites bumps along the halo found an M9 strap"
}

# Fence the allocator at the centre of the slices' loop pins
# A slice's request reaches the allocator and every slice's grant returns
# in the same cycle, so the allocator's cells (the fan-in of the slices'
# grant pins back to registers and pins) are fenced in a square at the
# centre of the request and grant pins. The square has three times the
# cells' area, which leaves room for repair.
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)} [$master getName]]}]
}

set loop_pins {}
set cone [dict create]
set nets {}
foreach name [dict values $slices] {
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^xbar_(grant|req_valid|req_port|req_vc)} $pin]} {
      lappend loop_pins [$iterm getBBox]
    }
    if {$pin eq "xbar_grant"} {
      lappend nets [$iterm getNet]
    }
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $cone [$inst getName]] || [is_sequential [$inst getMaster]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
set cone_area 0.0
foreach inst [dict values $cone] {
  set master [$inst getMaster]
  set cone_area [expr {$cone_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set x1 Inf
set y1 Inf
set x2 -Inf
set y2 -Inf
foreach box $loop_pins {
  set x1 [expr {min($x1, [um [$box xMin]])}]
  set y1 [expr {min($y1, [um [$box yMin]])}]
  set x2 [expr {max($x2, [um [$box xMax]])}]
  set y2 [expr {max($y2, [um [$box yMax]])}]
}
set fence_side [expr {ceil(sqrt(3 * $cone_area) / $pair) * $pair}]
set fence_x [expr {round((($x1 + $x2 - $fence_side) / 2) / 0.054) * 0.054}]
set fence_y [expr {round((($y1 + $y2 - $fence_side) / 2) / $pair) * $pair + $core_margin}]
set fence [odb::dbRegion_create $block allocator]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [dbu $fence_x] [dbu $fence_y] [dbu [expr {$fence_x + $fence_side}]] [dbu [expr {$fence_y + $fence_side}]]
set group [odb::dbGroup_create $fence allocator]
foreach inst [dict values $cone] {
  $group addInst $inst
}
puts [format "floorplan: allocator of %d cells (%.0f um2) fenced in %.2f um square at %.3f %.3f" \
  [dict size $cone] $cone_area $fence_side $fence_x $fence_y]

# Swap in scan flops
scan_swap_flops $scan_skip_patterns

write_db $build/2_floorplan.odb
