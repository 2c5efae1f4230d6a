# LIBRARIES AND NETLIST
# One corner a session, as sign-off times it. The kit's Liberty files of
# different corners differ in their arcs, so they are not loaded together.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# With the tree built, the source constraints place each port delay at the
# register nearest the clock's mean arrival, so the written file names that
# register as its reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]

# WORST PATHS
set report [open $::env(HANDOFF_TIMING) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [join [list $corner $side [get_full_name [get_property $end endpoint]] \
      [format %.6f [get_property $end slack]]] \t]
  }
}
close $report

if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC_OUT)
}
