# READ
# The committed functional SDC is read as sign-off reads it, with the tree
# built, after the parasitics so that port budgets follow the routed tree.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_route_figures.rpt
set out [open $report w]
proc figure {name value} {
  upvar out out
  puts $out [format "%-36s %s" $name $value]
}

# SLACK
foreach corner $::env(CORNERS) {
  figure "setup WNS $corner, ps" [format %.1f [worst_slack -max -corner $corner]]
  figure "setup TNS $corner, ps" [format %.1f [total_negative_slack -max -corner $corner]]
  figure "hold WNS $corner, ps" [format %.1f [worst_slack -min -corner $corner]]
  figure "hold TNS $corner, ps" [format %.1f [total_negative_slack -min -corner $corner]]
}

# TRANSITION
# Every pin is read at the worse of the two corners. A pin that carries a
# clock as a clock belongs to the tree.
set clock_slew 0.0
set clock_pin ""
set data_slew 0.0
set data_pin ""
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  if {[llength [get_property $pin clocks]] > 0} {
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_pin [get_full_name $pin]
    }
  } elseif {$slew > $data_slew} {
    set data_slew $slew
    set data_pin [get_full_name $pin]
  }
}
figure "clock max transition, ps" "[format %.1f $clock_slew] at $clock_pin"
figure "data max transition, ps" "[format %.1f $data_slew] at $data_pin"

# CLOCK TREE
# Latency and spread at the registers and SRAMs, with the SDC's derates and
# then with none, where the spread is the tree's own skew.
foreach derated {1 0} {
  if {!$derated} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  foreach corner $::env(CORNERS) {
    sta::with_output_to_variable text [list report_clock_latency -clock core_clk -corner $corner -digits 1]
    regexp {rise -> rise.*?\n\s*([\d.]+)\s+([\d.]+) latency} $text -> early late
    figure "latency $corner[expr {$derated ? ", derated" : ""}], ps" \
      "$early to $late, spread [format %.1f [expr {$late - $early}]]"
  }
}

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set taps 0
set fillers 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} {
    incr fillers
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
  } else {
    incr cells
  }
}
set core [$block getCoreArea]
figure "standard cells" $cells
figure "taps, fillers" "$taps, $fillers"
figure "utilization, %" [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
close $out
puts [exec cat $report]
