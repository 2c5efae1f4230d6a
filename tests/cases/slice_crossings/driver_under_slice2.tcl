# expect FAIL slice-crossings
# The cell that drives bsd_data[100] of slice 2 moves into the south strip
# under the slice, and its net is drawn again as one M7 wire straight up
# across the slice, with via stacks down to both pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set load [[$block findInst u_slice2] findITerm {bsd_data[100]}]
set net [$load getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
set vias {}
foreach via [$tech getVias] {
  set layer [[$via getBottomLayer] getName]
  if {![dict exists $vias $layer]} {
    dict set vias $layer $via
  }
}

# DRIVER UNDER THE SLICE
# The wire lands on the tallest shape of the driver's pin.
set pin [$load getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set top [expr {([$pin yMin] + [$pin yMax]) / 2}]
set inst [$driver getInst]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation 0 [[$block getCoreArea] yMin]
set tallest ""
foreach shape [$driver getGeometries] {
  set rect [lindex $shape 1]
  if {$tallest eq "" || [$rect dy] > [$tallest dy]} {
    set tallest $rect
  }
}
set bottom [$tallest yCenter]
$inst setLocation [expr {$x - [$tallest xCenter]}] [[$block getCoreArea] yMin]

# WIRE ACROSS THE SLICE
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $top
$encoder addITerm $load
$encoder addTechVia [dict get $vias M5]
$encoder addTechVia [dict get $vias M6]
$encoder addPoint $x $bottom
foreach layer {M6 M5 M4 M3 M2 M1} {
  $encoder addTechVia [dict get $vias $layer]
}
$encoder addITerm $driver
$encoder end
