set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set corner_name [dict get {slow SS fast FF} $corner]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "ok    %-12s %s" $name $detail]
  } else {
    puts [format "FAIL  %-12s %s" $name $detail]
    incr failures
  }
}

# A miss is excused by a row of the pending list that starts with its key.
# The project's own keys have no colon, such as "flat_timing setup func SS".
proc pending {key} {
  set path $::env(CHECK_PENDING)
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    set row [string trim $row]
    if {$row eq $key || [string match "$key\[ \t\]*" $row]} {
      return 1
    }
  }
  return 0
}

proc run_checks {} {
  global corner corner_name mode

  puts "flat timing: [file tail $::env(FLAT_TOP_NETLIST)] with [llength $::partitions]\
    partitions of [file tail $::env(FLAT_SLICE_NETLIST)], $mode mode, $corner corner"

  # PARASITICS
  # A partition whose SPEF did not match its path would be timed without
  # wires on nearly every net. A few drivers lack parasitics at either level
  # on its own (full-adder carry outputs and tie cells), so up to 2% of a
  # group's nets may.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    error "no annotation count in the parasitics report"
  }
  set groups [lmap partition $::partitions {get_full_name $partition}]
  set missing {}
  set nets {}
  foreach group [concat top $groups] {
    dict set missing $group 0
    dict set nets $group 0
  }
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set group top
    regexp {^([^/]+)/} $name -> group
    dict incr missing [expr {$group in $groups ? $group : "top"}]
  }
  foreach net [get_nets -hierarchical *] {
    set group top
    regexp {^([^/]+)/} [get_full_name $net] -> group
    dict incr nets [expr {$group in $groups ? $group : "top"}]
  }
  set worst 0.0
  set shares {}
  dict for {group count} $missing {
    set share [expr {100.0 * $count / max(1, [dict get $nets $group])}]
    set worst [expr {max($worst, $share)}]
    lappend shares [format "%s %d (%.2f%%)" $group $count $share]
  }
  report parasitics [expr {$worst <= 2.0}] "drivers without parasitics: [join $shares {, }]"

  # SLACK
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      report $check 0 "no constrained path ($worst)"
      continue
    }
    set key "flat_timing $check $mode $corner_name"
    set detail [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
    if {$worst >= 0} {
      report $check 1 $detail
    } elseif {[pending $key]} {
      report $check 1 "$detail, pending as \"$key\""
    } else {
      report $check 0 "$detail, not pending as \"$key\""
    }
    if {$worst < 0} {
      report_checks -path_delay $side -format end -group_path_count 10
      report_checks -path_delay $side -fields {slew cap fanout} -digits 1
    }
  }
}

source [file join [file dirname [info script]] read_flat.tcl]
set_propagated_clock [all_clocks]

if {[catch {run_checks} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_flat_timing $mode $corner: $failures failed"
exit [expr {$failures > 0}]
