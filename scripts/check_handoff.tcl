proc pass {item text} {
  puts "CHECK ok $item: $text"
}

proc fail {item text} {
  puts "CHECK FAIL $item: $text"
  exit 1
}

proc signal_pins {names directions} {
  set pins {}
  foreach name $names direction $directions {
    lappend pins "$name $direction"
  }
  lsort $pins
}

set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_LEVEL_DIR)
suppress_message STA 1212

# ROUTED DEF
# Read in a session of its own, since the netlist session builds its block
# from the Verilog.
if {$::env(HANDOFF_MODE) eq "def"} {
  if {[catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $folder/$design.def
  } message]} {
    fail def $message
  }
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    fail def "no routed net"
  }
  pass def "[llength [$block getInsts]] components, [llength [$block getNets]] nets of which $routed routed, [llength [$block getBTerms]] pins, die [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]] um"
  exit 0
}

# ABSTRACTS AND NETLIST
# The level above reads the slice from the hand-off folder, through the
# layout settings' SLICE_VIEWS.
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $folder/$design.v
  link_design $design
} message]} {
  fail netlist $message
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set unmapped {}
foreach name [dict keys $masters] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0 && [llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unmapped $name
  }
}
if {[llength $unmapped] > 0} {
  fail netlist "masters with no Liberty cell: [lsort $unmapped]"
}
pass netlist "[llength [$block getInsts]] instances of [dict size $masters] masters, each with a LEF view and, where it has signal pins, a Liberty cell"

# The second mode's session reads only the netlist and the constraints.
if {$::env(HANDOFF_MODE) eq "func"} {

# PARASITICS
# A SPEF that ends early can still parse, so every driver must be annotated.
# Drivers of nets with no load (the carry outputs of unused adder halves)
# carry no wire and are left out of the extraction.
if {[catch {read_spef $folder/$design.spef} message]} {
  fail spef $message
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail spef "no annotation summary in: $text"
}
set loaded {}
set unloaded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail spef "unparsed line of the annotation report: $line"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
if {[llength $loaded] + $unloaded != $unannotated} {
  fail spef "the annotation report lists [expr {[llength $loaded] + $unloaded}] drivers, not $unannotated"
}
if {[llength $loaded] > 0 || $partial != 0} {
  fail spef "[llength $loaded] drivers of loaded nets unannotated (first [lrange $loaded 0 4]) and $partial partially annotated"
}
pass spef "every driver of a loaded net annotated ($unloaded drivers of nets without load have no wire)"

# PORTS OF THE NETLIST AND THE ABSTRACT
set names {}
set directions {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend names [$term getName]
  lappend directions [string tolower [$term getIoType]]
}
set ports [signal_pins $names $directions]

if {[catch {read_lef $folder/$design.lef} message]} {
  fail lef $message
}
set abstract [[ord::get_db] findMaster $design]
if {$abstract eq "NULL"} {
  fail lef "no macro $design in $design.lef"
}
set names {}
set directions {}
foreach term [$abstract getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend names [$term getName]
  lappend directions [string tolower [$term getIoType]]
}
if {[signal_pins $names $directions] ne $ports} {
  fail lef "the macro's signal pins differ from the netlist's ports"
}
pass lef "macro $design with the netlist's [llength $ports] signal ports"

# TIMING VIEWS
foreach corner {slow typical fast} {
  set file $folder/${design}_$corner.lib
  if {[catch {read_liberty $file} message]} {
    fail liberty/$corner $message
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] != 1} {
    fail liberty/$corner "no cell $design in library ${design}_$corner"
  }
  # A bus is listed beside its bits, and only the bits are compared.
  set found {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    dict set found [get_property $pin name] [get_property $pin direction]
  }
  set names {}
  set directions {}
  dict for {name direction} $found {
    if {[llength [dict filter $found key "$name\\\[*"]] > 0} continue
    lappend names $name
    lappend directions $direction
  }
  if {[signal_pins $names $directions] ne $ports} {
    fail liberty/$corner "the cell's pins differ from the netlist's ports"
  }
  pass liberty/$corner "cell $design with the netlist's [llength $ports] signal ports"
}
}

# CONSTRAINTS
# One mode a session, since the timer can't replace a port delay that has a
# reference pin.
set mode $::env(HANDOFF_MODE)
if {[catch {read_sdc $folder/${design}_$mode.sdc} message]} {
  fail sdc/$mode $message
}
set_propagated_clock [all_clocks]
set worst [sta::worst_slack_cmd max]
pass sdc/$mode "read with the netlist, worst setup slack [format %.2f [sta::time_sta_ui $worst]] at the slow corner"
