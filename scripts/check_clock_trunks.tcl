set level $::env(CHECK_LEVEL)
set trunk_layers [dict get {slice {M5 M6} top {M6 M7}} $level]
set share_limit 90.0
set access_reach 2.0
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
  global level trunk_layers share_limit access_reach
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  lassign [trunk_nets $block] trunks leaves
  puts "clock trunks: $level [file tail $::env(CHECK_DB)], [llength $trunks] trunk nets and $leaves leaf nets, trunk layers $trunk_layers"

  # ROUTED LENGTH BY LAYER
  # Via shapes carry no length, so only wire segments are summed. Wire off
  # the trunk layers is placed by where it lies: on a net from a port (root),
  # within access_reach of a pin of the net (pin access), or farther out
  # (hop between buffers).
  set reach [expr {$access_reach * $units}]
  set by_layer {}
  set by_place {root 0.0 access 0.0 hop 0.0}
  set by_width {}
  set tapered {}
  set without_rule {}
  foreach layer $trunk_layers {
    dict set tapered $layer 0.0
  }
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
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    set root [expr {[llength [$net getBTerms]] > 0}]
    set rule [$net getNonDefaultRule]
    set rule_widths {}
    foreach layer $trunk_layers {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $tech_layer]}]
      dict set rule_widths $layer [expr {$layer_rule eq "NULL" ? [$tech_layer getWidth] : [$layer_rule getWidth]}]
    }
    if {$rule eq "NULL"} {
      lappend without_rule [$net getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set places {root 0.0 access 0.0 hop 0.0}
    set layers {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set length [expr {[$shape getLength] / $units}]
      dict set by_layer $layer [expr {([dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0) + $length}]
      if {$layer in $trunk_layers} {
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set key [list $layer [format %.3f [expr {$width / $units}]]]
        dict set by_width $key [expr {([dict exists $by_width $key] ? [dict get $by_width $key] : 0.0) + $length}]
        if {$width < [dict get $rule_widths $layer]} {
          dict set tapered $layer [expr {[dict get $tapered $layer] + $length}]
        }
        continue
      }
      if {$root} {
        set place root
      } else {
        set place hop
        foreach box $pins {
          if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
              [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
            set place access
            break
          }
        }
      }
      dict set places $place [expr {[dict get $places $place] + $length}]
      dict set by_place $place [expr {[dict get $by_place $place] + $length}]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    set off [expr {[dict get $places root] + [dict get $places access] + [dict get $places hop]}]
    if {$off > 0} {
      lappend off_layer [list [$net getName] $off $places [lsort $layers]]
    }
  }

  set total 0.0
  set on 0.0
  foreach layer [lsort -dictionary [dict keys $by_layer]] {
    set length [dict get $by_layer $layer]
    set total [expr {$total + $length}]
    if {$layer in $trunk_layers} {
      set on [expr {$on + $length}]
    }
    puts [format "      %-4s %10.2f um" $layer $length]
  }
  report routed [expr {[llength $trunks] > 0 && [llength $unrouted] == 0}] \
    "[expr {[llength $trunks] - [llength $unrouted]}] of [llength $trunks] trunk nets routed [lrange $unrouted 0 3]"
  set share [expr {$total > 0 ? 100.0 * $on / $total : 0.0}]
  report trunk-layers [expr {$total > 0 && $share >= $share_limit}] \
    [format "%.2f%% of %.2f um on %s (at least %.0f%%)" $share $total [join $trunk_layers -] $share_limit]
  # WIDTHS ON THE TRUNK LAYERS
  # Wire narrower than its net's rule asks on the layer is taper.
  puts "      [llength $without_rule] trunk nets without a non-default rule [lrange [lsort $without_rule] 0 19]"
  foreach key [lsort -index 1 -real [lsort -index 0 [dict keys $by_width]]] {
    puts [format "      %-4s %.3f um wide %10.2f um" {*}$key [dict get $by_width $key]]
  }
  foreach layer $trunk_layers {
    puts [format "      %-4s %.2f um tapered" $layer [dict get $tapered $layer]]
  }
  puts [format "      off the trunk layers: %.2f um at the root, %.2f um of pin access within %.1f um of a pin, %.2f um of hops between buffers" \
    [dict get $by_place root] [dict get $by_place access] $access_reach [dict get $by_place hop]]
  puts [format "      %d trunk nets with wire off the trunk layers" [llength $off_layer]]
  foreach entry [lsort -real -decreasing -index 1 $off_layer] {
    lassign $entry name off places layers
    puts [format "      %8.2f um off (root %.2f, access %.2f, hop %.2f) on %s  %s" $off \
      [dict get $places root] [dict get $places access] [dict get $places hop] [join $layers " "] $name]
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
