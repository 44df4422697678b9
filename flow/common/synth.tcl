# Synthesis

yosys -import
source flow/common/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)

# Read cells and macros as black boxes
set libs [kit_libs SS $synth_vts]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $kit_lib_dir/$macro.lib
}

# Elaborate the RTL
set blackboxes {}
foreach macro $macro_masters {
  lappend blackboxes --blackboxed-module $macro
}
read_slang --top $design --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep late-select boundaries
# ABC takes every input as arriving at the clock edge, so it may fold a
# late select (the crossbar grant) into the logic ahead of it. Wires named
# here are kept as ABC's boundaries, so that the select stays one mux level
# from the pins it steers. A name that matches nothing is reported and
# skipped, because the timing reports then show the loss.
if {[info exists synth_keep_wires] && [llength $synth_keep_wires] > 0} {
  yosys proc
  flatten
  foreach wire $synth_keep_wires {
    if {[tee -q -s result.string select -list w:$wire] eq ""} {
      puts "synth: keep wire $wire not found"
      continue
    }
    setattr -set keep 1 w:$wire
  }
}

# Map register arrays to flops word by word
# Left to the memory passes of synth, the ports of a synchronizer's stage
# array merge into one wide word, so the second stage's flops take the first
# stage's name (stage[0][2] for stage[1][0]) and the RTL check pairs them
# with the wrong registers.
yosys proc
memory_collect
memory_map

# Map to generic gates
# No adder map, so that ABC maps carry chains for delay instead of into the
# kit's slow full-adder cells.
synth -top $design -flatten -noabc -extra-map $kit_dir/../common/lcu_kogge_stone.v
opt -purge

# Name each flop after its register
splitnets
yosys rename -wire {t:$*DFF*}

# Map flops
set dont_use {}
foreach cell [concat $kit_dont_use $kit_synth_dont_use] {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex [kit_libs SS [lindex $synth_vts 0]] end] {*}$dont_use
opt

# Map logic for the clock at the slow corner
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[dict get $kit_vt_tag [lindex $synth_vts 0]]"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $constr {*}$liberty_args {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

# Tie constants
set tie_vt [dict get $kit_vt_tag [lindex $synth_vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L

# Check and write
check -assert -mapped
set stat_args $liberty_args
foreach macro $macro_masters {
  lappend stat_args -liberty $kit_lib_dir/$macro.lib
}
tee -o $build/1_synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
