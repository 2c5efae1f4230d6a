# HOLD BY SIZE ON THE ROUTED DATABASE
# Runs after the setup swaps, in the same session as flow/eco_hold.tcl and
# flow/eco_setup.tcl, whose procedures it uses. At a port input whose window
# between setup at SS and hold at FF is too narrow for a hold buffer, the
# cells already on the hold path can still be sized: a buffer's other sizes
# and Vts differ in delay by 1 to 10 ps, and on route-26 a BUFx2 taken to
# BUFx16f_L raised tap_data[8]'s hold slack from 6.0 to 7.6 ps and its setup
# slack from 13.0 to 14.5 ps. Each end under ECO_HOLD_MARGIN (ps) of hold
# slack at any corner takes, cell by cell along its worst hold path, the size
# that most raises the lesser of its setup slack over ECO_SETUP_MARGIN and
# its hold slack over ECO_HOLD_MARGIN, if that rises by 0.05 ps or more and no
# other path's worst slack falls below the margins, or below where it was.
# The resized cells are then legalized, with every other cell locked, and
# their nets routed again.
set eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt a]
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN) + $::env(ECO_TIMER_GAP)}]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_TIMER_GAP)}]

proc size_score {slacks} {
  return [expr {min([worst_of $slacks 0] - $::env(ECO_SETUP_MARGIN) - $::env(ECO_TIMER_GAP),
                    [worst_of $slacks 1] - $::env(ECO_HOLD_MARGIN) - $::env(ECO_TIMER_GAP))}]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The worst setup and hold slack of the whole level, at every corner.
proc level_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}

set ends [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
  }
}
eco_say "size: [dict size $ends] ends below $hold_margin ps of hold slack"

set resized [dict create]
dict for {name pin} $ends {
  set before [end_slacks $pin]
  set path {}
  foreach corner $::env(CORNERS) {
    set candidate [find_timing_paths -path_delay min -corner $corner -to $pin]
    if {[llength $candidate] && ($path eq "" || [get_property $candidate slack] < [get_property $path slack])} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    continue
  }
  set current $before
  set changes {}
  foreach point [get_property $path points] {
    if {[size_score $current] >= 0} {
      break
    }
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output" ||
        [llength [get_property $point_pin clocks]] > 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [regexp {(DFF|SDF|ICG)} [$master getName]] ||
        ![regexp {^([A-Za-z0-9]+?)x[0-9p][^_]*_ASAP7_75t_(R|L|SL)$} [$master getName] -> family]} {
      continue
    }
    set level [level_slacks]
    set best_score [size_score $current]
    set best ""
    foreach lib [$db getLibs] {
      foreach other [$lib getMasters] {
        set other_name [$other getName]
        if {$other eq $master || [dont_use $other_name] ||
            ![regexp "^${family}x\[0-9p\]\[^_\]*_ASAP7_75t_(R|L|SL)\$" $other_name]} {
          continue
        }
        $inst swapMaster $other
        set trial [end_slacks $pin]
        set score [size_score $trial]
        if {$score > $best_score + 0.05} {
          set ok 1
          foreach old $level new [level_slacks] margin [lrepeat [llength $::env(CORNERS)] $setup_margin $hold_margin] {
            if {$new < min($old, $margin)} {
              set ok 0
            }
          }
          if {$ok} {
            set best_score $score
            set best [list $other $trial]
          }
        }
        $inst swapMaster $master
      }
    }
    if {$best ne ""} {
      lassign $best other trial
      $inst swapMaster $other
      set current $trial
      dict set resized [$inst getName] $inst
      lappend changes "[$inst getName] [$master getName] to [$other getName]"
    }
  }
  if {[llength $changes] > 0} {
    eco_say "size: $name, [join $changes {, }]; setup [format %.1f [worst_of $before 0]] to\
      [format %.1f [worst_of $current 0]] ps, hold [format %.1f [worst_of $before 1]] to [format %.1f [worst_of $current 1]] ps"
  } else {
    eco_say "size: $name, no size helps; setup [format %.1f [worst_of $before 0]] ps, hold [format %.1f [worst_of $before 1]] ps"
  }
}
eco_say "size: [dict size $resized] cells resized"

if {[dict size $resized] > 0} {
  # Only the resized cells move, to the nearest free sites.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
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
  dict for {name inst} $resized {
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
  eco_say "size: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  check_placement -verbose
}

eco_extract 5_2_route_eco_size
eco_slacks "after the sizing"
close $eco_report
