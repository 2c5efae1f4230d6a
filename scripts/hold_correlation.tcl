set mode $::env(CHECK_MODE)
set out_file $::env(CHECK_OUT)

# READ
# The session reads the routed layout as the ECO after routing reads it:
# each corner in a mode of its own, the wires extracted by the ECO's own
# procedure, then the mode's constraints with the tree built.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CHECK_DB)
source $::env(FLOW_SCRIPTS)/eco_extract.tcl
file mkdir $::env(CHECK_WORK)
set ::env(RESULTS_DIR) $::env(CHECK_WORK)
define_process_corner -ext_model_index 0 X
eco_corner_modes
eco_extract hold_correlation_$mode
set ::clock_tree_built 1
eco_read_sdc [list $::env(CHECK_SDC)]
eco_read_spef hold_correlation_$mode

# HOLD ENDS
# Every end under 30 ps of hold slack at each corner, in ps.
set out [open $out_file.new w]
foreach corner $::env(CORNERS) {
  set count 0
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 30] {
    puts $out [join [list $mode $corner [get_full_name [get_property $path endpoint]] \
      [format %.3f [get_property $path slack]]] \t]
    incr count
  }
  puts $out [join [list $mode $corner ends $count] \t]
  puts "hold correlation: $mode, $corner corner, $count ends under 30 ps"
}
close $out
file rename -force $out_file.new $out_file

# SETUP ENDS
# Every end under 30 ps of setup slack at each corner, in ps, in a file of
# its own.
set out_file $::env(CHECK_OUT_SETUP)
set out [open $out_file.new w]
foreach corner $::env(CORNERS) {
  set count 0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 30] {
    puts $out [join [list $mode $corner [get_full_name [get_property $path endpoint]] \
      [format %.3f [get_property $path slack]]] \t]
    incr count
  }
  puts $out [join [list $mode $corner ends $count] \t]
  puts "setup correlation: $mode, $corner corner, $count ends under 30 ps"
}
close $out
file rename -force $out_file.new $out_file
