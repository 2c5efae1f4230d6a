lassign $argv level grade_dir job_file threads wall_s
if {$level ni {npa_slice npa_top} || $job_file eq "" || ![string is integer -strict $wall_s]} {
    puts stderr "usage: tclsh tools/equiv/job.tcl npa_slice|npa_top GRADE_DIR JOB_FILE THREADS WALL_SECONDS"
    exit 2
}
source [file join $grade_dir grade.tcl]

# LEVEL SETTINGS
# The slice's reset is synchronous and reaches the gated registers through rst_n one cycle
# later, so four cycles of reset are held before the comparison starts.
set clocks(npa_slice) {core_clk}
set resets(npa_slice) {core_rst_n: 0}
set clocks(npa_top) {core_clk reg_clk}
set resets(npa_top) {core_rst_n: 0, reg_rst_n: 0}

# LIBRARIES
set libs [exec tclsh [file join [file dirname [info script]] libs.tcl] $grade_dir $level]

proc quoted {items} {
    set words {}
    foreach item $items { lappend words '$item' }
    return "\[[join $words {, }]\]"
}

# JOB
set job [open $job_file w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks($level)]"
puts $job "reset: {$resets($level)}"
puts $job "reset_cycles: 4"
# Shift is out of scope here. The scan check covers the chains.
puts $job "constants: {scan_en: 0}"
if {[llength $clocks($level)] > 1} {
    # Glitches and clock crossings go unchecked under several clocks. The synchronizers are checked by sign-off.
    puts $job "control_rule: off"
}
puts $job {hints: ['in/stages']}
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_s"
puts $job {report_json: 'report.json'}
puts $job {log_file: 'eqcheck.log'}
close $job
