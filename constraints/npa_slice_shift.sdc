# CORE CLOCK
set core_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_max_transition -clock_path 40 [get_clocks core_clk]

# DERATES
# Late cell delays carry 5% OCV times 4% aging (1.05 x 1.04). The late values also time the capture clock of hold checks.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.092
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The buffer macros have a typical view only, so they take 10% in place of 5%, with aging on top (1.10 x 1.04).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.144 [get_lib_cells */fakeram7_256x32]

# MODE
# Scan shift: every scan flop takes its scan input and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 60 [current_design]

# SLICE BOUNDARY
# In shift every port takes half the period outside, as at the top.
source /opt/signoff/sdc.tcl
# Each budget counts from the register that port_reference.tcl, beside this file, names at the
# corner: setup from the slowest corner timed, hold from the fastest.
source [file join [file dirname [info script]] port_reference.tcl]
set core_setup [port_reference core_clk max]
set core_hold [port_reference core_clk min]
set boundary_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_setup -max [expr {0.50 * $core_period}] $boundary_inputs
set_input_delay {*}$core_hold -min 0 $boundary_inputs
set_output_delay {*}$core_setup -max [expr {0.50 * $core_period}] [all_outputs]
set_output_delay {*}$core_hold -min 0 [all_outputs]
