# Scan flops and chains

# Scan twin of a flop master, or empty
# ASAP7's SDFH has QN only, like the DFFHQN that synthesis maps to, so the
# swap keeps every connection and each chain inverts at every stage.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Net of a port
proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Driver of a net, as an instance pin or a port
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that reaches a clock pin through buffers and clock gates
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst getFirstInput]
    } else {
      return ""
    }
  }
  return ""
}

# Swap flops for scan flops
# Synchronizer stages (names that match a skip pattern) stay plain flops.
# Every scan enable, the clock gates' test enables too, goes to scan_en.
proc scan_swap_flops {skip_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr skipped
      continue
    }
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  # Move clock gates off a tied test enable
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable} {
      $pin disconnect
      $pin connect $enable
      incr gates
    }
  }
  puts "scan: $swapped flops swapped, $skipped kept as synchronizer stages, $gates clock gate enables moved to scan_en"
}

# Stitch chains by location
# chains maps each clock port to its chain numbers (scan_in[n] to scan_out[n]).
# The flops of one clock are ordered in horizontal bands, alternating
# direction, and cut into chains of equal length.
proc scan_stitch_chains {chains band} {
  set block [ord::get_db_block]
  set band_dbu [expr {round($band * [$block getDbUnitsPerMicron])}]

  # Group flops by clock
  set domains {}
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $root [list $row $key $inst]
  }
  dict for {root flops} $domains {
    if {![dict exists $chains $root]} {
      error "scan: [llength $flops] flops on clock '$root' have no chain"
    }
  }

  dict for {root numbers} $chains {
    if {![dict exists $domains $root]} {
      error "scan: no flops on clock $root"
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]]
    set count [llength $ordered]
    set chain_count [llength $numbers]
    for {set c 0} {$c < $chain_count} {incr c} {
      set number [lindex $numbers $c]
      set first [expr {$count * $c / $chain_count}]
      set last [expr {$count * ($c + 1) / $chain_count - 1}]
      set previous [scan_port_net "scan_in\[$number\]"]
      foreach entry [lrange $ordered $first $last] {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
          $qn connect $previous
        }
      }
      scan_drive_output "scan_out\[$number\]" $previous
      puts "scan: chain $number on $root has [expr {$last - $first + 1}] flops"
    }
  }
}

# Drive a scan output port from the end of its chain
# The RTL ties scan outputs low; the tie cell goes once nothing else uses it.
proc scan_drive_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}
