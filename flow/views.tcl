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
if {[info exists ::env(VIEW_EDIT)] && $::env(VIEW_EDIT) ne ""} {
  source $::env(VIEW_EDIT)
}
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


# PINS AT THE OUTLINE
# The abstract obstructs each layer over the whole L, the pins included, and
# the chip reaches a pin from beyond the outline. A signal pin that stands
# inside the outline, up to 1 um from an edge, without touching it could not
# be reached: release 1.0's tap pins stood 0.1 um inside the notch's edges,
# and the pin access check left 470 violations at them. Since then
# flow/top/pin_stubs.tcl draws such pins out to the edge, and the view is not
# written if one is left.
set edges {}
set points [[$block getDieAreaPolygon] getPoints]
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lappend edges [list {*}$point {*}$next]
}
set inside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set touches 0
  set nearest {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      foreach edge $edges {
        lassign $edge ex0 ey0 ex1 ey1
        if {$ey0 == $ey1 && $x0 >= min($ex0, $ex1) && $x1 <= max($ex0, $ex1)} {
          set gap [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
        } elseif {$ex0 == $ex1 && $y0 >= min($ey0, $ey1) && $y1 <= max($ey0, $ey1)} {
          set gap [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
        } else {
          continue
        }
        if {$gap == 0} { set touches 1 }
        if {$gap > 0 && $gap <= $dbu && ($nearest eq "" || $gap < $nearest)} {
          set nearest $gap
        }
      }
    }
  }
  if {!$touches && $nearest ne ""} {
    lappend inside "[$bterm getName] ([format %.3f [expr {$nearest / double($dbu)}]] um)"
  }
}
if {[llength $inside] > 0} {
  error "abstract: [llength $inside] pins stand inside the outline without reaching it: [join [lrange $inside 0 9] {, }]"
}
puts "abstract: every signal pin reaches the outline"

# BUMP LAYER
# The bloated abstract obstructs every layer up to Pad, which this level leaves
# empty. The chip lands its bumps on the M9 straps through Pad, so that layer's
# obstruction is dropped.
set lef_file $::env(VIEW_DIR)/$design.lef
set channel [open $lef_file]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set in_obstruction 0
set in_pad 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set in_pad 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set in_pad [expr {$layer eq "Pad"}]
    if {$in_pad} {
      incr dropped
      continue
    }
  } elseif {$in_pad} {
    if {![regexp {^\s*RECT\s} $line]} {
      error "unexpected line in the Pad obstruction of $lef_file: $line"
    }
    continue
  }
  lappend output $line
}
if {$dropped > 0} {
  foreach wire [[ord::get_db_block] getNets] {
    foreach swire [$wire getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Pad"} {
          error "[$wire getName] has wire on Pad, so its obstruction must stay"
        }
      }
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "abstract: Pad obstruction dropped"
}
