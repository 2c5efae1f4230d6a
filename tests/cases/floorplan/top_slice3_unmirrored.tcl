# expect FAIL slices
# level top
# Slice 3 placed in R0, with its north pins away from the backbone.
set inst [[ord::get_db_block] findInst u_slice3]
$inst setPlacementStatus PLACED
$inst setOrient R0
