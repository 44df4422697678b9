# Slices on their unsplit abstract

# Bad input for scripts/top_ir.tcl, applied after the split abstract is
# loaded. Each slice goes back to the abstract whose supply pins are whole M6
# wires, so the solver draws each slice's current from one point of each wire
# and the top must read well over its share of the drop.
#   TOP_IR_CASE=tests/cases/top_ir_unsplit.tcl openroad -no_init -exit scripts/top_ir.tcl

set master [[ord::get_db] findMaster rtr_slice]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rtr_slice_split_* [[$inst getMaster] getName]]} {
    $inst swapMaster $master
    puts "top_ir_unsplit: [$inst getName] back on rtr_slice"
  }
}
