# CLOCK NETWORK
# Walks the tree from core_clk through buffers and clock gates. A net whose
# loads include a register or SRAM clock pin is a leaf net, and every other
# net of the tree is a trunk net.
proc clock_tree_nets {block} {
  set root [[$block findBTerm core_clk] getNet]
  set pending [list $root]
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        incr sinks
      }
    }
    lappend nets [list $net $sinks]
  }
  return $nets
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree in place, so that port delays count
# from the tree's mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts "clock tree, $corner corner: setup [format %.1f [worst_slack -max -corner $corner]] ps,\
    hold [format %.1f [worst_slack -min -corner $corner]] ps"
}

# TRUNK RULE
# Trunk nets get a wide rule on the trunk layers. Their width tables allow
# no double width, so the rule takes the next legal width and the spacing
# that the spacing table asks of it.
create_ndr -name $::env(CLOCK_TRUNK_RULE) -width $::env(CLOCK_TRUNK_WIDTH) \
  -spacing $::env(CLOCK_TRUNK_SPACING)
set trunks 0
foreach entry [clock_tree_nets [ord::get_db_block]] {
  lassign $entry net sinks
  if {$sinks == 0} {
    assign_ndr -ndr $::env(CLOCK_TRUNK_RULE) -net [$net getName]
    incr trunks
  }
}
puts "clock tree: $trunks trunk nets under $::env(CLOCK_TRUNK_RULE)"
