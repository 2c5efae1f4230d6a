set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set macro [dict get {slice fakeram7_256x32 top fakeram_256x64} $level]

# DESIGN
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set spef [file rootname $::env(CHECK_DB)].spef
if {![file exists $spef]} {
  puts "FAIL  sram paths: no parasitics, $spef does not exist"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
puts "sram paths: $level [file tail $::env(CHECK_DB)], $corner corner, [file tail $::env(CHECK_SDC)], SPEF [file tail $spef]"

# MACRO PINS
set instances [get_cells -hierarchical -filter "ref_name == $macro"]
if {[llength $instances] == 0} {
  puts "FAIL  sram paths: no $macro in the design"
  exit 1
}
set outputs [get_pins -of_objects $instances -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $instances -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    lappend inputs $pin
  }
}

# WORST PATHS
# A read path starts at the macro's data output. Its access is the arrival
# there less the clock's arrival at the macro, with the constraints' derates
# on the typical-only view.
set failures 0
set read_path [lindex [find_timing_paths -path_delay max -through $outputs -sort_by_slack] 0]
set write_path [lindex [find_timing_paths -path_delay max -to $inputs -sort_by_slack] 0]
foreach {name path} [list read $read_path write $write_path] {
  if {$path eq ""} {
    puts "FAIL  $name: no timed path"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set line [format "%-6s %8.2f ps  %s to %s" $name $slack $start $end]
  if {$name eq "read"} {
    set first [lindex [get_property $path points] 0]
    foreach pin [get_pins -of_objects [get_property [get_property $path startpoint] instance]] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
      }
    }
    set access [expr {[get_property $first arrival] - [get_property $clock_pin arrival_max_rise]}]
    append line [format ", access %.2f ps" $access]
  }
  puts "ok    $line"
}
puts "sram paths $level $corner: [llength $instances] macros, $failures failed"
exit [expr {$failures > 0}]
