# Top channels wider than allowed

# Bad input for scripts/check_floorplan_top.tcl (FLOORPLAN_CASE). The X+
# slice moves 2 um east, away from the PHY halo, and the Y- slice 4 um south,
# away from the X- slice. Both stay within 10 um of their die edges, so only
# channels/halo_east and channels/slices_west must fail.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name dx dy} {u_slice_xp 2.0 0.0 u_slice_ym 0.0 -4.0} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
  $inst setPlacementStatus $status
  puts "top_channels_wide: moved $name by $dx $dy um"
}
