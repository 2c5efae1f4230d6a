# expect FAIL slices
# level top
# Slice 1 moved 4 um east, which widens its west channel to 14 um.
set inst [[ord::get_db_block] findInst u_slice1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
