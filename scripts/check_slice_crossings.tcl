set data_limit 60.0
set listed 20
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "ok    %-15s %s" $name $detail]
  } else {
    puts [format "FAIL  %-15s %s" $name $detail]
    incr failures
  }
}

# Length of a segment's centre line inside a box, in database units.
proc centre_overlap {box horizontal start end centre} {
  if {$horizontal} {
    if {$centre < [$box yMin] || $centre > [$box yMax]} {
      return 0
    }
    return [expr {max(0, min($end, [$box xMax]) - max($start, [$box xMin]))}]
  }
  if {$centre < [$box xMin] || $centre > [$box xMax]} {
    return 0
  }
  return [expr {max(0, min($end, [$box yMax]) - max($start, [$box yMin]))}]
}

proc run_checks {} {
  global data_limit listed
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]

  # SLICES
  # A slice is a block instance that the timing views do not call a memory.
  # A block without a timing view cannot be told apart.
  set slices {}
  set unknown_blocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      lappend unknown_blocks [$inst getName]
    } elseif {![get_property $cell is_memory]} {
      lappend slices $inst
    }
  }
  set detail "[llength $slices] slice instances"
  if {[llength $slices] > 0} {
    append detail " ([join [lmap inst $slices {$inst getName}] {, }])"
  }
  if {[llength $unknown_blocks] > 0} {
    append detail ", [llength $unknown_blocks] blocks without a timing view ([join [lrange $unknown_blocks 0 3] {, }])"
  }
  report slices [expr {[llength $slices] > 0 && [llength $unknown_blocks] == 0}] $detail
  if {[llength $slices] == 0} {
    return
  }

  # PARASITICS
  # The flow's SPEF belongs to the database as written, so a spoiled copy is
  # extracted again.
  set spef [file rootname $::env(CHECK_DB)].spef
  if {$::env(CHECK_EDIT) ne ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set parasitics "extracted"
  } elseif {[file exists $spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
  } else {
    error "no SPEF beside the database ($spef)"
  }
  puts "slice crossings: top [file tail $::env(CHECK_DB)], slow corner, parasitics $parasitics"

  # WIRE OVER THE SLICES
  # Each wire segment is measured along its centre line, as the router gives
  # its length. The stub that ends on a slice's own pin lies inside the
  # footprint, so the part within that pin's shape is left out.
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set crossings {}
  set pin_nets 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed

    set boxes {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $slices} {
        dict lappend boxes [[$iterm getInst] getName] [$iterm getBBox]
      }
    }
    if {[dict size $boxes] > 0} {
      incr pin_nets
    }

    set over 0
    set total 0
    set crossed {}
    set layers {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set total [expr {$total + [$shape getLength]}]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
      if {$horizontal} {
        set start [expr {[$shape xMin] + $width / 2}]
        set end [expr {[$shape xMax] - $width / 2}]
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      } else {
        set start [expr {[$shape yMin] + $width / 2}]
        set end [expr {[$shape yMax] - $width / 2}]
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      }
      set inside 0
      foreach inst $slices {
        set length [centre_overlap [$inst getBBox] $horizontal $start $end $centre]
        if {$length <= 0} {
          continue
        }
        set name [$inst getName]
        foreach box [expr {[dict exists $boxes $name] ? [dict get $boxes $name] : {}}] {
          set length [expr {$length - [centre_overlap $box $horizontal $start $end $centre]}]
        }
        if {$length > 0} {
          set inside [expr {$inside + $length}]
          dict set crossed $name 1
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
      set over [expr {$over + $inside}]
    }
    if {$over > 0} {
      lappend crossings [list $net [expr {$over / $units}] [expr {$total / $units}] [dict keys $crossed] [dict keys $layers]]
    }
  }
  report wires [expr {$routed > 0 && $pin_nets > 0}] \
    "$routed routed nets, $pin_nets of them end on slice pins"

  # DRIVER AND SLEW
  set rows {}
  set unknown {}
  set clock_nets 0
  set sum 0.0
  foreach crossing $crossings {
    lassign $crossing net over total crossed layers
    set driver ""
    set pins {}
    foreach bterm [$net getBTerms] {
      set port [get_ports [$bterm getName]]
      lappend pins $port
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list $port "port [$bterm getName]"]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      lappend pins $pin
      if {[$iterm isOutputSignal]} {
        set driver [list $pin "[get_full_name $pin] [[[$iterm getInst] getMaster] getName]"]
      }
    }
    if {[$net getSigType] eq "CLOCK" || ($driver ne "" && [llength [get_property [lindex $driver 0] clocks]] > 0)} {
      incr clock_nets
      continue
    }

    set slew ""
    foreach pin $pins {
      set value [get_property $pin slew_max]
      if {![string is double -strict $value]} {
        set slew ""
        break
      }
      if {$slew eq "" || $value > $slew} {
        set slew $value
      }
    }
    if {$slew eq "" || $driver eq ""} {
      lappend unknown [$net getName]
      set slew -1.0
    }
    set sum [expr {$sum + $over}]
    lappend rows [list [$net getName] $over $total [lindex $driver 1] $slew $crossed $layers]
  }

  # REPORT
  set ranked [lsort -real -decreasing -index 1 $rows]
  set over_limit 0
  foreach row $rows {
    if {[lindex $row 4] > $data_limit} {
      incr over_limit
    }
  }
  set worst [lindex [lsort -real -decreasing -index 4 $rows] 0]
  set detail [format "%d signal nets, %.1f um of wire over the slices, %d over %.0f ps" [llength $rows] $sum $over_limit $data_limit]
  if {[llength $worst] > 0} {
    append detail [format ", worst %.1f ps on %s" [lindex $worst 4] [lindex $worst 0]]
  }
  if {$clock_nets > 0} {
    append detail ", $clock_nets clock nets left to the clock checks"
  }
  if {[llength $unknown] > 0} {
    append detail ", no driver or slew on [llength $unknown] ([join [lrange $unknown 0 3] {, }])"
  }
  report slice-crossings [expr {$over_limit == 0 && [llength $unknown] == 0}] $detail
  foreach row [lrange $ranked 0 [expr {$listed - 1}]] {
    lassign $row name over total driver slew crossed layers
    puts [format "      %7.1f um over %s on %s, %.1f um in all, %.1f ps  %s  driver %s" \
      $over [join $crossed ,] [join $layers ,] $total $slew $name $driver]
  }
  if {[llength $ranked] > $listed} {
    set rest [lrange $ranked $listed end]
    set rest_length 0.0
    foreach row $rest {
      set rest_length [expr {$rest_length + [lindex $row 1]}]
    }
    puts [format "      and %d more nets, %.1f um over the slices" [llength $rest] $rest_length]
  }
}

# READ
# Case analysis is taken off, so that the nets behind a constant, such as the
# scan enable's tree, get a real slew.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set channel [open $::env(CHECK_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+(.+)$} $line -> objects]} {
    unset_case_analysis [eval [string range $objects 1 end-1]]
  }
}
close $channel

# An error inside a check fails the run like a failed item.
if {[catch {run_checks} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_slice_crossings: $failures failed"
exit [expr {$failures > 0}]
