# CORE CLOCK
set core_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER CLOCK
set reg_period 5000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

set_max_transition -clock_path 40 [get_clocks {core_clk reg_clk}]

# DERATES
# Late cell delays carry 5% OCV times 4% aging (1.05 x 1.04). The late values also time the capture clock of hold checks.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.092
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The tap-store macros have a typical view only, so they take 10% in place of 5%, with aging on top (1.10 x 1.04).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.144 [get_lib_cells */fakeram_256x64]

# MODE
# Scan shift: every scan flop takes its scan input and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so both reset pins reach the flops as data.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 60 [current_design]

# PORTS
# In shift every port takes half the period outside. Register-port pins, the register reset and
# the reg_clk chain's pins belong to reg_clk, all others to core_clk.
source /opt/signoff/sdc.tcl
# Each budget counts from the register that port_reference.tcl, beside this file, names at the
# corner: setup from the slowest corner timed, hold from the fastest.
source [file join [file dirname [info script]] port_reference.tcl]
set core_setup [port_reference core_clk max]
set core_hold [port_reference core_clk min]
set reg_setup [port_reference reg_clk max]
set reg_hold [port_reference reg_clk min]
set budget [expr {0.50 * $core_period}]

# The top's scan chain on reg_clk, which scan_ports in scan_clock.tcl, beside this file, finds once
# the layout has stitched it, belongs to reg_clk, every other chain to core_clk.
source [file join [file dirname [info script]] scan_clock.tcl]
lassign [scan_ports reg_clk] reg_scan_in reg_scan_out
set reg_inputs [concat [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}] $reg_scan_in]
set reg_outputs [concat [get_ports {reg_ack reg_rdata[*]}] $reg_scan_out]
set core_inputs [concat [get_ports {core_rst_n smp_valid smp_data[*] sd_valid sd_data[*] sd_index[*] tap_rd tap_addr[*] scan_en scan_mode}] \
  [ports_except {scan_in[*]} $reg_scan_in]]
set core_outputs [concat [get_ports {smp_ready sd_ready tap_ready tap_rvalid tap_rdata[*] tap_done tap_done_set[*] tap_pass}] \
  [ports_except {scan_out[*]} $reg_scan_out]]

set_input_delay {*}$core_setup -max $budget $core_inputs
set_input_delay {*}$core_hold -min 0 $core_inputs
set_output_delay {*}$core_setup -max $budget $core_outputs
set_output_delay {*}$core_hold -min 0 $core_outputs
set_input_delay {*}$reg_setup -max $budget $reg_inputs
set_input_delay {*}$reg_hold -min 0 $reg_inputs
set_output_delay {*}$reg_setup -max $budget $reg_outputs
set_output_delay {*}$reg_hold -min 0 $reg_outputs

# REGISTER CROSSING
# The register request and acknowledge cross through two-flop synchronizers, and the address,
# data and write flag are held from before the request until after the acknowledge. Each
# direction is bounded by one period of its destination clock, and hold is not checked. Each
# reset pin also reaches the other clock's flops through the bypassed synchronizers, and those
# paths fall under the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
