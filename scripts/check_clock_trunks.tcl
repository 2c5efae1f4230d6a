set level $::env(CHECK_LEVEL)
set trunk_layers [dict get {slice {M5 M6} top {M6 M7}} $level]
set share_limit 90.0
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "ok    %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

proc has_clock {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

# TRUNK NETS
# A clock net is a net whose driver, a cell output or an input port, carries
# a clock as a clock. It is a leaf net when one of its loads is the clock pin
# of a register, an SRAM or a clock gate. Every other clock net is a trunk
# net, from the clock port through the tree's buffers to the inputs of the
# leaf buffers. A partition's clock pin is no leaf load, because the
# partition's own tree continues below it, so the nets that reach it are
# trunk nets of this level.
proc trunk_nets {block} {
  set trunks {}
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [get_ports [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [sta::db_to_sta_pin $iterm]
      }
    }
    if {$driver eq "" || ![has_clock $driver]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      set instance [get_property $pin instance]
      set partition [expr {[[[$iterm getInst] getMaster] isBlock] && ![get_property $instance is_memory]}]
      if {!$partition && ([get_property $pin is_clock] || [get_property $pin is_register_clock])} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      incr leaves
    } else {
      lappend trunks $net
    }
  }
  return [list $trunks $leaves]
}

proc run_checks {} {
  global level trunk_layers share_limit
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  lassign [trunk_nets $block] trunks leaves
  puts "clock trunks: $level [file tail $::env(CHECK_DB)], [llength $trunks] trunk nets and $leaves leaf nets, trunk layers $trunk_layers"

  # ROUTED LENGTH BY LAYER
  # Via shapes carry no length, so only wire segments are summed.
  set by_layer {}
  set unrouted {}
  set off_layer {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set off 0.0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {[$shape getLength] / $units}]
      if {![dict exists $by_layer $layer]} {
        dict set by_layer $layer 0.0
      }
      dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
      if {$layer ni $trunk_layers} {
        set off [expr {$off + $length}]
      }
    }
    lappend off_layer [list [$net getName] $off]
  }

  set total 0.0
  set on 0.0
  foreach layer [lsort -dictionary [dict keys $by_layer]] {
    set length [dict get $by_layer $layer]
    set total [expr {$total + $length}]
    if {$layer in $trunk_layers} {
      set on [expr {$on + $length}]
    }
    puts [format "      %-4s %10.1f um" $layer $length]
  }
  report routed [expr {[llength $trunks] > 0 && [llength $unrouted] == 0}] \
    "[expr {[llength $trunks] - [llength $unrouted]}] of [llength $trunks] trunk nets routed [lrange $unrouted 0 3]"
  set share [expr {$total > 0 ? 100.0 * $on / $total : 0.0}]
  report trunk-layers [expr {$total > 0 && $share >= $share_limit}] \
    [format "%.1f%% of %.1f um on %s (at least %.0f%%)" $share $total [join $trunk_layers -] $share_limit]
  foreach entry [lrange [lsort -real -decreasing -index 1 $off_layer] 0 4] {
    puts [format "      %8.1f um off the trunk layers  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

# READ
# The clocks come from the functional constraints at the slow corner.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {[catch {run_checks} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_clock_trunks $level: $failures failed"
exit [expr {$failures > 0}]
