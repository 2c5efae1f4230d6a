# READ
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# PLACED TIMING
set report $::env(REPORTS_DIR)/3_place_paths.rpt
set out [open $report w]
puts $out "worst setup slack: [format %.1f [worst_slack -max]] ps"
puts $out "total negative slack: [format %.1f [total_negative_slack -max]] ps"
puts $out "worst hold slack, ideal clocks: [format %.1f [worst_slack -min]] ps"
puts $out ""
puts $out [format "%-8s %-6s %-6s %-9s %-9s %-9s %-9s  %s" slack depth bufs clk_q_ps logic_ps buf_ps wires_ps "start -> end"]

# WORST PATHS
# Depth counts the logic cells between the launching and the capturing
# register. Buffers and inverters are counted apart, since they mostly stand
# for wire. The first point is the launching register's output, or an input
# port at its input delay.
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  set points [get_property $end points]
  set cells 0.0
  set repeaters 0.0
  set wires 0.0
  set depth 0
  set buffers 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {[get_property [lindex $previous 0] direction] eq "input"} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          set repeaters [expr {$repeaters + $step}]
          incr buffers
        } else {
          set cells [expr {$cells + $step}]
          incr depth
        }
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set launch [get_property [lindex $points 0] arrival]
  puts $out [format "%-8.1f %-6d %-6d %-9.1f %-9.1f %-9.1f %-9.1f  %s -> %s" \
    [get_property $end slack] $depth $buffers $launch $cells $repeaters $wires $start $finish]
}
puts $out ""
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_place_checks.rpt
close $out

# DEF FOR PICTURES AND EARLY CHECKS
write_def $::env(RESULTS_DIR)/3_place.def

# CONGESTION
# The route is only counted, never saved.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
