# NOTCH CORNER
# The inner corner of the L is the one vertex of the die outline that lies
# inside its bounding box. Returns {x y} in um.
proc notch_corner {block} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  error "die outline has no inner corner"
}
