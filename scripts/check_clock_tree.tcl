set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set insertion_limit 650.0
set skew_limit [dict get {slice 60.0 top 120.0} $level]
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "ok    %-18s %s" $name $detail]
  } else {
    puts [format "FAIL  %-18s %s" $name $detail]
    incr failures
  }
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Spread of a list of {pin latency} pairs, as {count min_pin min max_pin max}.
proc spread {latencies} {
  set ranked [lsort -real -index 1 $latencies]
  return [list [llength $ranked] {*}[lindex $ranked 0] {*}[lindex $ranked end]]
}

proc run_checks {} {
  global level corner insertion_limit skew_limit

  # PARASITICS
  if {$level eq "slice"} {
    set block [ord::get_db_block]
    set spef [file rootname $::env(CHECK_DB)].spef
    if {[file exists $spef] && $::env(CHECK_EDIT) eq ""} {
      read_spef $spef
      set parasitics "SPEF [file tail $spef]"
    } elseif {[routed $block]} {
      extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
      set parasitics "extracted"
    } else {
      source $::env(PLATFORM_DIR)/setRC.tcl
      estimate_parasitics -placement
      set parasitics "placement estimate, not routed"
    }
    set design [file tail $::env(CHECK_DB)]
  } else {
    set parasitics "SPEF of each level"
    set design "flat, [file tail $::env(FLAT_TOP_NETLIST)] with [file tail $::env(FLAT_SLICE_NETLIST)]"
  }
  puts "clock tree: $level $design, $corner corner, parasitics $parasitics"

  # REGISTER CLOCK PINS
  # The latency of a register is the late arrival of the clock's rising edge
  # at its clock pin, with the constraints' derates. SRAM clock pins count as
  # registers and are also reported apart. Clock gates are no registers.
  set registers {}
  set memories {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set instance [get_property $pin instance]
    set memory [expr {[get_property $instance is_memory] || [get_property $instance is_macro]}]
    if {!$memory && [get_property $instance is_clock_gate]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set entry [list [get_full_name $pin] $latency]
      if {$memory} {
        dict lappend memories [get_name $clock] $entry
      }
      dict lappend registers [get_name $clock] $entry
    }
  }
  if {[dict size $registers] == 0} {
    error "no register clock pins found"
  }

  # SKEW AND INSERTION
  dict for {clock latencies} $registers {
    lassign [spread $latencies] count early_pin early late_pin late
    set skew [expr {$late - $early}]
    report "$clock skew" [expr {$skew <= $skew_limit}] \
      [format "%.1f ps over %d registers (limit %.0f), earliest %.1f ps at %s, latest %.1f ps at %s" \
        $skew $count $skew_limit $early $early_pin $late $late_pin]
    report "$clock insertion" [expr {$late <= $insertion_limit}] \
      [format "%.1f ps at %s (limit %.0f)" $late $late_pin $insertion_limit]

    # Each partition's own spread, and that of the top's registers, for the
    # record.
    if {$level eq "top"} {
      set groups {}
      foreach entry $latencies {
        set group top
        regexp {^(u_slice\d+)/} [lindex $entry 0] -> group
        dict lappend groups $group $entry
      }
      foreach group [lsort [dict keys $groups]] {
        lassign [spread [dict get $groups $group]] count early_pin early late_pin late
        puts [format "      %-9s %6d registers, latency %.1f to %.1f ps, skew %.1f ps" \
          $group $count $early $late [expr {$late - $early}]]
      }
    }
  }
  dict for {clock latencies} $memories {
    lassign [spread $latencies] count early_pin early late_pin late
    puts [format "      %s SRAM clock pins: %d, latency %.1f to %.1f ps" $clock $count $early $late]
  }
}

# READ
# The top is timed flat, with each partition's routed netlist and
# parasitics in place of its timing view.
if {$level eq "slice"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  if {$::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }
  read_sdc $::env(CHECK_SDC)
} else {
  source [file join [file dirname [info script]] read_flat.tcl]
}
set_propagated_clock [all_clocks]

if {[catch {run_checks} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_clock_tree $level $corner: $failures failed"
exit [expr {$failures > 0}]
