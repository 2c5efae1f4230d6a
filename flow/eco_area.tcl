# AREA RECOVERY ON THE ROUTED DATABASE
# Runs between the ECO's first and second rounds, in the same session as
# flow/eco_hold.tcl, whose procedures and timing it uses. Repair before
# routing sizes drivers for the slew and slack that it foresees; once routed,
# many of them have far more setup slack than their size needs. A cell off
# the clock tree whose output has more than ECO_AREA_SLACK (ps) of setup
# slack at every corner tries the smaller sizes of its own function and Vt,
# smallest first, and keeps the first with which
#   - its output still has ECO_AREA_KEEP (ps) of setup slack,
#   - its output, and the outputs that drive its inputs, keep their hold
#     slack or at least ECO_HOLD_MARGIN + ECO_TIMER_GAP + ECO_AREA_HOLD_GAP,
#   - its output and its loads stay at or under ECO_AREA_SLEW (ps) of
#     transition at every corner.
# The cells with the most slack go first. A smaller size fits inside the old
# one's sites, so no other cell moves; the nets of the resized cells are
# routed again. The new wires are then extracted, and each resized cell over
# a bound on them goes back to its old size, until none is (at most six
# passes); if the level then counts more slew, capacitance or fan-out
# violations than before, the step stops the run. The router also moves
# wires next to the rerouted nets, which on the third margin candidate's
# slice took up to 2 ps from ends that the swaps left alone; the second
# round, which follows, extracts the new wires and mends them with the rest.
set eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt a]
set db [ord::get_db]
set block [ord::get_db_block]
set area_slack $::env(ECO_AREA_SLACK)
set area_keep $::env(ECO_AREA_KEEP)
set area_slew $::env(ECO_AREA_SLEW)
set hold_floor [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_TIMER_GAP) + $::env(ECO_AREA_HOLD_GAP)}]

proc area_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ORFS sources a hook inside a procedure, so the procedures here read
# nothing from the hook's own variables.
proc master_area {master} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
}

proc mterm_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# SMALLER SIZES
# A family is the name before the drive (BUF, INV, AO22, ...) with the Vt
# suffix; its members share their pins. Sequential cells, clock gates and
# the hold buffers' delay cells are left alone.
set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[area_dont_use $name] || [regexp {^(DFF|SDF|ASYNC|ICG|DLL|DHL|HB|TIE|TAP|FILL|DECAP)} $name] ||
        ![regexp {^([A-Za-z0-9]+?)x[0-9][^_]*_ASAP7_75t_(R|L|SL)$} $name -> family flavor]} {
      continue
    }
    dict lappend families "$family $flavor" $master
  }
}
set smaller [dict create]
dict for {key members} $families {
  foreach master $members {
    set options {}
    foreach other $members {
      if {[master_area $other] < [master_area $master] - 1e-6 &&
          [mterm_names $other] eq [mterm_names $master]} {
        lappend options [list $other [master_area $other]]
      }
    }
    if {[llength $options] > 0} {
      set list {}
      foreach option [lsort -real -index 1 $options] {
        lappend list [lindex $option 0]
      }
      dict set smaller [$master getName] $list
    }
  }
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

# The output pins of a cell, and the driver pins of the nets on its inputs.
proc cell_pins {inst} {
  set outputs {}
  set drivers {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
    }
  }
  return [list $outputs $drivers $loads]
}

proc level_worst {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc level_text {slacks} {
  set text {}
  foreach slack $slacks {
    lappend text [format %.2f $slack]
  }
  return [join $text /]
}

proc limit_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
}

set level_before [level_worst]
set limits_before [limit_counts]

# CANDIDATES
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $smaller [$master getName]] || [$inst isDoNotTouch] ||
      [$inst getPlacementStatus] ni {PLACED LOCKED}} {
    continue
  }
  set worst 1e9
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  lassign [cell_pins $inst] outputs drivers loads
  if {$on_clock || [llength $outputs] == 0} {
    continue
  }
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]] > 0} {
      set on_clock 1
    }
    set worst [expr {min($worst, [pin_value $pin slack_max])}]
  }
  if {$on_clock || $worst < $area_slack || $worst >= 1e9} {
    continue
  }
  lappend candidates [list $inst $worst]
}
eco_say "area: [llength $candidates] cells with over $area_slack ps of setup slack and a smaller size"

# TRIALS
set resized [dict create]
set saved 0.0
set tried 0
set done 0
set started [clock seconds]
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  if {[incr done] % 2000 == 0} {
    puts "area: $done of [llength $candidates] cells tried, [dict size $resized] smaller,\
      [expr {[clock seconds] - $started}] s"
  }
  set inst [lindex $entry 0]
  set master [$inst getMaster]
  lassign [cell_pins $inst] outputs drivers loads
  set hold_before {}
  foreach pin [concat $outputs $drivers] {
    lappend hold_before [pin_value $pin slack_min]
  }
  foreach other [dict get $smaller [$master getName]] {
    incr tried
    $inst swapMaster $other
    set ok 1
    foreach pin $outputs {
      if {[pin_value $pin slack_max] < $area_keep} {
        set ok 0
      }
    }
    if {$ok} {
      foreach pin [concat $outputs $drivers] before $hold_before {
        if {[pin_value $pin slack_min] < min($before, $hold_floor)} {
          set ok 0
          break
        }
      }
    }
    if {$ok} {
      foreach pin [concat $outputs $loads] {
        if {[pin_value $pin slew_max] > $area_slew} {
          set ok 0
          break
        }
      }
    }
    if {$ok} {
      set saved [expr {$saved + [master_area $master] - [master_area $other]}]
      dict set resized [$inst getName] [list $inst [$master getName] [$other getName]]
      break
    }
    $inst swapMaster $master
  }
}

set level_after [level_worst]
set limits_after [limit_counts]
eco_say "area: [dict size $resized] cells taken to a smaller size in $tried trials,\
  [format %.2f $saved] um2 of cells taken back"
eco_say "area: slew, capacitance and fan-out violations $limits_before before, $limits_after after"
eco_say "area: worst setup and hold slack at each corner (ps), before [level_text $level_before],\
  after the swaps on the old wires [level_text $level_after]"
set counts {}
dict for {name change} $resized {
  dict incr counts "[lindex $change 1] to [lindex $change 2]"
}
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  eco_say "area:   $count $change"
}
foreach old $limits_before new $limits_after {
  if {$new > $old} {
    close $eco_report
    error "area recovery raised the level's slew, capacitance or fan-out violations: $limits_before to $limits_after"
  }
}

# Only the given cells may move, and the nets on their pins are routed again.
proc area_reroute {cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  check_placement -verbose
  return [dict size $touched]
}

# A resized cell over a bound on the extracted wires: its output or a load
# over ECO_AREA_SLEW, or its output under ECO_AREA_KEEP of setup slack.
proc area_over_bounds {inst} {
  lassign [cell_pins $inst] outputs drivers loads
  foreach pin [concat $outputs $loads] {
    if {[pin_value $pin slew_max] > $::env(ECO_AREA_SLEW)} {
      return 1
    }
  }
  foreach pin $outputs {
    if {[pin_value $pin slack_max] < $::env(ECO_AREA_KEEP)} {
      return 1
    }
  }
  return 0
}

if {[dict size $resized] > 0} {
  # Each smaller cell stays at its origin, inside its old sites, and the
  # placer is asked only to confirm them.
  set cells [dict create]
  dict for {name change} $resized {
    dict set cells $name [lindex $change 0]
  }
  eco_say "area: [area_reroute $cells] nets routed again"

  # ON THE NEW WIRES
  # The swaps were judged on the old wires, and a rerouted net can come out
  # longer: in the first build with this step, 2 pins in the slice and 5 at
  # the top ended over the 60 ps transition limit. Each pass extracts the new
  # wires, takes every resized cell over a bound back to its old size and
  # routes its nets again; the level's limit violations must not rise.
  set settled 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    eco_extract 5_2_route_eco_area$pass
    set back [dict create]
    dict for {name change} $resized {
      if {[area_over_bounds [lindex $change 0]]} {
        dict set back $name [lindex $change 0]
      }
    }
    set limits_now [limit_counts]
    eco_say "area: pass $pass on the new wires, [dict size $back] resized cells over a bound;\
      slew, capacitance and fan-out violations $limits_now"
    if {[dict size $back] == 0} {
      set settled 1
      break
    }
    dict for {name inst} $back {
      set change [dict get $resized $name]
      $inst swapMaster [$db findMaster [lindex $change 1]]
      set saved [expr {$saved - [master_area [$db findMaster [lindex $change 1]]] + [master_area [$db findMaster [lindex $change 2]]]}]
      dict unset resized $name
    }
    eco_say "area: [dict size $back] cells back to their old size, [area_reroute $back] nets routed again"
  }
  if {!$settled} {
    close $eco_report
    error "area recovery: resized cells still over a bound after six passes on the new wires"
  }
  foreach old $limits_before new $limits_now {
    if {$new > $old} {
      close $eco_report
      error "area recovery raised the level's slew, capacitance or fan-out violations on the new wires: $limits_before to $limits_now"
    }
  }
  eco_say "area: [dict size $resized] cells kept at a smaller size, [format %.2f $saved] um2 of cells taken back"
}

# The router moves neighbouring wires too, the clock's among them, and the
# port budgets count from the clock's mean arrival. The next round of the
# ECO extracts the new wires, reads the constraints again and mends what
# they moved.
close $eco_report
