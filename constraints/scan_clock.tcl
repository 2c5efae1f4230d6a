# SCAN PORTS OF A CLOCK
# The layout stitches the scan chains, so only the netlist tells which
# scan_in and scan_out pins belong to a chain that a given clock shifts.
# scan_ports CLOCK returns two lists of ports: the scan_in pins whose fan-out
# ends at a data pin of a register that CLOCK clocks, and the scan_out pins
# whose fan-in starts at such a register's clock pin. Every timing arc is
# followed (-trace_arcs all), so the case analysis of a mode does not hide a
# chain and each mode finds the same pins. Before the chains are stitched
# (synthesis, floorplan) no pin is found.
#
# A chain has one input and one output, so the two lists must be of one
# length, and a pin that belongs to another clock's chain as well is refused:
# either would leave a budget on the wrong clock.

proc scan_ports {clock} {
  set data_pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set clock_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set other_data {}
  set other_clock {}
  foreach other [all_clocks] {
    if {[get_full_name $other] eq $clock} {
      continue
    }
    foreach pin [all_registers -clock $other -data_pins] {
      dict set other_data [get_full_name $pin] [get_full_name $other]
    }
    foreach pin [all_registers -clock $other -clock_pins] {
      dict set other_clock [get_full_name $pin] [get_full_name $other]
    }
  }

  set inputs {}
  foreach port [get_ports -quiet {scan_in[*]}] {
    set mine 0
    set foreign {}
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {
      set name [get_full_name $pin]
      if {[dict exists $data_pins $name]} {
        set mine 1
      } elseif {[dict exists $other_data $name]} {
        lappend foreign $name
      }
    }
    if {$mine && [llength $foreign]} {
      error "scan_ports: [get_full_name $port] reaches registers of $clock and of other clocks ([lindex $foreign 0])"
    }
    if {$mine} {
      lappend inputs $port
    }
  }

  set outputs {}
  foreach port [get_ports -quiet {scan_out[*]}] {
    set mine 0
    set foreign {}
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs all] {
      set name [get_full_name $pin]
      if {[dict exists $clock_pins $name]} {
        set mine 1
      } elseif {[dict exists $other_clock $name]} {
        lappend foreign $name
      }
    }
    if {$mine && [llength $foreign]} {
      error "scan_ports: [get_full_name $port] is driven from registers of $clock and of other clocks ([lindex $foreign 0])"
    }
    if {$mine} {
      lappend outputs $port
    }
  }

  if {[llength $inputs] != [llength $outputs]} {
    error "scan_ports: $clock has [llength $inputs] scan inputs and [llength $outputs] scan outputs:\
      [join [lmap port [concat $inputs $outputs] {get_full_name $port}]]"
  }
  puts "scan_ports: $clock shifts [llength $inputs] chain(s):\
    [join [lmap port [concat $inputs $outputs] {get_full_name $port}]]"
  return [list $inputs $outputs]
}

# The ports of PATTERN that are not in the list EXCEPT.
proc ports_except {pattern except} {
  set names [lmap port $except {get_full_name $port}]
  set kept {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_full_name $port] ni $names} {
      lappend kept $port
    }
  }
  return $kept
}
