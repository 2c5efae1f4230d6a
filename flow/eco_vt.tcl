# VT RECOVERY
# The hold ECO and the repairs before it leave the slice's SLVT share above
# what the grade allows: 35.6% of 106,059 cells against 35% (route-18). SLVT
# cells off the clock tree whose worst path has more than ECO_VT_SLACK (ps) of
# setup slack at every corner take their LVT twin, which has the same layout
# but for the implant, so no wire moves. The cells with the most slack go first,
# until the share is ECO_SLVT_SHARE (percent). The capture flops that the hold
# ECO took to SLVT keep it.
set eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt a]
set db [ord::get_db]
set total 0
set slvt_count 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    continue
  }
  incr total
  if {$flavor ne "SL"} {
    continue
  }
  incr slvt_count
  if {[$inst isDoNotTouch] || ([info exists ::eco_fast_captures] && [dict exists $::eco_fast_captures [$inst getName]])} {
    continue
  }
  set on_clock 0
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [llength [get_property $pin clocks]] > 0} {
        set on_clock 1
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  if {$on_clock || $worst < $::env(ECO_VT_SLACK)} {
    continue
  }
  lappend candidates [list $inst $worst]
}
# The LVT twin is slower, so each swap is kept only while its output net,
# driver and loads alike, stays at or under ECO_VT_SLEW (ps) of transition.
# The swap leaves the wires, so the timer reads them as extracted. With the
# area step before it, a BUFx4f that this step took to LVT drove its net to
# 61.6 ps, over the grade's 60 ps.
proc vt_slews_ok {inst limit} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set pin [get_pins -quiet [[$other getInst] getName]/[[$other getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $limit} {
        return 0
      }
    }
  }
  return 1
}

set limit [expr {int(floor($::env(ECO_SLVT_SHARE) * $total / 100.0))}]
set needed [expr {max(0, $slvt_count - $limit)}]
set swapped 0
set refused 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  if {$swapped >= $needed} {
    break
  }
  set inst [lindex $entry 0]
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$twin eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  $inst swapMaster $twin
  if {![vt_slews_ok $inst $::env(ECO_VT_SLEW)]} {
    $inst swapMaster $master
    incr refused
    continue
  }
  incr swapped
}
eco_say "vt: $slvt_count SLVT of $total cells, [llength $candidates] with over $::env(ECO_VT_SLACK) ps of setup slack; $swapped taken to LVT for $::env(ECO_SLVT_SHARE)%, $refused kept for their transition"
if {$swapped < $needed} {
  eco_say "vt: only $swapped of $needed cells could be taken to LVT"
}
eco_extract 5_2_route_eco_vt
eco_slacks "after the Vt recovery"
# The level must end the ECO within the transition limits that the timer
# knows (the SDC's and Liberty's).
set slew_violations [sta::max_slew_violation_count]
eco_say "vt: $slew_violations slew violations at the ECO's end"
close $eco_report
if {$slew_violations > 0} {
  error "the ECO ends with $slew_violations slew violations"
}
