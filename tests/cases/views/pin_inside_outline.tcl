# expect FAIL pins stand inside the outline without reaching it
# A new input pin on M4 stands 0.1 um inside the notch's west-facing edge,
# 50 um above the notch's inner corner, where no pin lies, as the tap pins of
# release 1.0 stood before their stubs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
set net [odb::dbNet_create $block inside_pin]
set bterm [odb::dbBTerm_create $net inside_pin]
$bterm setIoType INPUT
set bpin [odb::dbBPin_create $bterm]
set y [expr {$notch_y + 50 * $dbu}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] \
  [expr {$notch_x - round(0.17 * $dbu)}] $y [expr {$notch_x - round(0.1 * $dbu)}] [expr {$y + round(0.024 * $dbu)}]
$bpin setPlacementStatus PLACED
