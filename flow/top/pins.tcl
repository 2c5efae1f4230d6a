# PORT GROUPS
# Run after macro placement, so that scan pins can follow the slices' own.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq ""} {
    error "no port matches $patterns"
  }
  return $names
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source [file join [file dirname [info script]] outline.tcl]
lassign [notch_corner $block] notch_x notch_y
set width [microns [[$block getDieArea] xMax]]
set height [microns [[$block getDieArea] yMax]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npa_slice"} {
    dict set slices [$inst getName] $inst
  }
}
set slice_box [[dict get $slices u_slice0] getBBox]
set a [microns [$slice_box dx]]
set b [microns [$slice_box dy]]
set s $::env(TOP_WEST_STRIP)
set g $::env(TOP_SOUTH_STRIP)
set c $::env(SLICE_CHANNEL)
set cb $::env(SLICE_BACKBONE)

# LEFT EDGE
# Samples enter at the backbone. The register port sits at the top corner,
# so that its wires take the top strip to the top region. Lower down they
# would take the backbone, which the broadcasts already fill.
set backbone_y [expr {$g + $b + $cb / 2}]
set_io_pin_constraint -pin_names [ports_matching $block {smp_* core_rst_n}] \
  -region left:[expr {$backbone_y - 50}]-[expr {$backbone_y + 50}]
set_io_pin_constraint -pin_names [ports_matching $block {reg_*}] \
  -region left:[expr {$height - 20}]-[expr {$height - 2}]

# BOTTOM EDGE
# Soft decisions enter at the mouth of the channel between slices 1 and 2,
# which leads straight up to the strip under the notch, the clock at the
# mouth of the channel between slices 0 and 1.
set_io_pin_constraint -pin_names [ports_matching $block {sd_*}] \
  -region bottom:[expr {$s + 2 * $a + $c}]-[expr {$s + 2 * $a + 2 * $c}]
set_io_pin_constraint -pin_names core_clk \
  -region bottom:[expr {$s + $a + 1}]-[expr {$s + $a + $c - 1}]

proc next_track {block layer_name along value} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {round($value * $dbu)}]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  foreach track $tracks {
    if {$track >= $target} {
      return [expr {$track / double($dbu)}]
    }
  }
  error "no $layer_name track beyond $value"
}

# SCAN
# Each slice's chains leave it on the edge of the die that its own scan pins
# face. The top's own chains, scan_en and scan_mode sit on the top edge over
# the top region.
set slice_scan {}
dict for {name inst} $slices {
  set ports {}
  set pin_xs {}
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] &&
        ![string match scan_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bterms [$net getBTerms]
    # A scan output reaches its port through its gate and buffer.
    foreach load [$net getITerms] {
      if {[string match scan_out_gate_* [[$load getInst] getName]]} {
        set index [string range [[$load getInst] getName] [string length scan_out_gate_] end]
        set bterms [[[[$block findInst scan_out_buffer_$index] findITerm Y] getNet] getBTerms]
      }
    }
    if {[llength $bterms] == 0} {
      continue
    }
    lappend ports [[lindex $bterms 0] getName]
    set box [$iterm getBBox]
    lappend pin_xs [microns [$box xMin]]
    lappend pin_ys [microns [$box yMin]]
  }
  if {$ports eq ""} {
    error "$name has no scan pins joined to ports"
  }
  set left [expr {[tcl::mathfunc::min {*}$pin_xs] - 2}]
  set right [expr {[tcl::mathfunc::max {*}$pin_xs] + 2}]
  if {[tcl::mathfunc::min {*}$pin_ys] < $height / 2} {
    set edge bottom
  } else {
    set edge top
  }
  set_io_pin_constraint -pin_names $ports -region $edge:$left-$right
  lappend slice_scan {*}$ports
}
set own_scan {}
foreach name [ports_matching $block {scan_*}] {
  if {$name ni $slice_scan} {
    lappend own_scan $name
  }
}

# A chain of the top's own flops ends where its strip of flops ends, which
# in the backbone, under the notch and in the channel between slices 1 and 2
# lies 170 um or more from the top edge over the top region. There, chain ends
# missed the functional scan budget by 23 to 35 ps (troute-19 to troute-21).
# Each own chain's pins therefore take the nearest of three edge stretches:
# the top edge over the top region, the notch's lower edge, or the west edge
# between the sample and register pins.
set top_x0 [expr {$s + $a + 2}]
set top_x1 [expr {$notch_x - 2}]
set notch_x0 [expr {$notch_x + 10}]
set notch_x1 [expr {$width - 2}]
set west_y0 [expr {$backbone_y + 55}]
set west_y1 [expr {$height - 25}]
set placed {}
set taken {}
foreach name $own_scan {
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  set flop ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match scan_in* $name]} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    continue
  }
  set box [$flop getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set to_top [expr {abs($x - min(max($x, $top_x0), $top_x1)) + $height - $y}]
  set notch_pin_x [expr {min(max($x, $notch_x0), $notch_x1)}]
  set to_notch [expr {$y > $notch_y ? 1e9 : abs($x - $notch_pin_x) + $notch_y - $y}]
  set west_pin_y [expr {min(max($y, $west_y0), $west_y1)}]
  set to_west [expr {$x + abs($y - $west_pin_y)}]
  if {$to_top <= min($to_notch, $to_west)} {
    continue
  }
  if {$to_notch <= $to_west} {
    set layer [lindex $::env(IO_PLACER_V) 0]
    set along [next_track $block $layer x $notch_pin_x]
    while {[llength [lmap other [dict get [dict merge {notch {}} $taken] notch] {expr {abs($other - $along) < 0.5 ? $other : [continue]}}]] > 0} {
      set along [next_track $block $layer x [expr {$along + 0.576}]]
    }
    dict lappend taken notch $along
    place_pin -pin_name $name -layer $layer -location [list $along [expr {$notch_y - 0.135}]] -pin_size {0.024 0.07}
  } else {
    set layer [lindex $::env(IO_PLACER_H) 0]
    set along [next_track $block $layer y $west_pin_y]
    while {[llength [lmap other [dict get [dict merge {west {}} $taken] west] {expr {abs($other - $along) < 0.5 ? $other : [continue]}}]] > 0} {
      set along [next_track $block $layer y [expr {$along + 0.576}]]
    }
    dict lappend taken west $along
    place_pin -pin_name $name -layer $layer -location [list 0.042 $along] -pin_size {0.084 0.024}
  }
  lappend placed $name
}
puts "own scan pins off the top edge: [llength $placed]"
set notch_pins $placed
set own_scan [lmap name $own_scan {expr {$name in $notch_pins ? [continue] : $name}}]
set_io_pin_constraint -pin_names $own_scan -region top:[expr {$s + $a + 2}]-[expr {$notch_x - 2}]

# TAP-SET READ PORT
# Pins go on the notch's two inner edges, outward from the inner corner. The
# read request and address, which reach the tap store's macros within the
# cycle, come first on the west-facing edge, next to the store, and the read
# data follow them. The other outputs take the lower edge, since the strip
# under the notch is full of the broadcasts and update buses.
#
# Each pin stands on a track of its layer, where the router can reach it. The
# router takes the notch for an obstruction and wants 0.1 um between it and
# a pin, so each pin is 0.07 um long and kept 0.1 um inside the edge.

set tap [lsort -dictionary [ports_matching $block {tap_*}]]
set west_facing [concat [lsearch -all -inline -regexp $tap {^tap_(rd|addr)(\[|$)}] \
  [lsearch -all -inline -regexp $tap {^tap_rdata}]]
set lower [lsearch -all -inline -not -regexp $tap {^tap_(rd|addr|rdata)(\[|$)}]
set layer [lindex $::env(IO_PLACER_V) 0]
set offset 2.0
foreach name $lower {
  set x [next_track $block $layer x [expr {$notch_x + $offset}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$notch_y - 0.135}]] -pin_size {0.024 0.07}
  set offset [expr {$x - $notch_x + 0.576}]
}
set layer [lindex $::env(IO_PLACER_H) 0]
set offset 2.0
foreach name $west_facing {
  set y [next_track $block $layer y [expr {$notch_y + $offset}]]
  place_pin -pin_name $name -layer $layer -location [list [expr {$notch_x - 0.135}] $y] -pin_size {0.07 0.024}
  set offset [expr {$y - $notch_y + 0.336}]
}
