# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only. The supply grid and the routing would hide the
# placement.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
