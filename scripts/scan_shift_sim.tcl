# Scan chain trace and netlist for the shift simulation

set design $::env(SCAN_BLOCK)
set out $::env(SCAN_OUT)
source flow/$design/setup.tcl
set clocks [dict keys $scan_chains]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "scan_shift: read $::env(SCAN_DB)"

# Apply a test case's edit
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "scan_shift: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

# Write the netlist and the masters it uses
write_verilog $out/netlist.v
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set file [open $out/masters.txt w]
puts $file [join [lsort [dict keys $masters]] \n]
close $file

# Read the chains of hardened blocks
# Each line gives a master, its chain number, length and inversion count.
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  foreach path $::env(SCAN_BLOCK_CHAINS) {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 4} {
        lassign $line master number length inversions
        dict set block_chains $master,$number [list $length $inversions]
      }
    }
    close $file
  }
}

# Chain stages fed by a net, through buffers and inverters
# Each entry is {kind object inversions}: a flop's SI, a block's scan_in pin
# or a scan_out port.
proc chain_stages {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> number]} {
      lappend found [list port $number $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> number]} {
        lappend found [list block [list $inst $number] $inversions]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_stages $output $inversions]
      }
    } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_stages $output [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Trace every chain from scan_in to scan_out
set numbers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
    lappend numbers $number
  }
}
set numbers [lsort -integer $numbers]
set count [llength $numbers]
if {$count == 0 || [lindex $numbers end] != $count - 1} {
  error "scan_shift: scan_in ports are not numbered 0 to [expr {$count - 1}]: $numbers"
}
set seen [dict create]
set lengths {}
set inverts {}
set chain_file [open $out/chains.txt w]
foreach number $numbers {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set where "scan_in\[$number\]"
  set length 0
  set inversions 0
  set blocks {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan_shift: chain $number breaks after $where"
    }
    set stages [chain_stages $net 0]
    if {[llength $stages] != 1} {
      error "scan_shift: chain $number has [llength $stages] next stages after $where (net [$net getName])"
    }
    lassign [lindex $stages 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object != $number} {
        error "scan_shift: chain $number ends at scan_out\[$object\]"
      }
      break
    }
    if {$kind eq "flop"} {
      set where [$object getName]
      if {[dict exists $seen $where]} {
        error "scan_shift: $where is reached twice"
      }
      dict set seen $where 1
      incr length
      set output [$object findITerm QN]
      if {$output ne "NULL"} {
        incr inversions
      } else {
        set output [$object findITerm Q]
      }
      set net [$output getNet]
    } else {
      lassign $object inst inner
      set key [[$inst getMaster] getName],$inner
      if {![dict exists $block_chains $key]} {
        error "scan_shift: no chain data for [$inst getName] chain $inner"
      }
      lassign [dict get $block_chains $key] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      lappend blocks "[$inst getName] chain $inner ($inner_length)"
      set where "[$inst getName]/scan_out\[$inner\]"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
  }
  set inverted [expr {$inversions % 2}]
  lappend lengths $length
  lappend inverts "1'b$inverted"
  puts $chain_file "$design $number $length $inversions"
  puts "scan_shift: chain $number: $length flops, [expr {$inverted ? "inverted" : "true"}] at scan_out\[$number\] [join $blocks {, }]"
}
close $chain_file
puts "scan_shift: [dict size $seen] flops of this level on $count chains"

# Write the chain figures for the testbench
set file [open $out/chains.svh w]
puts $file "// Written by scripts/scan_shift_sim.tcl from $::env(SCAN_DB)"
puts $file "localparam int CHAINS = $count;"
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $file

# Collect the ports with their widths
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {[dict exists $ports $name]} {
    lassign [dict get $ports $name] direction width
    set width [expr {max($width, $index + 1)}]
  } else {
    set direction [$bterm getIoType]
    set width [expr {$index + 1}]
  }
  dict set ports $name [list $direction $width]
}
foreach clock $clocks {
  if {![dict exists $ports $clock]} {
    error "scan_shift: no clock port $clock"
  }
}

# Write the wrapper: every clock on the shift clock, other inputs low
set file [open $out/scan_dut.sv w]
puts $file "// Written by scripts/scan_shift_sim.tcl from $::env(SCAN_DB)"
puts $file "module scan_dut ("
puts $file "  input  logic shift_clk,"
puts $file "  input  logic scan_en,"
puts $file "  input  logic \[[expr {$count - 1}]:0\] scan_in,"
puts $file "  output logic \[[expr {$count - 1}]:0\] scan_out"
puts $file ");"
puts $file "  $design dut ("
set connections {}
foreach name [lsort [dict keys $ports]] {
  lassign [dict get $ports $name] direction width
  if {$name in $clocks} {
    lappend connections "    .$name (shift_clk)"
  } elseif {$name in {scan_en scan_in scan_out}} {
    lappend connections "    .$name ($name)"
  } elseif {$direction eq "INPUT"} {
    lappend connections "    .$name ([expr {max($width, 1)}]'d0)"
  } else {
    lappend connections "    .$name ()"
  }
}
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file
