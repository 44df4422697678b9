# Top static IR drop with split slice pins

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting TOP_IR_DB build/rtr_top/6_final.odb]
set slice_lef [setting TOP_IR_SLICE_LEF build/rtr_slice/rtr_slice.lef]
set signoff [setting TOP_IR_SIGNOFF build/signoff/rtr_top]
set slice_signoff [setting TOP_IR_SLICE_SIGNOFF build/signoff/rtr_slice]
set limits_file [setting TOP_IR_LIMITS signoff/rtr_top.limits.toml]
set config_file [setting TOP_IR_CONFIG signoff/rtr_top.toml]
set work [setting TOP_IR_WORK build/own-checks/top-ir]
set python [setting PYTHON_EXE python3]
file mkdir $work

# Check the inputs
set instances_file $signoff/power/instances.tsv
foreach file [list $database $slice_lef $instances_file $limits_file $config_file $slice_signoff/report.json] {
  if {![file exists $file]} {
    stop "missing: $file"
  }
}

# Read a table of a TOML file
# Only single-line values of the form key = value are taken, which is all
# that the [limits] and [power] tables of the sign-off files hold.
proc toml_table {file table} {
  set channel [open $file]
  set section ""
  set values [dict create]
  while {[gets $channel line] >= 0} {
    set line [string trim [regsub {\s+#.*$} $line ""]]
    if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} {
      continue
    }
    if {$section eq $table && [regexp {^([A-Za-z0-9_.]+)\s*=\s*(.+)$} $line -> key value]} {
      dict set values $key [string trim $value {"}]
    }
  }
  close $channel
  return $values
}

# Read the limit
set limits [toml_table $limits_file limits]
if {![dict exists $limits ir_drop_pct] || ![string is double -strict [dict get $limits ir_drop_pct]]} {
  stop "no ir_drop_pct in the \[limits\] table of $limits_file"
}
set limit_pct [dict get $limits ir_drop_pct]
puts "top_ir: limit $limit_pct% of the supply per rail, from $limits_file"

# Read the supply and the layer resistances of the sign-off run
# The run writes them into each rail's analysis script in its ir folder, so
# this check solves with exactly the figures that the sign-off used.
proc signoff_settings {file} {
  if {![file exists $file]} {
    stop "missing: $file"
  }
  set channel [open $file]
  set volts ""
  set ohms ""
  while {[gets $channel line] >= 0} {
    regexp {^set ::so::volts "([0-9.eE+-]+)"} $line -> volts
    if {[regexp {^set ::so::ohms \[list (.*)\]$} $line -> list]} {
      set ohms [string map {\" ""} $list]
    }
  }
  close $channel
  if {![string is double -strict $volts] || [llength $ohms] < 2 || [llength $ohms] % 2} {
    stop "no supply or resistances found in $file"
  }
  return [list $volts $ohms]
}

# Read the slice power of its own sign-off run
set channel [open $slice_signoff/report.json]
set report [read $channel]
close $channel
if {![regexp {"power_mw": ([0-9.eE+-]+)} $report -> slice_mw]} {
  stop "no power_mw in $slice_signoff/report.json"
}

# Collect macro power added on top of the power report
set macro_watts [dict create rtr_slice [expr {$slice_mw / 1000.0}]]
foreach file [list $limits_file $config_file] {
  dict for {key value} [toml_table $file power] {
    if {[regexp {^macro_mw\.(.+)$} $key -> master]} {
      if {![string is double -strict $value]} {
        stop "macro_mw.$master in $file is not a number: $value"
      }
      dict set macro_watts $master [expr {$value / 1000.0}]
    }
  }
}
puts "top_ir: added macro power in W: $macro_watts"

# Collect feed points named in the configuration
set config_power [toml_table $config_file power]
set feeds [dict create]
dict for {key value} $config_power {
  if {[regexp {^sources\.(.+)$} $key -> net_name]} {
    set points [string map {\[ " " \] " " , " " \" ""} $value]
    if {[llength $points] == 0 || [llength $points] % 3} {
      stop "sources.$net_name in $config_file is not a list of layer, x and y"
    }
    dict set feeds $net_name $points
  }
}

# Read the routed top
puts "top_ir: reading $database"
if {[catch {read_db $database} message]} {
  stop "database: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtr_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  stop "the top has [llength $slices] slice instances, not 4"
}

# Map a box in top coordinates into the slice master
proc to_master {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {set xs [list [expr {$x1 - [$box xMin]}] [expr {$x2 - [$box xMin]}]]
        set ys [list [expr {$y1 - [$box yMin]}] [expr {$y2 - [$box yMin]}]]}
    MY {set xs [list [expr {[$box xMax] - $x2}] [expr {[$box xMax] - $x1}]]
        set ys [list [expr {$y1 - [$box yMin]}] [expr {$y2 - [$box yMin]}]]}
    MX {set xs [list [expr {$x1 - [$box xMin]}] [expr {$x2 - [$box xMin]}]]
        set ys [list [expr {[$box yMax] - $y2}] [expr {[$box yMax] - $y1}]]}
    R180 {set xs [list [expr {[$box xMax] - $x2}] [expr {[$box xMax] - $x1}]]
          set ys [list [expr {[$box yMax] - $y2}] [expr {[$box yMax] - $y1}]]}
    default {stop "[$inst getName] has orientation [$inst getOrient]"}
  }
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
}

# Find the supply nets
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
    lappend nets $net
  }
}
if {[llength $nets] == 0} {
  stop "no supply nets in $database"
}
set solved [setting TOP_IR_NETS [lmap net $nets {$net getName}]]

# Cut each slice supply pin to the vias that land on it
# The analysis puts a block's current on one point of each whole pin wire.
# A piece of pin under each via from the top's straps spreads it the way the
# slice's own grid takes it up.
set pieces_file $work/pieces.txt
set channel [open $pieces_file w]
foreach net $nets {
  set net_name [$net getName]
  set master_pin [[[lindex $slices 0] getMaster] findMTerm $net_name]
  if {$master_pin eq "NULL"} {
    stop "rtr_slice has no $net_name pin"
  }
  set pin_boxes {}
  set pin_layers {}
  foreach mpin [$master_pin getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }

  # Collect the landing boxes of the vias onto the pin layers
  set landings {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq [[$via getBottomLayer] getName] && $layer in $pin_layers} {
          lappend landings [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }

  foreach inst $slices {
    set count 0
    set outline [$inst getBBox]
    foreach landing $landings {
      lassign $landing layer lx1 ly1 lx2 ly2
      if {$lx2 <= [$outline xMin] || $lx1 >= [$outline xMax] || $ly2 <= [$outline yMin] || $ly1 >= [$outline yMax]} {
        continue
      }
      lassign [to_master $inst $lx1 $ly1 $lx2 $ly2] vx1 vy1 vx2 vy2
      foreach pin $pin_boxes {
        lassign $pin pin_layer px1 py1 px2 py2
        if {$pin_layer ne $layer || $vx2 <= $px1 || $vx1 >= $px2 || $vy2 <= $py1 || $vy1 >= $py2} {
          continue
        }
        # Clip along the wire and keep its full width
        if {$px2 - $px1 >= $py2 - $py1} {
          set piece [list [expr {max($vx1, $px1)}] $py1 [expr {min($vx2, $px2)}] $py2]
        } else {
          set piece [list $px1 [expr {max($vy1, $py1)}] $px2 [expr {min($vy2, $py2)}]]
        }
        set microns {}
        foreach value $piece {
          lappend microns [format %.3f [expr {double($value) / $dbu}]]
        }
        puts $channel "[$inst getName] $net_name $layer $microns"
        incr count
      }
    }
    puts "top_ir: [$inst getName] $net_name, $count vias land on [llength $pin_boxes] pin wires"
    if {$count == 0} {
      stop "no via lands on a $net_name pin of [$inst getName]"
    }
  }
}
close $channel

# Write and load the split abstract
set split_lef $work/rtr_slice_split.lef
if {[catch {exec $python scripts/split_slice_pins.py --lef $slice_lef --pieces $pieces_file --out $split_lef} message]} {
  puts $message
  stop "split: $python scripts/split_slice_pins.py failed"
}
puts $message
read_lef -library $split_lef
foreach inst $slices {
  set name rtr_slice_split_[$inst getName]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    stop "cannot place $name at [$inst getName]"
  }
}
if {[info exists ::env(TOP_IR_CASE)]} {
  puts "top_ir: applying $::env(TOP_IR_CASE)"
  source $::env(TOP_IR_CASE)
}

# Set instance power from the sign-off power report
set watts [dict create]
set channel [open $instances_file]
set header [split [gets $channel] \t]
set column [lsearch $header total_w]
if {[lindex $header 0] ne "instance" || $column < 0} {
  stop "no instance and total_w columns in $instances_file"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set value [lindex $fields $column]
  if {![string is double -strict $value]} {
    stop "cannot read the power of [lindex $fields 0] in $instances_file"
  }
  dict set watts [lindex $fields 0] $value
}
close $channel
if {[dict size $watts] == 0} {
  stop "no instances in $instances_file"
}
set total 0.0
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  regsub {_split_.*$} $master "" master
  set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
  if {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  if {$power > 0} {
    psm::set_inst_power $inst $scene $power
    set total [expr {$total + $power}]
  }
}
puts [format "top_ir: %.1f mW on the instances, %.2f mW of it in each slice" [expr {$total * 1000}] $slice_mw]

# Solve each rail
set verdict pass
foreach net $nets {
  set net_name [$net getName]
  if {$net_name ni $solved} {
    continue
  }
  lassign [signoff_settings $signoff/ir/$net_name.tcl] volts ohms
  dict for {layer value} $ohms {
    set layer_object [$tech findLayer $layer]
    if {$layer_object ne "NULL"} {
      $layer_object setResistance $value
    }
  }
  foreach other $nets {
    set_pdnsim_net_voltage -net [$other getName] -voltage [expr {[$other getSigType] eq "POWER" ? $volts : 0}]
  }

  # Feed the rail at its sources or its top-layer block pins
  # The pins on lower layers become plain wires, as the solver would
  # otherwise feed the rail there too.
  set top_level -1
  set bpins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
      lappend bpins $bpin
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set fed 0
  foreach bpin $bpins {
    set keep [expr {![dict exists $feeds $net_name]}]
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] != $top_level} {
        set keep 0
      }
    }
    if {$keep} {
      incr fed
      continue
    }
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
  if {[dict exists $feeds $net_name]} {
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net top_ir_source]
    }
    set pin [odb::dbBPin_create $port]
    foreach {layer x y} [dict get $feeds $net_name] {
      set layer_object [$tech findLayer $layer]
      if {$layer_object eq "NULL"} {
        stop "source layer $layer of $net_name is not in the technology"
      }
      set half [expr {[$layer_object getWidth] / 2}]
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      odb::dbBox_create $pin $layer_object [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      incr fed
    }
    $pin setPlacementStatus FIRM
    puts "top_ir: $net_name fed at $fed sources of $config_file"
  } else {
    puts "top_ir: $net_name fed at $fed block pins on its top layer"
  }
  if {$fed == 0} {
    stop "$net_name has no sources and no block pins"
  }

  # Read the sign-off figures for comparison
  # The power set here must be the sign-off's, within the rounding of its
  # log, or the two analyses would not be comparable.
  set signoff_log $signoff/ir/$net_name.log
  if {![file exists $signoff_log]} {
    stop "missing: $signoff_log"
  }
  set channel [open $signoff_log]
  set text [read $channel]
  close $channel
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> signoff_watts] || ![regexp {Percentage drop\s*:\s*(\S+) %} $text -> signoff_pct]} {
    stop "no total power or percentage drop in $signoff_log"
  }
  puts [format "top_ir: the sign-off run read %.2f%% on %s with %.1f mW" $signoff_pct $net_name [expr {$signoff_watts * 1000}]]
  if {abs($total - $signoff_watts) > 0.01 * $signoff_watts} {
    stop [format "%.1f mW set on the instances, but the sign-off run solved %s with %.1f mW" \
      [expr {$total * 1000}] $net_name [expr {$signoff_watts * 1000}]]
  }

  # Run the solver
  puts "top_ir: solving $net_name at $volts V"
  set voltage_file $work/$net_name.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
    stop "$net_name analysis: $message"
  }

  # Find the worst node, and the node of each slice
  if {![file exists $voltage_file]} {
    stop "$net_name analysis wrote no $voltage_file"
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set worst -1.0
  set worst_at ""
  set slice_drops [dict create]
  set slice_names [dict create]
  foreach inst $slices {
    dict set slice_names [$inst getName] 1
  }
  set channel [open $voltage_file]
  gets $channel
  set rows 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      stop "cannot read $voltage_file line: $line"
    }
    set drop [expr {$ground ? $voltage : $volts - $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$name ($layer at $x, $y um)"
    }
    if {[dict exists $slice_names $name]} {
      dict set slice_drops $name $drop
    }
    incr rows
  }
  close $channel
  if {$rows == 0 || [dict size $slice_drops] != [llength $slices]} {
    stop "$voltage_file holds $rows nodes and [dict size $slice_drops] slices"
  }
  dict for {name drop} $slice_drops {
    puts [format "top_ir: %s %s %.2f%% (%.1f mV)" $net_name $name [expr {100 * $drop / $volts}] [expr {1000 * $drop}]]
  }

  # Judge the worst drop
  set percent [expr {100 * $worst / $volts}]
  set detail [format "%s: %.2f%% (%.1f mV) of %.2f V at %s, limit %.1f%%" \
    $net_name $percent [expr {1000 * $worst}] $volts $worst_at $limit_pct]
  if {$percent > $limit_pct} {
    puts "FAIL $detail"
    set verdict fail
  } else {
    puts "PASS $detail"
  }
}
if {$verdict ne "pass"} {
  exit 1
}
