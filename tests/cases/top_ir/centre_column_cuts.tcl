# expect FAIL VDD spread
# The top's V6 cuts onto the VDD pins of u_slice2 are removed except those
# within 5.4 um of the slice's centre column, so its current enters there
# alone, as when a solver draws it at the pin centres.
set block [ord::get_db_block]
set slice [[$block findInst u_slice2] getBBox]
set centre [expr {([$slice xMin] + [$slice xMax]) / 2}]
set reach [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia]} {
      continue
    }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ne "M6"} {
      continue
    }
    lassign [$sbox getViaXY] x y
    if {$x > [$slice xMin] && $x < [$slice xMax] && $y > [$slice yMin] && $y < [$slice yMax]
        && abs($x - $centre) > $reach} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "centre_column_cuts: $removed V6 vias removed over u_slice2"
