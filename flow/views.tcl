# TIMING AND ABSTRACT VIEWS
# One corner a session, from the routed level and its extracted parasitics.
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses in the level above. VIEW_SDC is the
# level's SDC without set_driving_cell, which would otherwise be counted into
# every arc.

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The level above times this clock tree from the view, so no source latency
# goes into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef

# L OUTLINE
# The abstract blocks each layer over the whole bounding box. On an L, the
# bounding box takes in the notch, which the chip needs for the detector, so
# each such rectangle is cut into the two that make up the L.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend notch [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}
if {[llength $notch] > 0} {
  if {[llength $notch] != 2 || [$die xMin] != 0 || [$die yMin] != 0} {
    error "the outline is not an L with its notch at the upper right"
  }
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  lassign $notch notch_x notch_y

  set lef_file $::env(VIEW_DIR)/$design.lef
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set cut 0
  set output {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1] &&
        $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
      lappend output [format "%sRECT  0 0 %.3f %.3f ;" $indent $width $notch_y]
      lappend output [format "%sRECT  0 %.3f %.3f %.3f ;" $indent $notch_y $notch_x $height]
      incr cut
    } else {
      lappend output $line
    }
  }
  if {$cut == 0} {
    error "no bounding-box obstruction found in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "abstract: $cut obstructions cut to the L"
}
