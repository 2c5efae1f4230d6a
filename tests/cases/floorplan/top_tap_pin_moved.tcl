# expect FAIL pin-sides
# level top
# One tap-set read data pin taken to the west edge.
set bterm [[ord::get_db_block] findBTerm {tap_rdata[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
place_pin -pin_name {tap_rdata[0]} -layer M4 -location {0.0 100.0} -force_to_die_boundary
