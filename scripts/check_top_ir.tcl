set supply_voltage 0.7
set top_limit_pct 1.5
set piece_length 5.4 ;# um, the slice's own strap pitch
set spread_limit 4.0 ;# largest V6 cut current over a pin piece's share
set listed_limit 95.0 ;# % of the top's non-filler standard cells
set bump_pitch $::env(CHECK_BUMP_PITCH) ;# um, VDD and VSS alternating, or straps
set bump_size $::env(CHECK_BUMP_SIZE) ;# um
set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "ok    %-16s %s" $name $detail]
  } else {
    puts [format "FAIL  %-16s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc read_csv {path} {
  set channel [open $path]
  gets $channel
  set rows {}
  while {[gets $channel line] >= 0} {
    lappend rows [split $line ,]
  }
  close $channel
  return $rows
}

proc run_checks {} {
  global supply_voltage top_limit_pct piece_length spread_limit listed_limit slice_power_mw top_power_tsv
  global bump_pitch bump_size
  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set work $::env(CHECK_WORK)
  file mkdir $work

  # LAYER RESISTANCE
  # The platform's RC script gives kohm per um of a wire at the layer's minimum
  # width, and kohm per cut. Per square that is R x 1000 x width, such as
  # 0.0704175 x 1000 x 0.018 = 1.268 ohm on M1 and 0.0125311 x 1000 x 0.032
  # = 0.401 ohm on M7.
  set channel [open $::env(SET_RC_TCL)]
  set rc_text [read $channel]
  close $channel
  set platform {}
  foreach {line kind name value} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    dict set platform $name $value
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    if {![dict exists $platform $name]} {
      error "no resistance for $name in $::env(SET_RC_TCL)"
    }
    set layer [$tech findLayer $name]
    if {[string match M* $name]} {
      set width [expr {[$layer getWidth] / $units}]
      $layer setResistance [expr {[dict get $platform $name] * 1000.0 * $width}]
    } else {
      $layer setResistance [expr {[dict get $platform $name] * 1000.0}]
    }
  }

  # The platform stops at M7 for wires. M8, M9 and their vias take the values
  # that the sign-off IR step applies.
  foreach {name value} {M8 0.401 M9 0.401 V8 6.3 V9 6.3} {
    [$tech findLayer $name] setResistance $value
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend resistances [format "%s %.4g" $name [[$tech findLayer $name] getResistance]]
  }
  puts "top_ir: ohm per square or cut: [join $resistances {, }]"

  # TOP CELLS' POWER
  # The sign-off power file writes names without escapes, such as
  # stages[0]$_DFF_PN0_ for the database's stages\[0\]$_DFF_PN0_. findInst
  # takes both forms as one name, so the file's names are looked up there and
  # never compared as strings.
  if {![file readable $top_power_tsv]} {
    report "top power" 0 "no file $top_power_tsv"
    return
  }
  set channel [open $top_power_tsv]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header [join {instance cell internal_w switching_w leakage_w total_w} \t]
  if {[lindex $lines 0] ne $header} {
    report "top power" 0 "$top_power_tsv: first line is not the header \"$header\""
    return
  }
  set entries {}
  set line_number 1
  foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    lassign $fields name cell internal switching leakage total
    set parsed [expr {[llength $fields] == 6}]
    foreach number [lrange $fields 2 end] {
      set parsed [expr {$parsed && [string is double -strict $number]}]
    }
    if {!$parsed || $total < 0.0} {
      report "top power" 0 "$top_power_tsv line $line_number does not parse: \"$line\""
      return
    }
    lappend entries $line_number $name $cell $total
  }
  set top_power {}
  set other_cell 0
  foreach {line_number name cell total} $entries {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report "top power" 0 "$top_power_tsv line $line_number: no instance $name in the database"
      return
    }
    if {[dict exists $top_power $inst]} {
      report "top power" 0 "$top_power_tsv line $line_number: $name is listed twice"
      return
    }
    dict set top_power $inst $total
    if {[[$inst getMaster] getName] ne $cell} {
      incr other_cell
    }
  }
  set cells 0
  set listed 0
  set unlisted 0
  set top_cells_w 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set power 0.0
    if {[dict exists $top_power $inst]} {
      set power [dict get $top_power $inst]
    } else {
      incr unlisted
    }
    if {[string match CORE* [$master getType]] && ![$master isFiller]} {
      incr cells
      incr listed [dict exists $top_power $inst]
    }
    set top_cells_w [expr {$top_cells_w + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  set listed_pct [expr {$cells == 0 ? 0.0 : 100.0 * $listed / $cells}]
  report "top power" [expr {$listed_pct >= $listed_limit}] \
    [format "%d of %d non-filler standard cells listed (%.1f%%, at least %.0f%%), %d instances unlisted at zero, %d of another cell than in the database, %.2f mW" \
       $listed $cells $listed_pct $listed_limit $unlisted $other_cell [expr {1000.0 * $top_cells_w}]]
  if {$listed_pct < $listed_limit} {
    return
  }

  # SPLIT SLICE SUPPLY PINS
  # Some solvers join a block's supply terminal to each pin shape at its
  # centre, which draws a whole slice's current along its M6 pins to one
  # column. The pins are cut into pieces in a copy of the slice's abstract,
  # which is read back and swapped in, so that the current enters at every V6
  # cut as in the real part. A master's boxes cannot be edited in place here.
  set master [$db findMaster npa_slice]
  set slices {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 4} {
    error "[llength $slices] instances of npa_slice, expected 4"
  }
  set piece [expr {round($piece_length * $units)}]
  set lef_path [file join $work npa_slice_ir.lef]
  set lef [open $lef_path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO npa_slice_ir\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $lef "  SIZE [microns [$master getWidth]] BY [microns [$master getHeight]] ;"
  set pieces {VDD 0 VSS 0}
  set whole {VDD 0 VSS 0}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND CLOCK ANALOG}} {
      set use SIGNAL
    }
    puts $lef "  PIN $name\n    DIRECTION [$mterm getIoType] ;\n    USE $use ;"
    foreach mpin [$mterm getMPins] {
      puts $lef "    PORT"
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || $layer eq ""} {
          continue
        }
        puts $lef "      LAYER [$layer getName] ;"
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$name ni {VDD VSS}} {
          puts $lef "        RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
          continue
        }
        dict incr whole $name
        if {$x2 - $x1 >= $y2 - $y1} {
          for {set x $x1} {$x < $x2} {incr x $piece} {
            puts $lef "        RECT [microns $x] [microns $y1] [microns [expr {min($x + $piece, $x2)}]] [microns $y2] ;"
            dict incr pieces $name
          }
        } else {
          for {set y $y1} {$y < $y2} {incr y $piece} {
            puts $lef "        RECT [microns $x1] [microns $y] [microns $x2] [microns [expr {min($y + $piece, $y2)}]] ;"
            dict incr pieces $name
          }
        }
      }
      puts $lef "    END"
    }
    puts $lef "  END $name"
  }
  puts $lef "END npa_slice_ir\n\nEND LIBRARY"
  close $lef
  read_lef $lef_path
  set split_master [$db findMaster npa_slice_ir]
  foreach inst $slices {
    $inst swapMaster $split_master
  }
  foreach name {VDD VSS} {
    puts "top_ir: $name pins of npa_slice: [dict get $whole $name] shapes cut into [dict get $pieces $name] pieces of $piece_length um"
    if {[dict get $pieces $name] < 10 * [dict get $whole $name]} {
      error "$name pins of npa_slice were not cut, [dict get $pieces $name] pieces"
    }
  }

  # SLICE POWER
  # Each slice draws the power of its own sign-off report, in place of the 0.0
  # that the top's power file gives it.
  foreach inst $slices {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power_mw / 1000.0}]
  }
  puts [format "top_ir: %d slices at %.2f mW and the top's own instances at %.2f mW" \
    [llength $slices] $slice_power_mw [expr {1000.0 * $top_cells_w}]]
  set slice_current [expr {$slice_power_mw / 1000.0 / $supply_voltage}]

  # BUMPS
  # The chip feeds the block from bumps on a square grid centred on the
  # bounding box, VDD and VSS alternating like a checkerboard. Sites in the
  # notch are left out.
  set die [$block getDieArea]
  set width [expr {[$die dx] / $units}]
  set height [expr {[$die dy] / $units}]
  set columns 0
  if {$bump_pitch ne "straps"} {
    set columns [expr {int(floor($width / $bump_pitch))}]
    set rows [expr {int(floor($height / $bump_pitch))}]
    set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2.0}]
    set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]
  }
  set notch_x $width
  set notch_y $height
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch_x [expr {$x / $units}]
      set notch_y [expr {$y / $units}]
    }
  }
  set half [expr {$bump_size / 2.0}]
  set sites {VDD {} VSS {}}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + $column * $bump_pitch}]
      set y [expr {$y0 + $row * $bump_pitch}]
      if {$x + $half > $notch_x && $y + $half > $notch_y} {
        continue
      }
      dict lappend sites [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}] [list $x $y]
    }
  }

  # SOLVE
  set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    set net_voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    # With straps in place of a pitch, every M9 strap is a source along its
    # length, as the sign-off IR step feeds the top.
    if {$bump_pitch eq "straps"} {
      set feed [list -source_type STRAPS]
      puts "top_ir: $net fed along every strap of the top layer"
    } else {
      set source_file [file join $work $net.vsrc]
      set channel [open $source_file w]
      foreach site [dict get $sites $net] {
        puts $channel [format "%.3f,%.3f,%g,%g" {*}$site $bump_size $net_voltage]
      }
      close $channel
      puts "top_ir: $net fed from [llength [dict get $sites $net]] bumps of $bump_size um on a $bump_pitch um grid"
      if {[llength [dict get $sites $net]] == 0} {
        error "no bump site for $net"
      }
      set feed [list -vsrc $source_file]
    }
    set voltage_file [file join $work $net.voltage.csv]
    set current_file [file join $work $net.current.csv]
    file delete $voltage_file $current_file
    analyze_power_grid -net $net {*}$feed -voltage_file $voltage_file \
      -enable_em -em_outfile $current_file

    # Worst drop over every pin on the net, the slices' terminals included.
    set worst 0.0
    set worst_at none
    set slice_drops {}
    foreach row [read_csv $voltage_file] {
      lassign $row inst_name term layer x y voltage
      set drop [expr {abs($voltage - $net_voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_at "$inst_name ($x, $y)"
      }
      if {[regexp {^u_slice[0-9]+$} $inst_name]} {
        lappend slice_drops [format "%s %.2f mV" $inst_name [expr {1000.0 * $drop}]]
      }
    }
    if {[llength $slice_drops] != [llength $slices]} {
      error "$voltage_file holds [llength $slice_drops] slice terminals, expected [llength $slices]"
    }
    puts "top_ir: $net at the slice terminals: [join $slice_drops {, }]"

    # SPREAD
    # The current of a slice must enter over its V6 cuts evenly, about one
    # piece's share a cut. When it is drawn at the pin centres instead, the
    # cuts by the centre column carry ten times that and more.
    set cuts {}
    foreach inst $slices {
      dict set cuts [$inst getName] {0 0.0 0.0}
    }
    foreach row [read_csv $current_file] {
      lassign $row layer0 x0 y0 layer1 x1 y1 current
      if {[lsort [list $layer0 $layer1]] ne {M6 M7}} {
        continue
      }
      set x [expr {round($x0 * $units)}]
      set y [expr {round($y0 * $units)}]
      foreach inst $slices {
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lassign [dict get $cuts [$inst getName]] count total largest
          set current [expr {abs($current)}]
          dict set cuts [$inst getName] [list [incr count] [expr {$total + $current}] [expr {max($largest, $current)}]]
          break
        }
      }
    }
    dict for {inst_name figures} $cuts {
      lassign $figures count total largest
      if {$count == 0} {
        report "$net spread" 0 "$inst_name: no V6 cut carries current"
        continue
      }
      set share [expr {$slice_current / [dict get $pieces $net]}]
      set ratio [expr {$largest / $share}]
      report "$net spread" [expr {$ratio <= $spread_limit && abs($total - $slice_current) < 0.05 * $slice_current}] \
        [format "%s: %d V6 cuts carry %.1f mA (slice draws %.1f mA), largest %.3f mA, %.1f times a piece's share (at most %.1f)" \
           $inst_name $count [expr {1000.0 * $total}] [expr {1000.0 * $slice_current}] [expr {1000.0 * $largest}] $ratio $spread_limit]
    }

    # WORST DROP
    set worst_pct [expr {100.0 * $worst / $supply_voltage}]
    report $net [expr {$worst_pct <= $top_limit_pct}] \
      [format "worst drop %.2f mV, %.3f%% of %.1f V (at most %.1f%%), at %s" \
         [expr {1000.0 * $worst}] $worst_pct $supply_voltage $top_limit_pct $worst_at]
  }
}

# ARGUMENTS
if {![info exists ::env(CHECK_SLICE_POWER_MW)] || ![string is double -strict $::env(CHECK_SLICE_POWER_MW)]} {
  puts "FAIL  check stopped: CHECK_SLICE_POWER_MW is not a number"
  exit 1
}
foreach name {CHECK_DB CHECK_WORK CHECK_EDIT CHECK_TOP_POWER_TSV SET_RC_TCL} {
  if {![info exists ::env($name)]} {
    puts "FAIL  check stopped: $name is not set"
    exit 1
  }
}
set slice_power_mw $::env(CHECK_SLICE_POWER_MW)
set top_power_tsv $::env(CHECK_TOP_POWER_TSV)

read_db $::env(CHECK_DB)
if {$::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

if {[catch {run_checks} message]} {
  puts "FAIL  check stopped: $message"
  exit 1
}
puts "check_top_ir: $failures failed"
exit [expr {$failures > 0}]
