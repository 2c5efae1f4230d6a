# expect FAIL macro-rows
# level slice
# Sample bank 3 lifted 5 um off the lower row.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" &&
      [string match $::env(MACRO_SAMPLE_PATTERN) [$inst getName]] &&
      [regexp {\[3\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 5000}]
  }
}
