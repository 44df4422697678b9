# Slice packed past its utilization

# Bad input for scripts/check_utilization.tcl, applied in memory after the
# database is read. Buffers of two per cent of the core area are added, which
# lifts a slice at the specification's utilization above it, so the check
# must fail.
#   CHECK_DB=build/rtr_slice/3_place.odb CHECK_CASE=tests/cases/utilization_excess.tcl \
#     openroad -no_init -exit scripts/check_utilization.tcl

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core [$block getCoreArea]
set wanted [expr {0.02 * [$core dx] * [$core dy]}]
set added 0
for {set area 0.0} {$area < $wanted} {set area [expr {$area + [$master getWidth] * [$master getHeight]}]} {
  odb::dbInst_create $block $master utilization_case_$added
  incr added
}
puts "utilization_excess: $added buffers added"
