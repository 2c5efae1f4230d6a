# PORT BUDGETS' REFERENCE REGISTER
# The specification counts each port budget from the clock's mean arrival at
# the registers. The kit's helper (at_mean_arrival) names the register whose
# midway arrival lies nearest that mean. Near the mean, though, thousands of
# registers stand within a picosecond of one another, and hundredths of a
# picosecond between the layout tool's timer and sign-off's made the two name
# different registers, whose late arrivals stood up to 1.76 ps apart: the ECO
# and sign-off then read different slack at the port ends.
#
# Here the reference is, of the registers whose midway arrival lies within
# port_reference_band ps of the mean at the corner, the one whose name sorts
# first. The choice then hangs on hundredths of a picosecond only where a
# register stands that close to the band's edge, and each session prints how
# far the nearest such register stands from it.
#
# Sign-off times each corner in a session of its own. A session of the layout
# tool that times each corner in a mode of its own (flow/eco_extract.tcl)
# reads, in each mode, the scenes of that mode only, and so counts from the
# same registers as sign-off. A session that times several corners in one
# mode counts setup from the slowest corner's register and hold from the
# fastest's.
#
# port_reference CLOCK max|min gives '-clock CLOCK' before the clock tree is
# built, and '-clock CLOCK -reference_pin PIN' after it.

set ::port_reference_band 1.0

proc port_reference {clock side} {
  set name $clock
  # {corner {pin ps}}: midway arrival of the clock's rising edge at each
  # edge-triggered register that it clocks, macros and clock gates left out.
  set found {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    # The layout tool's and synthesis' session.
    set found [::clock_arrival::sinks $name]
    if {[dict size $found] && [info commands ::sta::cmd_mode_name] ne ""} {
      set mine [lmap scene [get_scenes -modes [sta::cmd_mode_name]] { $scene name }]
      set found [dict filter $found script {corner pins} { expr {$corner in $mine} }]
    }
  } else {
    # Sign-off's timer.
    lassign [::clock_arrival::measure $name] name pins means
    if {[dict size $means]} {
      set edge_triggered {}
      foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        dict set edge_triggered [get_full_name $pin] 1
      }
      dict for {pin corners} $pins {
        if {![dict exists $edge_triggered [get_full_name $pin]]} continue
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        dict for {corner time} [dict get $rising $name] {
          dict set found $corner $pin [sta::time_sta_ui $time]
        }
      }
    }
  }
  if {![dict size $found]} {
    return [list -clock $name]
  }

  # The corner of the check: the latest mean for setup, the earliest for hold.
  set chosen {}
  dict for {corner pins} $found {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    if {$chosen eq "" || ($side eq "max" ? $mean > $chosen_mean : $mean < $chosen_mean)} {
      set chosen $corner
      set chosen_mean $mean
    }
  }
  set ranked {}
  dict for {pin time} [dict get $found $chosen] {
    lappend ranked [list [get_full_name $pin] $pin [expr {abs($time - $chosen_mean)}]]
  }
  set ranked [lsort -index 0 $ranked]
  set inside 0
  set edge_gap 1e9
  foreach entry $ranked {
    lassign $entry label pin off
    set edge_gap [expr {min($edge_gap, abs($off - $::port_reference_band))}]
    if {$off <= $::port_reference_band} {
      set inside 1
      break
    }
  }
  # A session without parasitics can leave the band empty: its arrivals come
  # in steps of whole tree levels. The nearest register then stands in, the
  # first-named one where several are equally near.
  if {!$inside} {
    set nearest [lindex [lsort -real -index 2 $ranked] 0]
    lassign $nearest label pin off
    puts [format "port_reference: no register of %s within %.1f ps of its mean arrival at %s" \
      $name $::port_reference_band $chosen]
  }
  puts [format "port_reference: %s %s at %s counts from %s, %.3f ps from the mean of %.3f ps;\
    it or an earlier name stands %.3f ps from the band's edge" $name $side $chosen $label $off $chosen_mean $edge_gap]
  return [list -clock $name -reference_pin $pin]
}
