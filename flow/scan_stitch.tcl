# SCAN CHAIN STITCHING
# Chains are stitched by location after the first global placement. Each clock
# domain gets chains in proportion to its flops, at most SCAN_CHAIN_MAX flops a
# chain. A chain covers one vertical strip of the layout, going out along its
# west half and back along its east half, so that it starts and ends near the
# edge that SCAN_CHAIN_ENDS names (south or north), where its pins are.

set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_MAX)

# CLOCK DOMAIN OF A FLOP
# Follow the clock net back through buffers, inverters and clock gates to a port.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# FREE CHAINS
# A chain is stitched here where its scan_in bit drives nothing yet. The others
# run through hardened blocks, which the netlist already joins to their ports.
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $index
  }
}
set free [lsort -integer $free]

# FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already on a chain"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}
if {[dict size $domains] == 0} {
  error "no scan flops to stitch"
}

# CHAINS PER DOMAIN
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares {}
set assigned 0
dict for {root flops} $domains {
  set count [expr {max(1, int(double([llength $flops]) * [llength $free] / $total))}]
  dict set shares $root $count
  incr assigned $count
}
while {$assigned < [llength $free]} {
  set fullest ""
  dict for {root flops} $domains {
    set load [expr {double([llength $flops]) / [dict get $shares $root]}]
    if {$fullest eq "" || $load > $fullest_load} {
      set fullest $root
      set fullest_load $load
    }
  }
  dict incr shares $fullest
  incr assigned
}
if {$assigned > [llength $free]} {
  error "$assigned chains needed, [llength $free] scan ports free"
}

# STITCH
set chain_index 0
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
dict for {root flops} $domains {
  set count [dict get $shares $root]
  set size [llength $flops]
  if {$size > $count * $limit} {
    error "domain $root has $size flops for $count chains of at most $limit"
  }
  set by_x [lsort -integer -index 1 $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [expr {$::env(SCAN_CHAIN_ENDS) eq "north" ? "-decreasing" : "-increasing"}]
    set back [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}]
    set out [lsort -integer $outward -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer $back -index 2 [lrange $members $half end]]
    set order [concat $out $inward]

    # A chain must not end on a synchronizer's first stage.
    if {[llength $order] > 1 && [string match $sync_pattern [[lindex $order end 0] getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    set port_index [lindex $free $chain_index]
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port_index"]
      $scan_in connect $previous
    }
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
      }
      set previous [$output getNet]
    }

    # The scan_out bit was tied low in the netlist. Drop the tie where it
    # has nothing else to drive.
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      set tie ""
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbNet_destroy $tied
        if {$tie ne ""} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $scan_out connect $previous

    puts "scan chain $port_index: [llength $order] flops on $root"
    incr chain_index
  }
}
