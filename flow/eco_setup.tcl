# SETUP BY VT ON THE ROUTED DATABASE
# Runs after the hold ECO. Each end with less setup slack than
# ECO_SETUP_MARGIN (ps) at any corner has the cells of its worst path taken,
# one at a time, to their SLVT twins, which have the same layout but for the
# implant, so no wire moves. At the slice's ports the setup and hold windows
# are narrow and the hold path often runs through the same cells, so a swap
# stays only if it raises the lesser of the end's setup slack and its hold
# slack (counted up to ECO_HOLD_MARGIN), and leaves positive hold slack
# positive. The capture flop is offered its SLVT twin first.
set eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt a]
set db [ord::get_db]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_TIMER_GAP)}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_TIMER_GAP)}]

proc end_slacks {pin} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    set path [find_timing_paths -path_delay max -corner $corner -to $pin]
    set setup [expr {[llength $path] ? [get_property $path slack] : 1e9}]
    set path [find_timing_paths -path_delay min -corner $corner -to $pin]
    set hold [expr {[llength $path] ? [get_property $path slack] : 1e9}]
    lappend slacks $setup $hold
  }
  return $slacks
}

proc worst_of {slacks offset} {
  set worst 1e9
  foreach {setup hold} $slacks {
    set worst [expr {min($worst, $offset == 0 ? $setup : $hold)}]
  }
  return $worst
}

set ends [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
}
eco_say "setup: [dict size $ends] ends below $setup_margin ps of setup slack"

proc score {slacks} {
  return [expr {min([worst_of $slacks 0], min([worst_of $slacks 1], $::env(ECO_HOLD_MARGIN) + $::env(ECO_TIMER_GAP)))}]
}

set kept 0
dict for {name pin} $ends {
  # The end is found again by name: a flop swapped for an earlier end of the
  # same flop leaves the timer's pins of its old master behind.
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    eco_say "setup: $name is gone, left as it is"
    continue
  }
  set before [end_slacks $pin]
  set current $before
  set count 0
  # The capture flop's SLVT twin raises both setup and hold slack, where the
  # hold ECO's test on it holds (fast_capture in flow/eco_hold.tcl).
  if {[fast_capture $pin $hold_margin]} {
    set current [end_slacks $pin]
    incr count
  }
  # The worst path is found after the flop's swap, whose new master leaves
  # the timer's pins of the old one behind.
  set path {}
  foreach corner $::env(CORNERS) {
    set candidate [find_timing_paths -path_delay max -corner $corner -to $pin]
    if {[llength $candidate] && ($path eq "" || [get_property $candidate slack] < [get_property $path slack])} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    continue
  }
  foreach point [get_property $path points] {
    if {[worst_of $current 0] >= $setup_margin} {
      break
    }
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [llength [get_property $point_pin clocks]] > 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [regexp {(DFF|SDF|ICG)} [$master getName]] ||
        ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavor]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    set trial [end_slacks $pin]
    set hold_floor [expr {min(0.0, [worst_of $current 1])}]
    if {[score $trial] > [score $current] + 0.05 && [worst_of $trial 1] >= $hold_floor} {
      set current $trial
      incr count
    } else {
      $inst swapMaster $master
    }
  }
  incr kept $count
  eco_say "setup: $name, $count cells to SLVT, setup [format %.1f [worst_of $before 0]] to\
    [format %.1f [worst_of $current 0]] ps, hold [format %.1f [worst_of $before 1]] to [format %.1f [worst_of $current 1]] ps"
}
eco_say "setup: $kept cells taken to SLVT"
eco_extract 5_2_route_eco_setup
eco_slacks "after the setup swaps"
close $eco_report
