# CAUSES OF REPAIR CELLS
# Reads the databases before and after a repair step of one level and tells,
# for each net that the step buffered, why: its fan-out, wire length, driver
# master and drive, the unit that drives it and the units that it feeds, and
# which limit (slew, capacitance) the net would break without the step's
# buffers at the step's final placement. A net that would break no limit was
# buffered for timing, or for a placement that later changed.
#
# The net's limits are judged twice, with the step's buffers removed: with the
# driver as synthesis sized it, and with the driver as the step sized it. A
# net that meets every limit in the second reading needed its buffers only
# while the placement was rougher, or for timing.
#
# Environment: CAUSE_BEFORE and CAUSE_AFTER (databases), CAUSE_NAMES (a
# regular expression for the step's new cell names), CAUSE_SDC, CAUSE_LEVEL
# (slice or top), CAUSE_EVAL (1 to judge the limits), CAUSE_PROPAGATED (1 behind
# a built tree), CAUSE_OUT (a table of nets, tab-separated), CAUSE_LIMIT (the
# data transition limit in ps).

set level $::env(CAUSE_LEVEL)
set name_pattern $::env(CAUSE_NAMES)
set evaluate $::env(CAUSE_EVAL)
set slew_limit $::env(CAUSE_LIMIT)
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# UNITS
# The unit of a named instance, from the RTL's names that synthesis keeps on
# registers and macros. Unnamed logic takes the unit of the registers, macros
# or ports found nearest behind it (source) or ahead of it (sink).
proc unit_of_name {name} {
  global level
  # The database escapes the brackets of hierarchical names.
  set name [string map [list "\\" ""] $name]
  if {$level eq "slice"} {
    set rules {
      {^u_bufrd\.g_bank\[\d+\]\.u_(sd|smp)\.u_macro$} sram
      {^u_acc\.} accumulator
      {^g_lane\[\d+\]\.u_lane\.} lane
      {^u_bufrd\.} bank_mux
      {^u_recon\.} recon
      {^(tap_set|tap_data|tap_)} tap_regs
      {^(upd_|u_upd)} update_bus
      {^(smp_data|sd_data|bsd_|cfg_|ctl_|target)} port_regs
    }
  } else {
    set rules {
      {^u_slice\d+$} slice
      {^u_tapstore\..*u_macro$} tap_sram
      {^u_tapstore\.} tap_store
      {^u_avg\.} averager
      {^u_sd_in\.} sd_broadcast
      {^u_smp_in\.} sample_broadcast
      {^upd_(retime|land)_} update_bus
      {^(cfg_|u_regs\.)} config
      {^(u_seq\.|ctl_|start_retime|busy_land)} sequencer
      {_rst_.*sync} reset
    }
  }
  foreach {pattern unit} $rules {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc is_endpoint_master {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram|npa_slice)} $master_name]
}

# The first named registers, macros or ports behind (in) or ahead of (out) a
# cell, through at most 3,000 cells.
proc nearest_units {inst direction} {
  global unit_cache
  set key "[$inst getName],$direction"
  if {[info exists unit_cache($key)]} {
    return $unit_cache($key)
  }
  set units {}
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  set visited 0
  while {[llength $queue] > 0 && $visited < 3000} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr visited
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$direction eq "in" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "out" && ![$iterm isOutputSignal]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend units port:[regsub {\[\d+\]$} [$bterm getName] {}]
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $current} {
          continue
        }
        if {$direction eq "in" && ![$other isOutputSignal]} {
          continue
        }
        if {$direction eq "out" && ![$other isInputSignal]} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $seen $other_name]} {
          continue
        }
        dict set seen $other_name 1
        set master_name [[$other_inst getMaster] getName]
        set unit [unit_of_name $other_name]
        if {[is_endpoint_master $master_name]} {
          if {$unit eq ""} {
            set unit register
          }
          lappend units $unit
        } elseif {$unit ne ""} {
          lappend units $unit
        } else {
          lappend queue $other_inst
        }
      }
    }
    if {[llength [lsort -unique $units]] > 0 && $visited > 200} {
      break
    }
  }
  set result [lsort -unique $units]
  if {[llength $result] == 0} {
    set result unknown
  }
  set unit_cache($key) $result
  return $result
}

proc unit_label {units} {
  if {[llength $units] > 3} {
    return "[join [lrange $units 0 2] +]+[expr {[llength $units] - 3}]more"
  }
  return [join $units +]
}

proc drive_of {master_name} {
  if {[regexp {x(\d+p?\d*)f?_ASAP7} $master_name -> drive]} {
    return [string map {p .} $drive]
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# BEFORE THE STEP
read_db $::env(CAUSE_BEFORE)
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
ord::clear

# AFTER THE STEP
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CAUSE_AFTER)
read_sdc $::env(CAUSE_SDC)
if {$::env(CAUSE_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set new [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && [regexp $name_pattern $name]} {
    dict set new $name $inst
  }
}
if {[dict size $new] == 0} {
  fail "no new cell matches $name_pattern"
}

# TREES
# Each new cell belongs to the tree of the first old driver (or port) behind it.
proc root_of {inst} {
  global new
  set hops 0
  while {$hops < 1000} {
    incr hops
    set iterm [input_iterm $inst]
    if {$iterm eq "NULL"} {
      return [list logic [$inst getName] NULL]
    }
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list port [[lindex $bterms 0] getName] $net]
      }
      return [list none [$net getName] $net]
    }
    set driver_inst [$driver getInst]
    if {[dict exists $new [$driver_inst getName]]} {
      set inst $driver_inst
      continue
    }
    return [list inst [$driver_inst getName]/[[$driver getMTerm] getName] $net]
  }
  fail "no root behind [$inst getName]"
}

set trees [dict create]
dict for {name inst} $new {
  lassign [root_of $inst] kind root net
  dict lappend trees $root $name
  set root_kind($root) $kind
  set root_net($root) $net
}

# The loads of a tree: old cells and ports reached through its new cells.
proc tree_loads {net} {
  global new
  set loads {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $new [$inst getName]]} {
        set out [output_iterm $inst]
        if {$out ne "NULL"} {
          lappend stack [$out getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

proc location {object} {
  if {[catch {$object getInst} inst] == 0} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set rows {}
dict for {root names} $trees {
  set net $root_net($root)
  set kind $root_kind($root)
  set loads [expr {$net eq "NULL" ? {} : [tree_loads $net]}]
  set fanout [llength $loads]
  set xs {}
  set ys {}
  if {$kind eq "inst"} {
    set driver_name [file dirname $root]
    set driver [$block findInst $driver_name]
    lassign [location $driver] x y
    lappend xs $x
    lappend ys $y
    set master_after [[$driver getMaster] getName]
    set master_before [expr {[dict exists $before $driver_name] ? [dict get $before $driver_name] : "new"}]
    set driver_kind [expr {[is_endpoint_master $master_after] ? "register" : "logic"}]
    if {[regexp {^fakeram} $master_after]} {
      set driver_kind sram
    } elseif {[regexp {^npa_slice} $master_after]} {
      set driver_kind slice
    } elseif {[regexp {^(BUF|HB)} $master_after]} {
      set driver_kind buffer
    }
    set source_units [unit_of_name $driver_name]
    if {$source_units eq ""} {
      set source_units [nearest_units $driver in]
    }
  } else {
    set master_after port
    set master_before port
    set driver_kind port
    set source_units port:[regsub {\[\d+\]$} $root {}]
  }
  set sink_units {}
  set control ""
  set se 0
  set resets 0
  foreach load $loads {
    lassign [location $load] x y
    lappend xs $x
    lappend ys $y
    if {[catch {$load getInst} inst] == 0} {
      set pin [[$load getMTerm] getName]
      if {$pin eq "SE"} {
        incr se
      } elseif {[regexp {^(RESETN|SETN|RN|SN)$} $pin]} {
        incr resets
      }
      set unit [unit_of_name [$inst getName]]
      if {$unit eq ""} {
        set master_name [[$inst getMaster] getName]
        if {[is_endpoint_master $master_name]} {
          set unit register
        } else {
          set unit [nearest_units $inst out]
        }
      }
      lappend sink_units {*}$unit
    } else {
      lappend sink_units port:[regsub {\[\d+\]$} [$load getName] {}]
    }
  }
  if {$fanout > 0 && $se * 2 > $fanout} {
    set control scan_enable
  } elseif {$fanout > 0 && $resets * 2 > $fanout} {
    set control reset
  }
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  }
  set inverters 0
  foreach name $names {
    if {[regexp {^(INV|CKINV)} [[[dict get $new $name] getMaster] getName]]} {
      incr inverters
    }
  }
  lappend rows [dict create root $root kind $driver_kind before $master_before after $master_after \
    drive_before [drive_of $master_before] drive_after [drive_of $master_after] cells [llength $names] \
    inverters $inverters fanout $fanout hpwl $hpwl source [unit_label [lsort -unique $source_units]] \
    sink [unit_label [lsort -unique $sink_units]] control $control cause_synth - cause_placed - \
    slew_synth - slew_placed - slack_placed - net [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
puts [format "ok    trees    %d new cells in %d trees" [dict size $new] [llength $rows]]

# LIMITS WITHOUT THE NEW CELLS
# The new buffers are removed, and each root net is judged at the step's
# placement, first with its driver as the step left it, then as synthesis
# made it. Trees with inverters keep them, and their nets are judged as they
# stand after removal of their buffers.
proc violators {kind} {
  set file [file join [file dirname $::env(CAUSE_OUT)] violators_$kind.txt]
  report_check_types -$kind -violators -digits 3 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      dict set pins $pin $slack
    }
  }
  return $pins
}

proc judge {rows_name column slew_column slack_column} {
  global block slew_limit
  upvar $rows_name rows
  estimate_parasitics -placement
  set caps [violators max_capacitance]
  set index 0
  foreach row $rows {
    set netname [dict get $row net]
    set net [expr {$netname eq "" ? "NULL" : [$block findNet $netname]}]
    if {$net eq "NULL" || [dict get $row kind] eq "port"} {
      # A port's net is judged through the port's buffer's pin.
      if {$net eq "NULL"} {
        dict set row $column unjudged
        lset rows $index $row
        incr index
        continue
      }
    }
    set worst 0.0
    set cap_broken 0
    set driver_slack ""
    foreach iterm [$net getITerms] {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
      if {[$iterm isOutputSignal]} {
        if {[dict exists $caps $pin_name]} {
          set cap_broken 1
        }
        set driver_slack [get_property $pin slack_max]
      }
    }
    set causes {}
    if {$worst > $slew_limit} {
      lappend causes slew
    }
    if {$cap_broken} {
      lappend causes capacitance
    }
    if {[llength $causes] == 0} {
      if {$driver_slack ne "" && $driver_slack < 0} {
        lappend causes timing
      } else {
        lappend causes none
      }
    }
    dict set row $column [join $causes +]
    dict set row $slew_column [format %.1f $worst]
    if {$slack_column ne ""} {
      dict set row $slack_column [expr {$driver_slack eq "" ? "-" : [format %.1f $driver_slack]}]
    }
    lset rows $index $row
    incr index
  }
}

if {$evaluate} {
  set removable {}
  dict for {name inst} $new {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend removable $inst
    }
  }
  # remove_buffers with no instance strips every buffer, so an empty list
  # stops here.
  if {[llength $removable] == 0} {
    fail "no new buffer to remove"
  }
  set removable_names [lmap inst $removable {$inst getName}]
  remove_buffers $removable
  set left 0
  foreach name $removable_names {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  puts [format "ok    removed  %d of %d new buffers (%d kept by the remover)" \
    [expr {[llength $removable] - $left}] [llength $removable] $left]
  # The removal may rename the root nets: each row takes the net on its driver.
  set index 0
  foreach row $rows {
    set root [dict get $row root]
    if {[dict get $row kind] ne "port"} {
      set driver [$block findInst [file dirname $root]]
      set iterm [$driver findITerm [file tail $root]]
      set net [$iterm getNet]
      dict set row net [expr {$net eq "NULL" ? "" : [$net getName]}]
    } else {
      set bterm [$block findBTerm $root]
      set net [$bterm getNet]
      # The port's own buffer drives the net that the tree hung on.
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set out [output_iterm $inst]
        if {$out ne "NULL" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set net [$out getNet]
          break
        }
      }
      dict set row net [$net getName]
    }
    lset rows $index $row
    incr index
  }
  judge rows cause_placed slew_placed slack_placed
  set swapped 0
  foreach row $rows {
    if {[dict get $row kind] ne "port" && [dict get $row before] ne "new" && [dict get $row before] ne [dict get $row after]} {
      set driver [$block findInst [file dirname [dict get $row root]]]
      set master [$db findMaster [dict get $row before]]
      if {$master ne "NULL" && [$driver swapMaster $master]} {
        incr swapped
      }
    }
  }
  puts [format "ok    drivers  %d drivers given back their synthesized master" $swapped]
  judge rows cause_synth slew_synth ""
}

# TABLE
set columns {root kind before after drive_before drive_after cells inverters fanout hpwl source sink control
  cause_placed slew_placed slack_placed cause_synth slew_synth}
set out [open $::env(CAUSE_OUT) w]
puts $out [join $columns \t]
foreach row $rows {
  set cells {}
  foreach column $columns {
    set value [dict get $row $column]
    if {$column eq "hpwl"} {
      set value [format %.1f $value]
    }
    lappend cells [expr {$value eq "" ? "-" : $value}]
  }
  puts $out [join $cells \t]
}
close $out
puts "ok    table    [llength $rows] trees in $::env(CAUSE_OUT)"
