# Too many SLVT cells

# Bad input for scripts/check_slvt_share.tcl, applied in memory after the
# database is read. Every third logic cell with an SLVT twin is swapped to
# it, which lifts the share above a third, so the check must fail.
#   CHECK_DB=build/rtr_slice/3_place.odb CHECK_CASE=tests/cases/slvt_share_excess.tcl \
#     openroad -no_init -exit scripts/check_slvt_share.tcl

set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 3 == 0 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "slvt_share_excess: $swapped cells swapped to SLVT"
