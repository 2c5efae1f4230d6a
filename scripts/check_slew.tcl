set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set clock_limit 40.0
set data_limit 60.0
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

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc read_parasitics {} {
  global level corner mode

  # PARASITICS
  # The flow's SPEF belongs to the database as written, so a spoiled copy is
  # extracted again.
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
  puts "slew: $level [file tail $::env(CHECK_DB)], $mode mode, $corner corner, parasitics $parasitics"
}

proc run_checks {suffix} {
  global clock_limit data_limit

  # PIN SLEWS
  # A pin is on a clock tree when a clock reaches it as a clock: ports,
  # buffers, gates and muxes of the tree and the clock pins of registers,
  # SRAMs and partitions. Every other pin is on a data net.
  set clock_pins {}
  set data_pins {}
  set unknown 0
  foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      incr unknown
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clock_pins [list [get_full_name $pin] $slew]
    } else {
      lappend data_pins [list [get_full_name $pin] $slew]
    }
  }
  report timed-pins$suffix [expr {$unknown == 0 && [llength $clock_pins] > 0}] \
    "[llength $clock_pins] clock-tree pins, [llength $data_pins] data pins, $unknown without a slew"

  foreach {name pins limit} [list clock-slew$suffix $clock_pins $clock_limit data-slew$suffix $data_pins $data_limit] {
    set ranked [lsort -real -decreasing -index 1 $pins]
    set over 0
    foreach entry $ranked {
      if {[lindex $entry 1] <= $limit} {
        break
      }
      incr over
    }
    set worst [lindex $ranked 0]
    report $name [expr {$over == 0 && [llength $pins] > 0}] \
      [format "worst %.1f ps at %s, %d pins over %.0f ps" [lindex $worst 1] [lindex $worst 0] $over $limit]
    foreach entry [lrange $ranked 0 [expr {max(4, min($over, 20) - 1)}]] {
      puts [format "      %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}

# READ
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# An error inside a check fails the run like a failed item.
if {[catch {read_parasitics; run_checks ""} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}

# NETS HELD BY CASE ANALYSIS
# The timer gives no real slew on a net behind a constant, such as the scan
# enable's tree in either mode, so every pin is measured again with the
# mode's case analysis taken off.
set channel [open $::env(CHECK_SDC)]
set held 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
    unset_case_analysis [eval [string range $objects 1 end-1]]
    incr held
  }
}
close $channel
puts "slew: $held case analysis settings taken off"
if {[catch {run_checks "-free"} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_slew $level $mode $corner: $failures failed"
exit [expr {$failures > 0}]
