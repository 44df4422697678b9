# Clock tree

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/$::env(BLOCK)/clock.tcl

# Leave scan enables free in the flow's constraints
# A block's functional SDC holds its scan enable low unless this is set.
# Placement runs with it held, so that its utilization counts the
# netlist's own cells; from the tree on, the enable's net is buffered and
# its hold repaired for shift, while sign-off's functional mode keeps it
# held.
set flow_scan_free 1
read_design $build/3_place.odb $sdc_func
apply_repair_limits
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

# Buffer the held inputs
# Their case analysis is lifted while the port buffer goes in and the net
# is repaired; reading the constraints again after the tree restores it.
set dbu [$block getDbUnitsPerMicron]
foreach name $cts_held_inputs {
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  unset_case_analysis [get_ports $name]
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -net $name -buffer_name input_$name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement -max_displacement {1000 400}

# Take the macro clock pins off the clock
# Each pin remembers the flops on its net, so that it can join the leaf of
# the nearest one once the tree is built.
set flop_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_pins [get_full_name $pin] 1
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $cts_macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flops {}
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        continue
      }
      set other_name [string map {\\ ""} [[$other getInst] getName]]/[[$other getMTerm] getName]
      if {[dict exists $flop_pins $other_name]} {
        lappend flops [$other getInst] [[$other getMTerm] getName]
      }
    }
    if {[llength $flops] == 0} {
      error "cts: [$inst getName]/$name shares its net with no flop"
    }
    lappend macro_pins $iterm [[$iterm getNet] getName] $flops
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_pins] / 3}] macro clock pins taken off the clock"

# Take the port-clocked block pins off the clock
# A block pin named in cts_port_clock_pins is joined straight to its clock
# port's net once the tree is built, ahead of every tree buffer.
set port_pins {}
if {[info exists cts_port_clock_pins]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $cts_port_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set bterms [[$iterm getNet] getBTerms]
      if {[llength $bterms] != 1} {
        error "cts: [$inst getName]/$name is not on a clock port's net"
      }
      lappend port_pins $iterm [lindex $bterms 0]
      $iterm disconnect
    }
  }
  puts "cts: [expr {[llength $port_pins] / 2}] block clock pins taken off for their ports"
}

# Build the tree
# The tree builder puts clock gates and hardened blocks in its macro
# clusters; a block that sets cts_macro_cluster_size bounds those as well.
set cts_options {}
if {[info exists cts_macro_cluster_size]} {
  lappend cts_options -macro_clustering_size $cts_macro_cluster_size \
    -macro_clustering_max_diameter $cts_macro_cluster_diameter
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets {*}$cts_options
set_propagated_clock [all_clocks]

# Join the port-clocked pins to their ports
foreach {iterm bterm} $port_pins {
  $iterm connect [$bterm getNet]
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] clocked from port [$bterm getName]"
}

# Hang each macro's clock pins on a leaf of the register tree
# The pins take 25 fF each, several times a leaf's flops, so each macro gets
# its own copy of the leaf buffer of its nearest flop for each of its
# clocks, fed from the same branch. Hung on that leaf directly, they made
# the leaf and its flops late.
set macro_leaf [dict create]
set macro_buffers 0
set macro_copies {}
foreach {iterm clock_net flops} $macro_pins {
  dict lappend macro_leaf [list [$iterm getInst] $clock_net] $iterm $flops
}
dict for {key entries} $macro_leaf {
  set macro [lindex $key 0]
  set iterm [lindex $entries 0]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  foreach {inst pin} [lindex $entries 1] {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [$inst findITerm $pin]
      set best $distance
    }
  }
  set leaf_buffer [[[$nearest getNet] getFirstOutput] getInst]
  set branch [[lindex [$leaf_buffer getITerms] 0] getNet]
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set branch [$input getNet]
    }
  }
  set name clkbuf_macro_[incr macro_buffers]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $branch
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach {pin flops} $entries {
    $pin connect $net
  }
  lappend macro_copies $buffer $iterm
  puts [format "cts: %s clocked by %s, a copy of %s on %s" [$macro getName] $name [$leaf_buffer getName] \
    [$branch getName]]
}

# Give registers left on branch nets a leaf buffer of their own
# The tree builder can hang a lone register far from the others straight on
# a branch net, whose slew at that register broke the clock slew limit.
set lone_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set branch 1
    }
  }
  if {!$branch} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin_name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $flop_pins $pin_name]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name clkbuf_lone_[incr lone_buffers]
    insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins $pin_name] \
      -buffer_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set leaf [$iterm getNet]
    $leaf setSigType CLOCK
    puts "cts: $pin_name moved off branch [$net getName] behind [[[$leaf getFirstOutput] getInst] getName]"
  }
}

# Split wide leaves
# Leaf nets are routed like signal nets, mostly on M2 and M3, while the
# estimate here takes M5 for every clock wire. On top route 7 the leaf at
# the Z+ transmit data, 20 registers over 53 um beside the PHY, read 42 ps
# of slew at SS on this estimate and 86 ps on the extracted route, 80.5 ps
# at TT against sign-off's 60 ps. A block that sets cts_leaf_span_um gives
# each leaf whose pins span more than that (half perimeter) a copy of its
# buffer, fed from the same branch, for the half of its loads farther along
# the longer side; each buffer then stands at the centre of its half.
proc pins_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc pins_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

if {[info exists cts_leaf_span_um]} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isBlock] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set leaf 0
      }
      lappend loads $iterm
    }
    if {$leaf && [llength $loads] >= 2} {
      lappend leaves $net $driver $loads
    }
  }
  set split_buffers 0
  foreach {net driver loads} $leaves {
    lassign [pins_box [concat $loads [list [$driver findITerm Y]]]] x0 y0 x1 y1
    set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    if {$span <= $cts_leaf_span_um} {
      continue
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set keyed {}
    foreach iterm $loads {
      lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set near [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
    set far [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    set branch [[$driver findITerm A] getNet]
    set name clkbuf_split_[incr split_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $split_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split_net
    }
    lassign [pins_centre $far] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lassign [pins_centre $near] x y
    $driver setLocation [expr {int($x)}] [expr {int($y)}]
    puts [format "cts: leaf %s over %.0f um split, %d loads moved to %s" [$net getName] $span [llength $far] $name]
  }
  puts "cts: $split_buffers wide leaves split"
}

# Hang far block clock pins on a copy of their leaf buffer
# The tree builder can place the leaf of a hardened block's clock pin at the
# centre of its other loads, and on top route 11 the leaf of both east
# slices stood 70 um from their pins, whose clock then came 65 ps after the
# west slices' with 247 ps of slew. A block that sets cts_block_pin_reach_um
# gives the block pins of each net whose driver lies farther than that from
# one of them a copy of the driver at the pins' centre, fed from the same
# branch.
if {[info exists cts_block_pin_reach_um]} {
  set block_copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isBlock] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set block_pins {}
    set far 0
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend block_pins $iterm
        lassign [$iterm getAvgXY] found x y
        if {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu > $cts_block_pin_reach_um} {
          set far 1
        }
      }
    }
    if {!$far} {
      continue
    }
    set name clkbuf_block_[incr block_copies]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $copy_net
    foreach iterm $block_pins {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [pins_centre $block_pins] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s, a copy of %s placed at their centre" \
      [join [lmap iterm $block_pins {[$iterm getInst] getName}] ", "] $name [$driver getName]]
  }
  puts "cts: $block_copies block clock pin groups moved to copies of their leaf"
}

# Read the constraints again on the built tree
# Port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
refresh_budgets

# Delay early clock gates
# The tree builder puts clock gates in its macro clusters with the
# hardened blocks' clock pins and reaches them at about the blocks' pin
# time, without counting the gated branch behind each gate. On top route 7
# the registers behind the 103 gates came at a mean of 380 ps at SS against
# 458 ps at the ungated ones, and those behind the network port's head gate
# at 337 ps. The head gate's enable then missed setup by 34.6 ps, and 341
# of the 530 port registers, nearly all ungated, lay more than 44.4 ps
# after the clock's mean over all registers. A block that sets
# cts_gate_balance_ps puts tree buffers in front of a gate's clock pin
# while the mean arrival at SS of the registers behind it is more than that
# ahead of the mean at its clock's ungated registers, a few buffers a round.
# The gap on this estimate can be read short of the routed one: a block
# that sets cts_gate_route_ps adds that much to it. A block that sets
# cts_gate_route_adjust_ps, a list of gate instance names and ps, adds
# that to the share of each gate named, where its routed registers read
# off the shared figure; a name that matches no clock gate ends the stage.
proc clock_gate_above {net} {
  global clock_gate_memo
  set name [$net getName]
  if {[info exists clock_gate_memo($name)]} {
    return $clock_gate_memo($name)
  }
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set gate $inst
    } elseif {![$master isBlock]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] == 1} {
        set gate [clock_gate_above [lindex $inputs 0]]
      }
    }
  }
  set clock_gate_memo($name) $gate
  return $gate
}

if {[info exists cts_gate_balance_ps]} {
  set route_offset [expr {[info exists cts_gate_route_ps] ? $cts_gate_route_ps : 0}]
  set route_adjust [expr {[info exists cts_gate_route_adjust_ps] ? $cts_gate_route_adjust_ps : {}}]
  dict for {name adjust} $route_adjust {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      error "cts: cts_gate_route_adjust_ps names $name, which is no clock gate"
    }
    puts [format "cts: route share of %s %+.0f ps" $name $adjust]
  }
  set gate_buffers 0
  for {set round 1} {$round <= 6} {incr round} {
    array unset clock_gate_memo
    sta::worst_slack_cmd max
    set ungated [dict create]
    set gated [dict create]
    set gate_clock [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set clock [get_full_name [lindex [get_property $pin clocks] 0]]
      set time [dict get [clock_arrival_at $pin] ss]
      set gate [clock_gate_above [$iterm getNet]]
      if {$gate eq ""} {
        dict lappend ungated $clock $time
      } else {
        dict lappend gated $gate $time
        dict set gate_clock $gate $clock
      }
    }
    set moves {}
    dict for {gate times} $gated {
      set clock [dict get $gate_clock $gate]
      if {![dict exists $ungated $clock]} {
        continue
      }
      set target [expr {[tcl::mathop::+ {*}[dict get $ungated $clock]] / [llength [dict get $ungated $clock]]}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set gap [expr {$target - $mean + $route_offset}]
      set gate_name [string map {\\ ""} [$gate getName]]
      if {[dict exists $route_adjust $gate_name]} {
        set gap [expr {$gap + [dict get $route_adjust $gate_name]}]
      }
      if {$gap > $cts_gate_balance_ps} {
        set count [expr {max(1, int(($gap - $cts_gate_balance_ps / 2.0) / $cts_gate_buffer_ps))}]
        lappend moves $gate $count $gap
      }
    }
    if {[llength $moves] == 0} {
      break
    }
    set words {}
    foreach {gate count gap} $moves {
      set gate_name [string map {\\ ""} [$gate getName]]
      set clock_pin [$gate findITerm CLK]
      lassign [$clock_pin getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins $gate_name/CLK] \
          -buffer_name clkbuf_gate_[incr gate_buffers] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        [$clock_pin getNet] setSigType CLOCK
      }
      lappend words [format "%s +%d (%.0f ps early with the route's share)" $gate_name $count $gap]
    }
    puts "cts: round $round delayed [expr {[llength $moves] / 3}] clock gates: [join $words {, }]"
    estimate_parasitics -placement
  }
  puts "cts: $gate_buffers tree buffers put in front of early clock gates"
}

# Move early macro clock pins up the tree
# A pin named in cts_macro_early_pins captures data from registers that can
# sit behind a clock gate, whose leaves come well before the ungated leaf
# copy at the macro. The macro asks for 50 ps of hold, and repair could not
# reach it where the short and long paths to a data pin share their last
# gate. The copy is fed from one branch higher at a time, and placed halfway
# to the branch driver, while hold on the pin's data is missed; a step that
# leaves setup negative and worse than before is taken back.
proc macro_data_slacks {pins} {
  set hold Inf
  set setup Inf
  foreach pin $pins {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

if {[info exists cts_macro_early_pins]} {
  sta::worst_slack_cmd max
  set early_copies {}
  foreach {buffer iterm} $macro_copies {
    set pin_name [[$iterm getMTerm] getName]
    if {![dict exists $cts_macro_early_pins $pin_name]} {
      continue
    }
    set macro_name [string map {\\ ""} [[$iterm getInst] getName]]
    set data_pins {}
    foreach name [dict get $cts_macro_early_pins $pin_name] {
      lappend data_pins {*}[get_pins -quiet $macro_name/$name*]
    }
    lappend early_copies [dict create buffer $buffer pin $macro_name/$pin_name data $data_pins previous {}]
  }
  for {set round 1} {[llength $early_copies] > 0} {incr round} {
    set moving {}
    foreach copy $early_copies {
      set buffer [dict get $copy buffer]
      set input [$buffer findITerm A]
      lassign [macro_data_slacks [dict get $copy data]] hold setup
      set previous [dict get $copy previous]
      if {$previous ne "" && $setup < 0 && $setup < [lindex $previous 3]} {
        lassign $previous branch x y
        $input disconnect
        $input connect $branch
        $buffer setLocation $x $y
        puts [format "cts: %s back on %s, setup %.1f ps after the step" [dict get $copy pin] [$branch getName] $setup]
        continue
      }
      set branch [$input getNet]
      set driver [$branch getFirstOutput]
      if {$hold >= 0 || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        puts [format "cts: %s on %s, hold %.1f ps, setup %.1f ps" [dict get $copy pin] [$branch getName] $hold $setup]
        continue
      }
      lassign [$buffer getLocation] x y
      dict set copy previous [list $branch $x $y $setup]
      $input disconnect
      $input connect [[[$driver getInst] findITerm A] getNet]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set block_pin [sta::sta_to_db_pin [get_pins [dict get $copy pin]]]
      lassign [$block_pin getAvgXY] found pin_x pin_y
      $buffer setLocation [expr {($pin_x + $driver_x) / 2}] [expr {($pin_y + $driver_y) / 2}]
      lappend moving $copy
    }
    set early_copies $moving
    if {[llength $early_copies] > 0} {
      puts "cts: round $round moved [llength $early_copies] macro clock copies up a branch"
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}

# Delay early port registers
# Sign-off holds each port register's clock arrival within a limit of the
# mean over its clock's port registers. Leaves behind some clock gates come
# far ahead of the rest, so a block that sets cts_port_early_ps puts a tree
# buffer in front of each port register that arrives more than that ahead
# of its clock's mean at SS, one buffer a round. Hardened blocks' clock pins
# are left out, since their views carry their own insertion.
if {[info exists cts_port_early_ps]} {
  set flops [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set flops [get_full_name $pin] $pin
    }
  }
  set port_flops [port_register_clock_pins $flops]
  set delayed 0
  for {set round 1} {$round <= 6} {incr round} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    dict for {name pin} $port_flops {
      set clock [get_full_name [lindex [get_property $pin clocks] 0]]
      dict lappend arrivals $clock [list $name [dict get [clock_arrival_at $pin] ss]]
    }
    set early {}
    dict for {clock entries} $arrivals {
      set times [lmap entry $entries {lindex $entry 1}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      foreach entry $entries {
        if {$mean - [lindex $entry 1] > $cts_port_early_ps} {
          lappend early [lindex $entry 0]
        }
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins $name] \
        -buffer_name clkbuf_port_[incr delayed] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      [$iterm getNet] setSigType CLOCK
    }
    puts "cts: round $round delayed [llength $early] early port registers: [join $early {, }]"
    estimate_parasitics -placement
  }
}

refresh_budgets
report_clock_arrival $build/4_cts_before_repair.clock

# Repair setup, then hold with a margin, at every corner
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $cts_hold_margin_ps

# Legalize
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# Report timing, clock arrival and area
estimate_parasitics -placement
refresh_budgets
report_timing_summary $build/4_cts.timing
report_hold_summary $build/4_cts.hold
report_clock_arrival $build/4_cts.clock
report_utilization $build/4_cts.utilization
