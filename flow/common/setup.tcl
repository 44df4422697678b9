# OpenROAD session setup

source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Set the block's repair limits
# Placement repairs against Liberty alone, so that the placed utilization
# is judged on the cells the netlist needs. From the tree on, a block may
# limit fanout and keep a slew margin (apply_repair_limits after reading).
set repair_design_options {}
if {[info exists repair_slew_margin]} {
  lappend repair_design_options -slew_margin $repair_slew_margin
}

proc apply_repair_limits {} {
  global repair_max_fanout
  if {[info exists repair_max_fanout]} {
    set_max_fanout $repair_max_fanout [current_design]
  }
}

# Read technology, cells and macros
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $synth_vts] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}

# Read Liberty at every corner
# The macros have a typical view only, so the same view serves each corner
# and the SDC derates it.
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib [kit_libs [string toupper $corner] $synth_vts] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $kit_lib_dir/$macro.lib
  }
}

# Load a stage's netlist or database with its constraints
# Wire parasitics and barred cells need a linked design.
proc read_design {input sdc} {
  global design kit_dir kit_dont_use
  set ::flow_sdc $sdc
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $design
  }

  # Read constraints, and stop on a name that matches nothing
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {not found} $messages]} {
    error "read_design: $sdc names objects that do not exist"
  }

  # Set wire parasitics
  # The kit's clock figure (51 ohm/um) averages thin layers; the clock
  # tree is routed on M5 and above, so M5 is taken for clock nets.
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # Bar cells
  foreach pattern $kit_dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Count the port budgets from the present clock arrivals
# The SDC's budgets count from the registers' mean clock arrival, which is
# taken when the SDC is read. Sign-off reads it after the parasitics, so
# once the tree is built the flow reads it again after each new set of
# parasitics. On slice routing 5, the route stage's own report read +0.1 ps
# at SS from budgets taken before the global route's parasitics, and the
# same database read -18.3 ps with the SDC read again after them.
proc refresh_budgets {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
}

# Legalize the cells of a repair
# A block that sets route_locked_legalization locks the cells that the
# repair neither added nor resized meanwhile, so that registers and the
# tree stay where the tree was balanced. With every cell free, one slice
# build repaired hold to +6 ps and read -22.8 ps after the legalization and
# incremental route that followed, as its registers' clock arrivals moved.
proc cell_masters {{always 0}} {
  set masters [dict create]
  if {$always || ([info exists ::route_locked_legalization] && $::route_locked_legalization)} {
    foreach inst [[ord::get_db_block] getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc legalize_repair {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[llength $locked] > 0} {
    puts "route: legalized around [llength $locked] locked cells"
  }
}
