# SRAM BANKS
# Each buffer's nine macros form a block of two rows on the south edge: banks
# 0 to 4 below and 5 to 8 above. Soft decisions take the west block and
# samples the east block, which is the mirror image of the west one. In a
# row, banks pair up across a pin channel (MY then R0 in the west block), and
# bank 4 faces a channel of its own. The gap between the two upper rows is
# left for the bank muxes, within about 35 um of every macro of a buffer.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set channel $::env(MACRO_PIN_CHANNEL)

proc bank_index {name} {
  if {![regexp {(\d+)\D*$} [regsub {u_macro$} $name ""] -> index]} {
    error "no bank number in macro name $name"
  }
  return $index
}

proc buffer_banks {block pattern} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [string match $pattern [$inst getName]]} {
      lappend banks [list [bank_index [$inst getName]] $inst]
    }
  }
  if {[llength $banks] != 9} {
    error "expected 9 macros matching $pattern, found [llength $banks]"
  }
  return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}

set soft [buffer_banks $block $::env(MACRO_SOFT_PATTERN)]
set sample [buffer_banks $block $::env(MACRO_SAMPLE_PATTERN)]
set master [[lindex $soft 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# West block offsets from its south-west corner: bank, x, row, orientation.
set layout [list \
  0 0 0 MY \
  1 [expr {$width + $channel}] 0 R0 \
  2 [expr {2 * $width + $channel}] 0 MY \
  3 [expr {3 * $width + 2 * $channel}] 0 R0 \
  4 [expr {4 * $width + 3 * $channel}] 0 R0 \
  5 0 1 MY \
  6 [expr {$width + $channel}] 1 R0 \
  7 [expr {2 * $width + $channel}] 1 MY \
  8 [expr {3 * $width + 2 * $channel}] 1 R0]
set block_width [expr {5 * $width + 3 * $channel}]

# The upper row stands a gap above the lower one. Abutted, the lowest pins of
# the upper macros touch the obstructions of the macros below, and the
# router can reach them only by shorting to those.
set row_gap $::env(MACRO_ROW_GAP)
foreach {bank offset row orient} $layout {
  set y [expr {$core_y + $row * ($height + $row_gap)}]
  place_macro -macro_name [[lindex $soft $bank] getName] \
    -location [list [expr {$core_x + $offset}] $y] -orientation $orient
  set mirrored [expr {$orient eq "MY" ? "R0" : "MY"}]
  place_macro -macro_name [[lindex $sample $bank] getName] \
    -location [list [expr {$core_x + 2 * $block_width - $offset - $width}] $y] -orientation $mirrored
}
foreach inst [concat $soft $sample] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Soft blockages over the pin channels keep the placer's logic out of them,
# so that only the buffers added later for hold and slew sit there.
foreach inst [concat $soft $sample] {
  set box [$inst getBBox]
  set left [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin] - round($channel * $dbu)}]
  set blockage [odb::dbBlockage_create $block $left [$box yMin] \
    [expr {$left + round($channel * $dbu)}] [$box yMax]]
  $blockage setSoft
}
