# expect FAIL in the corridor of the pin
# A wire of a net of its own runs on M4 through the gap between the first
# tap read pin and the notch edge.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm {tap_rd}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set net [odb::dbNet_create $block corridor_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
set y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder addPoint [expr {[$box xMax] + 20}] $y
$encoder addPoint [expr {[$box xMax] + 400}] $y
$encoder end
