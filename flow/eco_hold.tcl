# HOLD ECO ON THE ROUTED DATABASE
# Runs after detailed routing. Timing repair after the tree reads port
# budgets from the tree's mean arrival on placement parasitics; once routed,
# the mean arrival and the wires move by a few ps. Here the routed wires are
# extracted, the SDC is read again on them, and each end with less hold slack
# than ECO_HOLD_MARGIN (ps) at any corner gets a buffer ahead of its pin,
# provided that its setup slack can pay for it. Only the new cells move, and
# only the nets that they touch are routed again.
#
# The routed database before the ECO is kept as 5_2_route_pre_eco.odb, and
# the ECO's own report as 5_2_route_eco.rpt. A level can run the ECO again
# under other constraints: ECO_ROUND then names the round's buffers and files.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : ""}]
if {$round eq ""} {
  write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
  set eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt w]
} else {
  set eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt a]
}

proc eco_say {text} {
  upvar eco_report eco_report
  puts "eco: $text"
  puts $eco_report $text
}

# Parasitics reach timing through a SPEF, one reading for each corner.
source $::env(FLOW_SCRIPTS)/eco_extract.tcl

proc eco_slacks {when} {
  upvar eco_report eco_report
  foreach corner $::env(CORNERS) {
    eco_say "$when, $corner corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [worst_slack -min -corner $corner]] ps"
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 10 \
                    -endpoint_path_count 1 -slack_max 0] {
      eco_say "  setup [format %.1f [get_property $path slack]] ps:\
        [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
}

# TIMING ON THE EXTRACTED WIRES
# The wires come first: the SDC places its port budgets at the mean clock
# arrival, which moves by a few ps once the wires are known.
define_process_corner -ext_model_index 0 X
eco_corner_modes
eco_extract 5_2_route_eco${round}_before
set ::clock_tree_built 1
eco_read_sdc $::env(FLOW_SDC_FILES)
eco_read_spef 5_2_route_eco${round}_before
eco_slacks "[expr {$round eq "" ? "" : "round $round, "}]routed"

# ENDS TO MEND
# An end is taken once, at the worst of the corners, and only if its setup
# slack at every corner exceeds ECO_SETUP_RESERVE (ps), what a buffer costs
# there with room to spare.
set margin [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_TIMER_GAP)}]
set reserve $::env(ECO_SETUP_RESERVE)
set ends [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1]} {
      dict set ends $name [list $pin $slack]
    }
  }
}
eco_say "[dict size $ends] ends below $margin ps of hold slack"

# FAST CAPTURE FLOP
# A port input's window between setup at SS and hold at FF is what the
# slice boundary's budget leaves, and at some ends it is too narrow for a
# buffer. The capture flop's SLVT twin has the same layout and shorter setup
# and hold times: on route-25 it gave tap_data[52] 8 ps more setup slack and
# 1.6 ps more hold slack. The twin is kept only where both rise and the paths
# that it launches keep the hold margin, or the hold slack they had. It is then
# left alone by the Vt recovery.
proc launched_hold {cell} {
  # One path for each corner's mode: the least of them.
  set worst 1e9
  foreach path [find_timing_paths -from $cell -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set ::eco_fast_captures [expr {[info exists ::eco_fast_captures] ? $::eco_fast_captures : [dict create]}]
proc fast_capture {pin margin} {
  upvar eco_report eco_report
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)\w*_ASAP7_75t_(L|R)$} [$master getName]]} {
    return 0
  }
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [$master getName] _SL]]
  if {$twin eq "NULL"} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set launched [launched_hold $cell]
  $inst swapMaster $twin
  set new_setup [get_property $pin slack_max]
  set new_hold [get_property $pin slack_min]
  set new_launched [launched_hold $cell]
  if {$new_setup > $setup && $new_hold > $hold && $new_launched >= min($margin, $launched)} {
    dict set ::eco_fast_captures [$inst getName] 1
    eco_say "capture flop [$inst getName] to [$twin getName]: setup [format %.1f $setup] to [format %.1f $new_setup] ps,\
      hold [format %.1f $hold] to [format %.1f $new_hold] ps, launched hold [format %.1f $launched] to [format %.1f $new_launched] ps"
    return 1
  }
  $inst swapMaster $master
  return 0
}

# The cells in place stay where they are while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental
set buffer_cell $::env(ECO_HOLD_BUFFER)
set index 0
dict for {name entry} $ends {
  lassign $entry pin slack
  if {[get_property $pin direction] ne "input"} {
    eco_say "skipped $name: not a cell input"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < $reserve && [fast_capture $pin $margin]} {
    set setup [get_property $pin slack_max]
    set slack [get_property $pin slack_min]
    if {$slack >= $margin} {
      continue
    }
  }
  if {$setup eq "" || $setup < $reserve} {
    eco_say "skipped $name: hold [format %.1f $slack] ps, setup $setup ps leaves no room"
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    eco_say "skipped $name: not found in the database"
    continue
  }
  # A hardened block's pin is far from its centre: the buffer goes by the pin.
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  set x [expr {[$box xCenter] / double($dbu)}]
  set y [expr {[$box yCenter] / double($dbu)}]
  insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_hold${round}_$index -net_name eco_hold${round}_net_$index
  eco_say "eco_hold${round}_$index ahead of $name: hold [format %.1f $slack] ps, setup [format %.1f $setup] ps"
  incr index
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new cell is routed again.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
set touched [dict create]
foreach inst $added {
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
eco_say "[llength $added] buffers added; [dict size $touched] nets routed again"
global_route -end_incremental
if {[llength $added] > 0} {
  detailed_route {*}$::all_args
}
check_placement -verbose

# RESULT
eco_extract 5_2_route_eco${round}_after
eco_slacks "[expr {$round eq "" ? "" : "round $round, "}]after the ECO"
close $eco_report
