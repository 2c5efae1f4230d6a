# TAPS AND END CAPS
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ROWS WITHOUT A TAP
# A short row piece beside a macro can be left without a tap. Remove it, so
# that no cell is placed out of reach of a tap.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  set row_taps {}
  if {[dict exists $tapped [$box yMin]]} {
    set row_taps [dict get $tapped [$box yMin]]
  }
  foreach tap $row_taps {
    lassign $tap x0 x1
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "taps: $removed rows without a tap removed"
