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
# of the tap-set read port. The columns stand on the line of the notch's
# lower edge, not on the backbone, because the macros block M2 and M4 and
# the strip beneath them carries the broadcasts and slice 2's update bus.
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
set base_y $notch_y

# The upper macros stand one halo above the lower ones. Abutted, the router
# found no legal way into the lower macros' top pins (clk, ce_in, we_in)
# beside the upper macros' first read data pin.
set upper_y [expr {$base_y + $ram_height + $::env(MACRO_ROWS_HALO_Y)}]
place_fixed [lindex $stores 0] $west_x $base_y R0
place_fixed [lindex $stores 1] $east_x $base_y R0
place_fixed [lindex $stores 2] $west_x $upper_y R0
place_fixed [lindex $stores 3] $east_x $upper_y R0

# KEEP-OUTS
# The channel between the columns holds the east column's pins and only the
# buffers added later, as in the slice.
set blockage [odb::dbBlockage_create $block \
  [expr {round(($west_x + $ram_width) * $dbu)}] [expr {round($base_y * $dbu)}] \
  [expr {round($east_x * $dbu)}] [expr {round(($upper_y + $ram_height) * $dbu)}]]
$blockage setSoft

# SLICE 2 PORT LOGIC
# Slice 2 has its update and tap-set load pins on its east edge, which only
# the east strip reaches. Placed freely, their flops end up in the channel
# between slices 1 and 2, closer by straight-line length but on the wrong
# side of the slice, and every wire then turns round it through the mouth of
# that channel. The landing stages and the last load stage are held in the
# east strip, the retiming stages in the strip under the notch. Slice 2's
# target-set flops join the landing stages: left in the strip under the notch,
# one drove slice 2 through an inverter that placement put in the south strip,
# over a 184 um wire across the slice with no row for a repeater (67.1 ps of
# transition, troute-26).
set east_box [[lindex $slices 2] getBBox]
set core [$block getCoreArea]
set east_x0 [$east_box xMax]
set east_x1 [$core xMax]
set strip_y0 [$east_box yMax]
set strip_y1 [expr {round($notch_y * $dbu) - ([$core xMin] - [[$block getDieArea] xMin])}]
set retime_x1 [expr {[$east_box xMin] + round(100.0 * $dbu)}]

proc hold_in_region {block name boxes patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach {pattern low high} $patterns {
      if {[regexp $pattern $inst_name -> index] && ($low eq "*" || ($index >= $low && $index <= $high))} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no instance for region $name"
  }
  puts "region $name: $count instances"
}

hold_in_region $block slice2_port [list \
  [list $east_x0 [$core yMin] $east_x1 $strip_y1]] {
  {^upd_land_data\\\[(\d+)\\\]} 240 359
  {^upd_land_valid\\\[(\d+)\\\]} 2 2
  {^cfg_data\\\[(\d+)\\\]} 128 191
  {^cfg_cond\\\[(\d+)\\\]} 8 11
  {^cfg_valid\\\[(\d+)\\\]} 2 2
  {^cfg_target\\\[(\d+)\\\]} 48 71
}
hold_in_region $block slice2_retime [list \
  [list [$east_box xMin] $strip_y0 $retime_x1 $strip_y1]] {
  {^upd_retime_data\\\[(\d+)\\\]} 240 359
  {^cfg_retime_data\\\[(\d+)\\\]} 128 191
  {^cfg_retime_cond\\\[(\d+)\\\]} 8 11
  {^cfg_retime_valid\\\[(\d+)\\\]} 2 2
}

# SOFT-DECISION PORT FLOPS
# The soft-decision port enters at the mouth of the channel between slices
# 1 and 2. Its flops are held in the lower part of that channel, so that the
# pins reach them within the input budget and the next stage takes the rest
# of the way up the channel. The sd_ready flop joins them: placed freely, it
# missed its output budget by 8.5 ps (troute-21).
set channel_x0 [[[lindex $slices 1] getBBox] xMax]
set channel_x1 [[[lindex $slices 2] getBBox] xMin]
hold_in_region $block sd_port [list \
  [list $channel_x0 [$core yMin] $channel_x1 [expr {[$core yMin] + round(60.0 * $dbu)}]]] {
  {^u_sd_in\.port_data\\\[(\d+)\\\]} 0 127
  {^u_sd_in\.port_index\\\[(\d+)\\\]} 0 11
  {^u_sd_in\.(offered|offered_ready|sd_ready)\$} * *
}

# SAMPLE PORT FLOPS
# Placed freely, the flop that takes smp_valid went to the top region, 286 um
# from its pin, and missed setup by 44 ps (troute-19). Held in the west strip
# beside the pins, the sample inputs took seven hold buffers each, 210 ps at
# SS, and missed setup by 3 ps (troute-21): the window between the derated
# setup and hold checks of an input is narrow at the top. The port flops and
# the smp_ready flop are held along the backbone, 10 to 100 um east of its
# west end, where the broadcast to the slices starts.
set backbone_y0 [expr {$g + $b}]
hold_in_region $block smp_port [list \
  [list [expr {round($s * $dbu)}] [expr {round($backbone_y0 * $dbu)}] \
    [expr {round(($s + 90.0) * $dbu)}] [expr {round(($backbone_y0 + $cb) * $dbu)}]]] {
  {^u_smp_in\.port_data\\\[(\d+)\\\]} 0 63
  {^u_smp_in\.(offered|offered_ready|smp_ready)\$} * *
}

# CHANNEL MOUTH
# The top of the channel between slices 1 and 2 carries slice 1's update and
# load buses and the soft-decision broadcast into the strip under the notch.
# A soft blockage keeps placed logic out of it, so that its tracks stay for
# those wires. Buffers added later may still stand there.
set mouth [odb::dbBlockage_create $block $channel_x0 [expr {$strip_y0 - round(40.0 * $dbu)}] \
  $channel_x1 [expr {$strip_y0 + round(12.0 * $dbu)}]]
$mouth setSoft
