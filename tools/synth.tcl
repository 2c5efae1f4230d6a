lassign $argv level out_dir threads grade_dir
if {$level ni {npa_slice npa_top} || $out_dir eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl npa_slice|npa_top OUTPUT_DIR ?THREADS? ?GRADE_DIR?"
    exit 2
}
if {$threads eq ""} { set threads 4 }
if {$grade_dir eq ""} { set grade_dir build/grade }
source [file join $grade_dir grade.tcl]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner only. The first file sets the units, so the cells come first and the macros last.
set cell_libs {}
foreach vt $::grade(vt) {
    lappend cell_libs {*}$::grade(libs,slow,$vt)
}
read_liberty -dont_use $::grade(dont_use) {*}$cell_libs
read_liberty {*}$::grade(macro_libs,$level)

# LAYOUT ESTIMATE
read_lef -tech $::grade(tech_lef)
read_lef -library {*}$::grade(cell_lefs) {*}$::grade(macro_lefs,$level)
flow_source [file join $::grade(platform) setRC.tcl]

# DESIGN
# Registers keep their RTL names and none is joined or dropped, so that sign-off can match them to the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set sources [list rtl/npa_pkg.sv]
foreach path [lsort [glob rtl/*.sv]] {
    if {$path ni $sources} { lappend sources $path }
}
read_rtl -top $level {*}$sources
if {$level eq "npa_top"} {
    # The slices are hardened apart, so the top sees only their ports.
    read_rtl -blackbox npa_slice
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
# Port delays count from the mean arrival of the built tree, so the tree's depth must not be charged
# to port paths. A given latency leaves only the extra depth behind clock gates in the estimate.
set_clock_latency 1 [all_clocks]

# SYNTHESIS
set start [clock milliseconds]
# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -stages [file join $out_dir stages]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# NETLIST AND REPORTS
write_netlist [file join $out_dir netlist.v]
report_results > [file join $out_dir results.txt]
report_estimate > [file join $out_dir estimate.txt]
report_checks -path_count 20 -digits 1 > [file join $out_dir timing.txt]
report_wns -digits 1 > [file join $out_dir wns.txt]
report_tns -digits 1 > [file join $out_dir tns.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]

# CELL COUNTS
# Vt comes from the cell name's suffix, and macros and black boxes are counted apart.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set counts [dict create total 0 sequential 0 LVT 0 RVT 0 SLVT 0 macro 0 block 0 area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        dict incr counts [dict get {SL SLVT L LVT R RVT} $tag]
        dict incr counts total
        if {[dict exists $registers [get_full_name $cell]]} { dict incr counts sequential }
    } elseif {[string match fakeram* $master]} {
        dict incr counts macro
    } else {
        dict incr counts block
    }
    set area [get_property $cell area]
    if {[string is double -strict $area]} {
        dict set counts area [expr {[dict get $counts area] + $area}]
    }
}
set report [open [file join $out_dir cells.txt] w]
foreach key {total sequential LVT RVT SLVT macro block} {
    puts $report [format "%-12s %8d" $key [dict get $counts $key]]
}
puts $report [format "%-12s %8.1f" slvt_pct [expr {[dict get $counts total] ? 100.0 * [dict get $counts SLVT] / [dict get $counts total] : 0}]]
puts $report [format "%-12s %8.1f" area_um2 [dict get $counts area]]
puts $report [format "%-12s %8.1f" wns_ps [worst_slack -max]]
puts $report [format "%-12s %8.1f" tns_ps [total_negative_slack -max]]
puts $report [format "%-12s %8.1f" runtime_s $seconds]
close $report
