# expect FAIL slices
# Slices 1 and 2 move 3 um east, which widens the channel to slice 0.
set block [ord::get_db_block]
set shift [expr {3 * [$block getDbUnitsPerMicron]}]
foreach name {u_slice1 u_slice2} {
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
}
