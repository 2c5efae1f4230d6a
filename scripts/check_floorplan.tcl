set level $::env(CHECK_LEVEL)
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "ok    %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Side of the die that a port's pin lies on, by the outline's edges.
proc pin_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inner
}

# Centre of a port's pin in um.
proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc close_to {a b} {
  return [expr {abs($a - $b) < 0.06}]
}

proc run_checks {level} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # UTILIZATION
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$level eq "top"} {
    set notch [notch_of $block]
    set die [$block getDieArea]
    set core_area [expr {$core_area - ([microns [$die xMax]] - [lindex $notch 0]) * ([microns [$die yMax]] - [lindex $notch 1])}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {$level eq "slice"} {
    report utilization [expr {$utilization >= 50.0 && $utilization <= 62.0}] \
      [format "%.1f%% of the core (placed slice between 50 and 62)" $utilization]
  } else {
    report utilization 1 [format "%.1f%% of the core (no target at the top)" $utilization]
  }

  # KEEP-OUTS
  # No row and no cell may reach into a macro's halo.
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]) - 1}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) - 1}]
  set intruders {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders "row [$row getName] in $name"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders "[$inst getName] in $name"
      }
    }
  }
  report keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or cells inside a macro halo [lrange $intruders 0 2]"

  # ROUTING LAYERS
  set top_layer [expr {$level eq "slice" ? "M6" : "M7"}]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  report routing-layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "flow routes signals up to $::env(MAX_ROUTING_LAYER), target $top_layer"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  report pin-layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $top_layer [lrange $high 0 2]"

  if {$level eq "slice"} {
    check_slice_floorplan $block $core
  } else {
    check_top_floorplan $block $core $die
  }
  check_scan_chains $block
}

proc check_slice_floorplan {block core} {
  # PIN SIDES
  set height [microns [[$block getDieArea] yMax]]
  set wrong {}
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $bterm]
    incr placed
    if {[regexp {^(bsmp_|bsd_|ctl_|core_clk|core_rst_n)} $name]} {
      set good [expr {$edge eq "top"}]
    } elseif {[regexp {^(upd_|cfg_)} $name]} {
      set good [expr {$edge eq "right" && [lindex [pin_centre $bterm] 1] >= $height / 2}]
    } elseif {[regexp {^scan_} $name]} {
      set good [expr {$edge eq "bottom"}]
    } else {
      set good 0
    }
    if {!$good} {
      lappend wrong "$name ($edge)"
    }
  }
  report pin-sides [expr {[llength $wrong] == 0}] "$placed ports, [llength $wrong] off their edge [lrange $wrong 0 3]"

  # SRAM BLOCKS
  # Each buffer's nine macros in two rows on the south edge, banks 0 to 4
  # below and 5 to 8 above, soft decisions west and samples east. Every
  # macro's pins face a free channel, and a buffer spans at most 70 um.
  set problems {}
  set rams [instances_of fakeram7_256x32]
  if {[llength $rams] != 18} {
    lappend problems "[llength $rams] SRAMs, expected 18"
  }
  set lower_y [microns [$core yMin]]
  set upper_y ""
  set spans {}
  foreach inst $rams {
    set name [$inst getName]
    if {[string match $::env(MACRO_SOFT_PATTERN) $name]} {
      set buffer soft
    } elseif {[string match $::env(MACRO_SAMPLE_PATTERN) $name]} {
      set buffer sample
    } else {
      lappend problems "$name in neither buffer"
      continue
    }
    regexp {(\d+)\D*$} [regsub {u_macro$} $name ""] -> bank
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set row_y [expr {$bank < 5 ? $lower_y : $lower_y + ($y1 - $y0) + $::env(MACRO_ROW_GAP)}]
    if {![close_to $y0 $row_y]} {
      lappend problems "$buffer bank $bank at y $y0, row at $row_y"
    }
    set paired [expr {$bank in {0 2 5 7}}]
    if {$buffer eq "soft"} {
      set expected [expr {$paired ? "MY" : "R0"}]
    } else {
      set expected [expr {$paired ? "R0" : "MY"}]
    }
    if {[$inst getOrient] ne $expected} {
      lappend problems "$buffer bank $bank is [$inst getOrient], expected $expected"
    }
    if {$buffer eq "soft" && $bank == 0 && ![close_to $x0 [microns [$core xMin]]]} {
      lappend problems "soft bank 0 not on the core's west edge"
    }
    if {![dict exists $spans $buffer]} {
      dict set spans $buffer [list $x0 $x1]
    }
    lassign [dict get $spans $buffer] low high
    dict set spans $buffer [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]

    # The pins are on the west edge at R0 and on the east edge at MY.
    foreach other $rams {
      if {$other eq $inst} {
        continue
      }
      lassign [box_um [$other getBBox]] u0 v0 u1 v1
      if {![close_to $v0 $y0]} {
        continue
      }
      if {[$inst getOrient] eq "R0"} {
        set gap [expr {$x0 - $u1}]
      } else {
        set gap [expr {$u0 - $x1}]
      }
      if {$gap > -0.06 && $gap < $::env(MACRO_PIN_CHANNEL) - 0.06} {
        lappend problems "$buffer bank $bank pins face [$other getName] at $gap um"
      }
    }
  }
  dict for {buffer span} $spans {
    set width [expr {[lindex $span 1] - [lindex $span 0]}]
    if {$width > 70.0} {
      lappend problems "$buffer buffer spans [format %.1f $width] um"
    }
  }
  report macro-rows [expr {[llength $problems] == 0}] \
    "18 SRAMs, buffers [lmap {buffer span} $spans {format "%s %.1f um" $buffer [expr {[lindex $span 1] - [lindex $span 0]}]}] [lrange $problems 0 3]"
}

proc check_top_floorplan {block core die} {
  set notch [notch_of $block]
  lassign $notch notch_x notch_y

  # SLICES AND CHANNELS
  set problems {}
  set slices {}
  foreach inst [instances_of npa_slice] {
    dict set slices [$inst getName] $inst
  }
  set expected {u_slice0 R0 u_slice1 R0 u_slice2 R0 u_slice3 MX}
  dict for {name orient} $expected {
    if {![dict exists $slices $name]} {
      lappend problems "$name missing"
    } elseif {[[dict get $slices $name] getOrient] ne $orient} {
      lappend problems "$name is [[dict get $slices $name] getOrient], expected $orient"
    }
  }
  set channels {}
  if {[llength $problems] == 0} {
    lassign [box_um [[dict get $slices u_slice0] getBBox]] x00 y00 x01 y01
    lassign [box_um [[dict get $slices u_slice1] getBBox]] x10 y10 x11 y11
    lassign [box_um [[dict get $slices u_slice2] getBBox]] x20 y20 x21 y21
    lassign [box_um [[dict get $slices u_slice3] getBBox]] x30 y30 x31 y31
    set channels [list [expr {$x10 - $x01}] [expr {$x20 - $x11}] [expr {$y30 - $y01}]]
    foreach width $channels {
      if {$width > 12.0 || $width < 0} {
        lappend problems "channel of $width um"
      }
    }
    if {![close_to $y00 $y10] || ![close_to $y10 $y20] || ![close_to $x00 $x30]} {
      lappend problems "slices out of line"
    }
  }
  report slices [expr {[llength $problems] == 0}] \
    "channels [lmap width $channels {format %.2f $width}] um (at most 12) [lrange $problems 0 3]"

  # TAP STORE
  set problems {}
  set stores [instances_of fakeram_256x64]
  if {[llength $stores] != 4} {
    lappend problems "[llength $stores] tap-store macros, expected 4"
  }
  foreach inst $stores {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2 - $notch_x, ($y0 + $y1) / 2 - $notch_y)}]
    if {$distance > 80.0} {
      lappend problems "[$inst getName] [format %.0f $distance] um from the notch corner"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "[$inst getName] pins face away from the west ([$inst getOrient])"
    }
  }
  report tap-store [expr {[llength $problems] == 0}] "4 macros by the notch corner, pins west [lrange $problems 0 3]"

  # PIN SIDES
  set wrong {}
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $bterm]
    incr placed
    if {[regexp {^(smp_|reg_|core_rst_n)} $name]} {
      set good [expr {$edge eq "left"}]
    } elseif {[regexp {^(sd_|core_clk)} $name]} {
      set good [expr {$edge eq "bottom"}]
    } elseif {[regexp {^tap_} $name]} {
      lassign [pin_centre $bterm] x y
      set on_lower [expr {abs($y - $notch_y) < 0.2 && $x >= $notch_x && $x <= $notch_x + 30.0}]
      set on_inner [expr {abs($x - $notch_x) < 0.2 && $y >= $notch_y && $y <= $notch_y + 30.0}]
      set good [expr {$on_lower || $on_inner}]
      set edge "inner at [format {%.1f %.1f} $x $y]"
    } elseif {[regexp {^scan_} $name]} {
      # Own chains that end under the notch leave on its lower edge, clear of the tap pins.
      lassign [pin_centre $bterm] x y
      set on_notch [expr {$edge eq "inner" && abs($y - $notch_y) < 0.2 && $x >= $notch_x + 9.0}]
      set good [expr {$edge in {top bottom left} || $on_notch}]
    } else {
      set good 0
    }
    if {!$good} {
      lappend wrong "$name ($edge)"
    }
  }
  report pin-sides [expr {[llength $wrong] == 0}] "$placed ports, [llength $wrong] off their edge [lrange $wrong 0 3]"
}

proc notch_of {block} {
  set box [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return [list [microns $x] [microns $y]]
    }
  }
  error "die outline has no inner corner"
}

proc check_scan_chains {block} {
  # SCAN CHAINS
  # Each chain is followed from its scan_in port through SI and QN. A chain
  # that enters a hardened block must leave it on the scan_out bit of the
  # same index.
  set lengths {}
  set problems {}
  set visited {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    incr ports
    set net [$bterm getNet]
    set count 0
    set done 0
    while {!$done} {
      if {$net eq "NULL"} {
        lappend problems "chain $index broken after $count flops"
        break
      }
      # Buffers and inverters that the repairs put on a chain are walked
      # through, and so is the scan_mode gate ahead of a top scan output.
      # Only chain wiring reaches an SI pin, so functional loads of the same
      # nets are ignored.
      set next ""
      set frontier [list $net]
      set seen {}
      while {$next eq "" && [llength $frontier] > 0 && [llength $seen] < 2000} {
        set here [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend seen $here
        foreach end [$here getBTerms] {
          if {[$end getName] eq "scan_out\[$index\]"} {
            set done 1
          }
        }
        foreach iterm [$here getITerms] {
          set pin [[$iterm getMTerm] getName]
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {$pin eq "SI"} {
            set next [$inst findITerm QN]
            break
          }
          if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            set next [$inst findITerm [string map {scan_in scan_out} $pin]]
            break
          }
          if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] ||
              ([string match scan_out_gate_* [$inst getName]] && $pin in {A B})} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
                lappend frontier [$output getNet]
              }
            }
          }
        }
      }
      if {$done} {
        continue
      }
      if {$next eq ""} {
        lappend problems "chain $index ends at [$net getName] after $count flops"
        break
      }
      set inst [$next getInst]
      set key [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        append key /[[$next getMTerm] getName]
      }
      if {[dict exists $visited $key]} {
        lappend problems "chain $index loops at $key"
        break
      }
      dict set visited $key 1
      if {![[$inst getMaster] isBlock]} {
        incr count
      }
      set net [$next getNet]
    }
    lappend lengths $count
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
      incr unchained
    }
  }
  if {$unchained > 0} {
    lappend problems "$unchained scan flops on no chain"
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  if {$longest > 400} {
    lappend problems "longest chain $longest flops"
  }
  if {$ports == 0} {
    lappend problems "no scan_in ports"
  }
  report scan-chains [expr {[llength $problems] == 0}] \
    "$ports chains, longest $longest flops (at most 400) [lrange $problems 0 3]"
}

# READ
if {[string match *.def $::env(CHECK_DB)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# An error inside a check fails the run like a failed item.
if {[catch {run_checks $level} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_floorplan $level: $failures failed"
exit [expr {$failures > 0}]
