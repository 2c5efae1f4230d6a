# SLICES
# Three slices in a row along the south edge and slice 3 mirrored above
# slice 0, across the backbone.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp {(\d+)\D*$} [regsub {u_macro$} [$inst getName] ""] -> index]} {
        error "no index in instance name [$inst getName]"
      }
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set slices [instances_of $block npa_slice]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set a [expr {[$master getWidth] / double($dbu)}]
set b [expr {[$master getHeight] / double($dbu)}]
set s $::env(TOP_WEST_STRIP)
set g $::env(TOP_SOUTH_STRIP)
set c $::env(SLICE_CHANNEL)
set cb $::env(SLICE_BACKBONE)

place_fixed [lindex $slices 0] $s $g R0
place_fixed [lindex $slices 1] [expr {$s + $a + $c}] $g R0
place_fixed [lindex $slices 2] [expr {$s + 2 * $a + 2 * $c}] $g R0
place_fixed [lindex $slices 3] $s [expr {$g + $b + $cb}] MX

# TAP STORE
# Two columns of two by the notch corner, pins facing west into the top
# region. The east column keeps a gap to the notch edge for the port flops
# of the tap-set read port.
source [file join [file dirname [info script]] outline.tcl]
lassign [notch_corner $block] notch_x notch_y

set stores [instances_of $block fakeram_256x64]
if {[llength $stores] != 4} {
  error "expected 4 tap-store macros, found [llength $stores]"
}
set ram [[lindex $stores 0] getMaster]
set ram_width [expr {[$ram getWidth] / double($dbu)}]
set ram_height [expr {[$ram getHeight] / double($dbu)}]
set core_edge [expr {$notch_x - ([[$block getDieArea] xMax] - [[$block getCoreArea] xMax]) / double($dbu)}]
set east_x [expr {$core_edge - $::env(TAP_STORE_GAP) - $ram_width}]
set west_x [expr {$east_x - $::env(TAP_STORE_CHANNEL) - $ram_width}]
set base_y [expr {$g + $b + $cb}]

place_fixed [lindex $stores 0] $west_x $base_y R0
place_fixed [lindex $stores 1] $east_x $base_y R0
place_fixed [lindex $stores 2] $west_x [expr {$base_y + $ram_height}] R0
place_fixed [lindex $stores 3] $east_x [expr {$base_y + $ram_height}] R0

# KEEP-OUTS
# The channel between the columns holds the east column's pins and only the
# buffers added later, as in the slice.
set blockage [odb::dbBlockage_create $block \
  [expr {round(($west_x + $ram_width) * $dbu)}] [expr {round($base_y * $dbu)}] \
  [expr {round($east_x * $dbu)}] [expr {round(($base_y + 2 * $ram_height) * $dbu)}]]
$blockage setSoft
