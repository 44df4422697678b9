# Slice abstract and timing views

source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Read one corner only
# With several corners loaded, every view gets the slow clock-to-output.
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $synth_vts] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}
foreach lib [kit_libs [string toupper $corner] $synth_vts] {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $kit_lib_dir/$macro.lib
}
read_db $::env(VIEWS_DB)

# Find whether the slice is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read the constraints without the clock port's driving cell
# On the routed slice the tree is built, so the clock is propagated and
# the port budgets count from its mean arrival.
set ::views_sdc 1

# Count the 100 ps input transition budget for setup at every data input
# (see the constraints' port drive). Only the views take it: slice routing
# 10's flow took it as well, which puts no drive delay on a port, and left
# rst_n's 33.5 fF port net unbuffered against sign-off's BUFx4 drive
# (-15.0 ps at SS).
set ::slice_input_budget 1
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func

# Extract the routed slice, or estimate the placed one
source $kit_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views/rtr_slice_$corner.spef
  read_spef $views/rtr_slice_$corner.spef
  puts "views: parasitics extracted from $::env(VIEWS_DB)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: parasitics estimated on $::env(VIEWS_DB)"
}

# Write the timing model of this corner
write_timing_model -library_name rtr_slice_$corner $views/rtr_slice_$corner.lib
puts "views: wrote $views/rtr_slice_$corner.lib"

# State the input transition budget on every data input
# The model's setup constraints are written for the slice constraints'
# 100 ps input transition (::slice_input_budget, set above before the
# constraints are read), so each data input pin gets that as its
# max_transition: the top's repair and sign-off then hold the top's wiring
# to it. The clock pin keeps none. A line that cannot be placed stops the
# stage.
set input_budget_ps 100.0
proc add_input_budget {path budget_ps} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set scale ""
  foreach line $lines {
    if {[regexp {^\s*time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
      set scale [expr {$unit eq "ps" ? 1.0 : 0.001}]
    }
  }
  if {$scale eq ""} {
    error "views: no time_unit of 1ps or 1ns in $path"
  }
  set value [format %.4g [expr {$budget_ps * $scale}]]
  set out {}
  set group ""
  set added 0
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
      set group $name
    }
    lappend out $line
    if {[regexp {^\s*direction\s*:\s*"?input"?\s*;} $line] && $group ne "core_clk"} {
      if {$group eq ""} {
        error "views: input direction outside a pin or bus group in $path"
      }
      regexp {^(\s*)} $line -> indent
      lappend out "${indent}max_transition : $value ;"
      incr added
    }
  }
  if {$added == 0} {
    error "views: no data input found in $path"
  }
  set outfile [open $path w]
  puts -nonewline $outfile [join $out "\n"]
  close $outfile
  return $added
}
set budgeted [add_input_budget $views/rtr_slice_$corner.lib $input_budget_ps]
puts "views: max_transition $input_budget_ps ps on $budgeted input pin and bus groups of rtr_slice_$corner.lib"

# Cut each edge pin in the abstract to its outer part
# write_abstract_lef merges the slice's wires at the pins' inner ends into
# one obstruction that overlaps every pin by 12 nm. Where the top's wire ran
# to a pin's inner end, its router read the obstruction inside the pin's
# end-of-line keep-out and left a marker it could not clear (route 12: 30
# on M4 at two slices' east edges). In the abstract each signal pin keeps
# only the outer part that the edge blockages held free, and the rest of it
# becomes obstruction, ending a spacing short of the cut pin.
set pin_gap 0.048

proc trim_edge_pins {path reach width height} {
  global pin_layer_horizontal pin_layer_vertical pin_gap
  set infile [open $path r]
  set lines [split [read -nonewline $infile] "\n"]
  close $infile
  set out {}
  set blocked {}
  set pin ""
  set use ""
  set layer ""
  set signal_pins 0
  set trimmed 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set use ""
    } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
      if {$use ni {POWER GROUND}} {
        incr signal_pins
      }
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE (\S+)} $line -> use]} {
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    } elseif {$pin ne "" && $use ni {POWER GROUND} && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
      set cut {}
      if {$layer eq $pin_layer_horizontal && abs($x2 - $width) < 0.001} {
        set edge [expr {$width - $reach}]
        set x1 [expr {min($x1, $edge)}]
        set cut [list $x1 $y1 [expr {$edge - $pin_gap}] $y2]
        set x1 $edge
      } elseif {$layer eq $pin_layer_horizontal && abs($x1) < 0.001} {
        set cut [list [expr {$reach + $pin_gap}] $y1 $x2 $y2]
        set x2 $reach
      } elseif {$layer eq $pin_layer_vertical && abs($y1) < 0.001} {
        set cut [list $x1 [expr {$reach + $pin_gap}] $x2 $y2]
        set y2 $reach
      } elseif {$layer eq $pin_layer_vertical && abs($y2 - $height) < 0.001} {
        set edge [expr {$height - $reach}]
        set cut [list $x1 $y1 $x2 [expr {$edge - $pin_gap}]]
        set y1 $edge
      } else {
        error "views: pin $pin has a $layer shape $x1 $y1 $x2 $y2 off the die edge"
      }
      lassign $cut cx1 cy1 cx2 cy2
      if {$cx2 - $cx1 < 0.0235 || $cy2 - $cy1 < 0.0235} {
        error "views: pin $pin is too short to leave [format %.3f $reach] um to the top and an obstruction behind"
      }
      lappend blocked $layer $cut
      incr trimmed
      set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2]
    }
    lappend out $line
    if {$line eq "  OBS"} {
      set obs_index [llength $out]
    }
  }
  if {![info exists obs_index]} {
    error "views: no OBS section in $path"
  }
  if {$trimmed == 0 || $trimmed != $signal_pins} {
    error "views: cut $trimmed pin shapes for $signal_pins signal pins in $path"
  }
  set added {}
  foreach {layer cut} $blocked {
    lappend added "    LAYER $layer ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$cut]
  }
  set out [linsert $out $obs_index {*}$added]
  set outfile [open $path w]
  puts $outfile [join $out "\n"]
  close $outfile
  return $trimmed
}

# Write the abstract once
# Obstructions follow the drawn shapes, so the free M6 tracks stay open to the top.
# The floorplan's edge blockages only keep the slice's own wiring off the
# outer part of its pins; they are removed first, so that the top may reach
# the pins there. Their width is the part of each pin that the top reaches.
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set blockages 0
  set reaches {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend reaches [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
    odb::dbObstruction_destroy $obstruction
    incr blockages
  }
  if {$blockages != 5} {
    error "views: expected the floorplan's 5 edge blockages, found $blockages obstructions"
  }
  set reaches [lsort -unique -real $reaches]
  if {[llength $reaches] != 1} {
    error "views: edge blockages of different widths: $reaches"
  }
  puts "views: removed $blockages edge blockages of [format %.3f $reaches] um ahead of the abstract"
  write_abstract_lef $views/rtr_slice.lef
  set trimmed [trim_edge_pins $views/rtr_slice.lef $reaches [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}]]
  puts "views: wrote $views/rtr_slice.lef, $trimmed edge pins cut to their outer [format %.3f $reaches] um"
}
