set utilization_limit 62.0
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

proc run_checks {} {
  global utilization_limit
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]

  # AREA BY KIND
  # Standard cells, taps and SRAMs count. Fill cells and decaps do not,
  # since they only take up space that the layout leaves free.
  set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0 decaps 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master isFiller]} {
      set kind fill
    } elseif {[string match DECAP* [$master getName]]} {
      set kind decaps
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind taps
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / ($units * $units)}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "utilization: [file tail $::env(CHECK_DB)], core %.1f um2" $core_area]
  dict for {kind area} $areas {
    puts [format "      %-7s %10.1f um2" $kind $area]
  }
  report utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.2f%% of the core in cells, taps and SRAMs (at most %.0f%%)" $utilization $utilization_limit]
}

read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

if {[catch {run_checks} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_utilization: $failures failed"
exit [expr {$failures > 0}]
