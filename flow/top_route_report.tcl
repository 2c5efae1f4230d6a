# READ
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The committed functional SDC is read as sign-off reads it. The flow's own
# SDC frees scan_en and times the scan outputs at the functional period,
# where troute-35 read -21.5 ps on them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_route_figures.rpt
set out [open $report w]
proc figure {name value} {
  upvar out out
  puts $out [format "%-34s %s" $name $value]
}

# SLACK
figure "setup WNS slow, ps" [format %.1f [worst_slack -max -corner slow]]
figure "setup TNS slow, ps" [format %.1f [total_negative_slack -max -corner slow]]
foreach corner $::env(CORNERS) {
  figure "hold WNS $corner, ps" [format %.1f [worst_slack -min -corner $corner]]
  figure "hold TNS $corner, ps" [format %.1f [total_negative_slack -min -corner $corner]]
}

# TRANSITION
# Every pin is read once, at the worse of the two corners. A pin counts as a
# clock pin where a clock passes it.
set clock_slew 0.0
set clock_pin ""
set data_slew 0.0
set data_pin ""
set clock_ports [get_ports {core_clk reg_clk}]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  if {[get_property $pin is_port]} {
    set on_clock [expr {[lsearch -exact $clock_ports $pin] >= 0}]
  } else {
    set on_clock [sta::is_clock $pin]
  }
  if {$on_clock} {
    if {$slew > $clock_slew} {
      set clock_slew $slew
      set clock_pin [get_full_name $pin]
    }
  } elseif {$slew > $data_slew} {
    set data_slew $slew
    set data_pin [get_full_name $pin]
  }
}
figure "clock max transition, ps" "[format %.1f $clock_slew] at $clock_pin"
figure "data max transition, ps" "[format %.1f $data_slew] at $data_pin"
foreach corner $::env(CORNERS) {
  with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner]
  figure "limit violations $corner" [regexp -all {VIOLATED} $text]
}

# CLOCK TREE
# Latency counts the slices' own tree from their timing views. The spread
# is given with the SDC's derates and with none, where it is the tree's own.
foreach corner $::env(CORNERS) {
  with_output_to_variable text [list report_clock_latency -clock core_clk -include_internal_latency -corner $corner -digits 1]
  regexp {rise -> rise.*?\n\s*([\d.]+)\s+([\d.]+) latency} $text -> early late
  figure "core_clk latency $corner, ps" "$early to $late, derated"
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner $::env(CORNERS) {
  with_output_to_variable text [list report_clock_latency -clock core_clk -include_internal_latency -corner $corner -digits 1]
  regexp {rise -> rise.*?\n\s*([\d.]+)\s+([\d.]+) latency} $text -> early late
  figure "core_clk latency $corner, ps" "$early to $late, spread [format %.1f [expr {$late - $early}]], no derate"
}
puts $out ""
with_output_to_variable text [list report_clock_latency -include_internal_latency -corner slow -digits 1]
puts $out $text

# TRUNK LAYERS
# Trunk nets are the clock nets whose loads are all repeaters of the tree.
set block [ord::get_db_block]
set trunk_nets {}
foreach port {core_clk reg_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
}
set lengths {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk net [$net getName] has no wire"
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
  }
}
set total 0
set on_trunk_layers 0
dict for {layer length} $lengths {
  incr total $length
  if {$layer in {M6 M7}} {
    incr on_trunk_layers $length
  }
}
figure "trunk nets" [llength $trunk_nets]
figure "trunk wire on M6 and M7" "[format %.1f [expr {100.0 * $on_trunk_layers / $total}]] % of [format %.0f [expr {$total / 1000.0}]] um"

# CELLS
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr fill
  } else {
    incr cells
  }
}
figure "standard cells" $cells
figure "taps, fillers and decaps" $fill
close $out
puts [exec cat $report]
