# expect FAIL pin-sides
# level slice
# One update bus pin taken to the south edge.
set bterm [[ord::get_db_block] findBTerm {upd_data[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
place_pin -pin_name {upd_data[0]} -layer M5 -location {150.0 0.0} -force_to_die_boundary
