# Flat timing across both levels

source flow/common/kit.tcl
set slice_out $::env(FLAT_SLICE)
set top_out $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
set dry [expr {[info exists ::env(FLAT_DRY)] && $::env(FLAT_DRY)}]
puts "flat_timing: $mode at $corner, slice from $slice_out, top from $top_out"

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Check the inputs
set sdc constraints/rtr_top.$mode.sdc
set slice_spef $slice_out/parasitics/$corner.spef
set top_spef $top_out/parasitics/$corner.spef
set effective $top_out/timing/$mode/$corner/effective.sdc
set inputs [list $slice_out/layout/final.v $top_out/layout/final.v $sdc]
if {!$dry} {
  lappend inputs $slice_spef $top_spef $effective
}
foreach file $inputs {
  if {![file exists $file]} {
    stop "missing: $file"
  }
}

# Measure the port budgets from the top's own registers
# The SDC measures each port budget from the register whose clock arrival
# lies nearest its clock's mean. In the flat netlist that mean takes in the
# slices' registers too, and on route 12 a slice register clocked at 425 ps
# at SS became the reference for the top's ports. The budgets belong to the
# top's registers, so the reference pins are those of the constraints that
# the top's sign-off applied at this mode and corner.
if {!$dry} {
  set channel [open $effective]
  set references [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        stop "two reference pins for $clock in $effective"
      }
      dict set references $clock $pin
    }
  }
  close $channel
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  dict for {clock pin} $references {
    regsub -all "\\\[at_mean_arrival $clock\\\]" $text "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" text
    puts "flat_timing: $clock budgets measured from $pin"
  }
  if {[regexp {at_mean_arrival (\S+)\]} $text -> clock]} {
    stop "no reference pin for $clock in $effective"
  }
  set sdc $work/rtr_top.$mode.$corner.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}

# Read Liberty at the corner
# In OpenSTA the kit's clock gate passes no rising edge while its enable or
# test enable is held at 1, which would leave the registers behind it untimed
# in the shift mode. A copy of each sequential file in the work folder drops
# that condition from the arc.
file mkdir $work/liberty
foreach lib [kit_libs $corner {LVT RVT SLVT}] {
  if {[string match *_SEQ_* $lib]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
      stop "no clock gate arc to mend in $lib"
    }
    set lib $work/liberty/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $lib
}
read_liberty $kit_lib_dir/fakeregfile_128x64.lib
read_liberty $kit_lib_dir/fakeregfile_64x64.lib
read_liberty views/rtr_phy_[string tolower $corner].lib

# Read both netlists and link the top
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design rtr_top
set slices [get_cells -filter "ref_name == rtr_slice" *]
if {[llength $slices] != 4} {
  stop "the top has [llength $slices] slice instances, not 4"
}

# Read each parasitics file with its own divider
proc read_parasitics {file args} {
  puts "flat_timing: reading $file $args"
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Read the slice's parasitics into each copy, then the top's
# OpenSTA keeps one parasitic network for a net that crosses into a slice,
# and the file read last wins. Each crossing net of the top's file therefore
# comes stitched with the slice's part of it (scripts/stitch_spef.py), or the
# wire on one side would be lost.
set stitched $::env(FLAT_STITCHED)
set annotated [file exists $stitched]
if {!$dry && !$annotated} {
  stop "missing: $stitched"
}
if {$annotated} {
  foreach slice $slices {
    read_parasitics $slice_spef -path [get_full_name $slice]
  }
  read_parasitics $stitched
}

# Apply the mode's constraints
# With the tree built the SDC takes port budgets from the mean register
# arrival; a dry run on placed netlists keeps clocks ideal.
set ::clock_tree_built [expr {!$dry}]

source $sdc
if {[info exists ::env(FLAT_CASE_SDC)]} {
  puts "flat_timing: applying $::env(FLAT_CASE_SDC)"
  source $::env(FLAT_CASE_SDC)
}
if {!$dry} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Count drivers without parasitics
# A driver with no load, such as an unused input or an open macro output,
# has no extracted net and is left out.
proc loads {name} {
  set pin [sta::find_pin $name]
  set count 0
  if {$pin eq "NULL"} {
    return -1
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ([$other is_top_level_port] || ([$other is_leaf] && [sta::pin_direction $other] ne "output"))} {
      incr count
    }
  }
  $pins finish
  return $count
}

set unannotated -1
set unloaded 0
if {$annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set counted 0
  set unannotated 0
  set section ""
  set gaps {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      incr unannotated $count
      incr counted
    } elseif {$section eq "none" && [regexp {^ (\S+)} $line -> driver] && [loads $driver] == 0} {
      incr unloaded
      incr unannotated -1
    } elseif {[regexp {^ +(\S+)} $line -> pin] && [llength $gaps] < 5} {
      lappend gaps $pin
    }
  }
  if {$counted != 2} {
    stop "annotation counts not found in: [string range $annotation 0 200]"
  }
  puts "flat_timing: $unannotated drivers without full parasitics, such as $gaps"
  puts "flat_timing: $unloaded unannotated drivers without loads left out"
}

# Report the worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1.0 || abs($hold) > 1.0} {
  stop "no timed path: worst slacks $setup and $hold s"
}
puts [format "RESULT %s %s setup_ps %.1f hold_ps %.1f unannotated %d" \
  $mode $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}] $unannotated]
