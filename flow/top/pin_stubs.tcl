# PIN STUBS
# The router keeps each pin 0.1 um clear of the notch, which it takes for an
# obstruction, so the pins on the notch's edges stand 0.1 um inside the
# outline. From there the chip could not reach them: the pin access check
# left 470 violations at the 85 tap pins of release 1.0. After detailed
# routing each such pin gets a second shape, of its own layer and width, from
# the pin out to the edge, on its own track. No other net may have metal of
# that layer within the layer's spacing of the new shape.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set edges {}
set points [[$block getDieAreaPolygon] getPoints]
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lappend edges [list {*}$point {*}$next]
}

# Stubs for every signal pin within 1 um of an edge of the outline that it
# does not touch, as {bpin layer x0 y0 x1 y1}.
set stubs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set touches 0
      set nearest {}
      foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
          set gap [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
          set cut [expr {$y1 <= $ey0 ? [list $x0 $y1 $x1 $ey0] : [list $x0 $ey0 $x1 $y0]}]
        } elseif {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
          set gap [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
          set cut [expr {$x1 <= $ex0 ? [list $x1 $y0 $ex0 $y1] : [list $ex0 $y0 $x0 $y1]}]
        } else {
          continue
        }
        if {$gap == 0} { set touches 1 }
        if {$gap > 0 && $gap <= $dbu && ($nearest eq "" || $gap < [lindex $nearest 0])} {
          set nearest [list $gap $cut]
        }
      }
      if {!$touches && $nearest ne ""} {
        lappend stubs [list $bpin $layer {*}[lindex $nearest 1]]
      }
    }
  }
}

# A via's boxes on each layer, placed at x y.
proc via_boxes {tech_via block_via x y} {
  set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
  if {$via eq "NULL"} {
    error "pin stubs: a via with no definition"
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Other nets' metal, wires, vias and power, within spacing of a stub.
proc stub_clashes {block stubs} {
  set shape [odb::dbShape]
  set clashes 0
  if {[llength $stubs] == 0} {
    return 0
  }
  # Shapes outside the stubs' common box, widened by the widest spacing, are
  # passed over at once.
  set reach 0
  set ax0 1e12; set ay0 1e12; set ax1 -1e12; set ay1 -1e12
  foreach stub $stubs {
    lassign $stub bpin layer sx0 sy0 sx1 sy1
    set reach [expr {max($reach, [$layer getSpacing])}]
    set ax0 [expr {min($ax0, $sx0)}]; set ay0 [expr {min($ay0, $sy0)}]
    set ax1 [expr {max($ax1, $sx1)}]; set ay1 [expr {max($ay1, $sy1)}]
  }
  foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lappend boxes {*}[via_boxes [$shape getTechVia] [$shape getVia] {*}[$shape getViaXY]]
        } else {
          lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend boxes {*}[via_boxes [$sbox getTechVia] [$sbox getBlockVia] {*}[$sbox getViaXY]]
        } else {
          lappend boxes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach stub $stubs {
      lassign $stub bpin layer sx0 sy0 sx1 sy1
      if {[[[$bpin getBTerm] getNet] getName] eq [$net getName]} { continue }
      set spacing [$layer getSpacing]
      foreach box $boxes {
        lassign $box box_layer bx0 by0 bx1 by1
        if {$bx0 >= $ax1 + $reach || $bx1 <= $ax0 - $reach || $by0 >= $ay1 + $reach || $by1 <= $ay0 - $reach} { continue }
        if {$box_layer eq "NULL" || [$box_layer getName] ne [$layer getName]} { continue }
        if {$bx0 < $sx1 + $spacing && $bx1 > $sx0 - $spacing && $by0 < $sy1 + $spacing && $by1 > $sy0 - $spacing} {
          puts "pin stubs: [$net getName] has [$layer getName] metal within spacing of the stub of [[$bpin getBTerm] getName]"
          incr clashes
        }
      }
    }
  }
  return $clashes
}

set clashes [stub_clashes $block $stubs]
if {$clashes > 0} {
  error "pin stubs: $clashes shapes of other nets within spacing of the stubs"
}
foreach stub $stubs {
  lassign $stub bpin layer sx0 sy0 sx1 sy1
  odb::dbBox_create $bpin $layer $sx0 $sy0 $sx1 $sy1
}
puts "pin stubs: [llength $stubs] pins drawn out to the edge of the outline"
