set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# TRUNK AND LEAF NETS
# A trunk net drives only repeaters of the tree. For the trunk rule, the
# slices' clock pins count as repeaters, since each slice's own tree goes on
# below them, and the walk goes on through the clock gates to the gated tree.
proc clock_nets {block port {through_slices 0}} {
  set root [[$block findBTerm $port] getNet]
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$through_slices && [$master isBlock] && ![string match fakeram* [$master getName]]} {
        continue
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        set trunk 0
        if {$through_slices && [string match ICG* [$master getName]]} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      }
    }
    dict set found [$net getName] $trunk
  }
  return $found
}

# SRAM CLOCK PINS
# Each tap-store macro gets its own buffer, fed from the leaf net with a
# register clock pin closest to the macro's and standing halfway between the
# two. The macro's clock pin takes 25 fF. Hung on a leaf net directly, it
# broke the clock slew limit, and so did the buffer's input when it was fed
# from ahead of the leaf drivers, or from far along a leaf net. No two macros
# share a leaf net: two buffers on one net, one of them 27 um away, put that
# net over the clock slew limit (run troute-18).
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set larger_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree {}
foreach entry $::sram_clock_pins {
  set root_name [lindex $entry 1]
  if {![dict exists $tree $root_name]} {
    dict set tree $root_name [clock_nets $block $root_name]
  }
}
set index 0
set used {}
foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 1e30
  dict for {name trunk} [dict get $tree $root_name] {
    if {$trunk || [dict exists $used $name]} {
      continue
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
          set best_x [expr {([$box xCenter] + [$pin_box xCenter]) / 2}]
          set best_y [expr {([$box yCenter] + [$pin_box yCenter]) / 2}]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root_name for [[$pin getInst] getName]"
  }
  dict set used [$best getName] 1
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  $buffer setLocation $best_x $best_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clk_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setDoNotTouch 1
  puts "clock tree: [[$pin getInst] getName] behind sram_clkbuf_$index on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  # The added buffer and its wire load the leaf driver beyond the tree's own
  # sizing: at BUFx12f the leaf net of sram_clkbuf_1 reached 43.1 ps at SS
  # (run troute-18). Its driver is taken one size up.
  set driver [$best getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [$buffer_master getName]} {
    [$driver getInst] swapMaster $larger_master
    puts "clock tree: [[$driver getInst] getName] up to [$larger_master getName] for sram_clkbuf_$index"
  }
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean clock arrival at the registers,
# which exists only now.
set ::clock_tree_built 1
foreach file $::env(CTS_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TRUNK RULE
# Every clock net above the leaf drivers gets a wide rule on the trunk layers,
# the slices' clock pins included. A double width is no legal width on M6 or
# M7, and the router then wrote every trunk wire at the layer's own width
# (troute-31), so the rule takes the next width of the width tables and the
# spacing that the spacing tables ask of it.
create_ndr -name $::env(CLOCK_TRUNK_RULE) -width $::env(CLOCK_TRUNK_WIDTH) \
  -spacing $::env(CLOCK_TRUNK_SPACING)
set trunks 0
set leaves 0
foreach port {core_clk reg_clk} {
  dict for {name trunk} [clock_nets $block $port 1] {
    if {$trunk} {
      assign_ndr -ndr $::env(CLOCK_TRUNK_RULE) -net $name
      incr trunks
    } else {
      incr leaves
    }
  }
}
puts "clock tree: $trunks trunk nets under $::env(CLOCK_TRUNK_RULE), $leaves leaf nets"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
