set work $::env(CHECK_WORK)
file mkdir $work

# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)

# TEST CHIP
# The tap port, whose pins stand on the notch's edges, and two pins of the
# west edge as a control, each wired to a pin of a chip around the block.
set master [[ord::get_db] findMaster npa_top]
set widths {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {![regexp {^(tap_[a-z_]+|reg_req|smp_valid)(\[(\d+)\])?$} $name -> base - index]} {
    continue
  }
  set width [expr {$index eq "" ? 0 : $index + 1}]
  if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
    dict set widths $base $width
  }
}
set ports {}
set connections {}
dict for {base width} $widths {
  set direction [expr {[[$master findMTerm [expr {$width ? "$base\[0\]" : $base}]] getIoType] eq "INPUT" ? "input" : "output"}]
  lappend ports [expr {$width ? "$direction \[[expr {$width - 1}]:0\] $base" : "$direction $base"}]
  lappend connections ".$base\($base\)"
}
set channel [open $work/chip.v w]
puts $channel "module chip ([join $ports {, }]);"
puts $channel "  npa_top u_npa ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/chip.v
link_design chip

# FLOORPLAN
initialize_floorplan -die_area {0 0 660 420} -core_area {0 0 660 420} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_macro -macro_name u_npa -location {20 20} -orientation R0
set block [ord::get_db_block]
set_io_pin_constraint -pin_names [lmap bterm [$block getBTerms] {$bterm getName}] -region top:440-650
place_pins -hor_layers M4 -ver_layers M5

# ROUTE
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $work/violations.rpt

# VIOLATIONS BY PIN
# A violation counts against the block's pin whose net it names.
set channel [open $work/violations.rpt]
set report [read $channel]
close $channel
set counts {}
set total 0
foreach {- net} [regexp -all -inline {srcs: net:(\S+)} $report] {
  dict incr counts $net
  incr total
}
set types [llength [regexp -all -inline {violation type:} $report]]
if {$types != $total} {
  puts "FAIL  pin access: $types violations in the report, $total with a net"
  exit 1
}
set failed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$count > 0} {
    incr failed
    if {$failed <= 10} {
      puts "  $name: $count violations"
    }
  }
}
set pins [llength [$block getBTerms]]
if {$failed > 0} {
  puts "FAIL  pin access: $failed of $pins pins reached with $total violations left"
  exit 1
}
puts "ok    pin access: $pins pins of the block routed from a chip with no violation"
