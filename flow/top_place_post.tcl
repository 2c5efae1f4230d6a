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
