# Top synthesis

# Read the slice and PHY as black boxes
# The shared synthesis reads the kit's macros; the hardened slice and the
# PHY enter here from their slow-corner Liberty, ahead of the RTL.
yosys -import
source flow/rtr_top/setup.tcl
foreach {name files} $block_views {
  read_liberty -lib [dict get $files ss]
}

source flow/common/synth.tcl
