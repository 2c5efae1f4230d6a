# RELEASE PLACEMENT REGIONS
# The regions of the floorplan have done their work once the cells are
# globally placed. Kept, they would keep every later buffer out, the clock
# tree's leaf drivers too, and those would then stand up to 100 um from
# their loads.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr released
}
puts "placement: $released regions released"

# SCAN OUTPUT GATES
# Each scan_out gate and its buffer are moved next to their pin. The gate is kept from repair,
# so the wire to the pin must be on its input, where repair can buffer it:
# placed by the chain's end, gates drove up to 300 um of wire to their pins at
# 135 ps of transition (troute-25).
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_out_(gate|buffer)_(\d+)$} [$inst getName] -> kind index]} {
    continue
  }
  set pin_box [lindex [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBoxes] 0]
  set master [$inst getMaster]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "placement: $moved scan output gates and buffers by their pins"
