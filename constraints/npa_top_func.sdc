# CORE CLOCK
set core_period 714
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER CLOCK
set reg_period 4000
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
# Functional mode holds scan shift off and keeps the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases resets through the synchronizers, not the test bypass.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 60 [current_design]

source /opt/signoff/sdc.tcl
# Each budget counts from the register that port_reference.tcl, beside this file, names at the
# corner: setup from the slowest corner timed, hold from the fastest.
source [file join [file dirname [info script]] port_reference.tcl]
set core_setup [port_reference core_clk max]
set core_hold [port_reference core_clk min]
set reg_setup [port_reference reg_clk max]
set reg_hold [port_reference reg_clk min]

# SAMPLE PORT
set smp_budget [expr {0.50 * $core_period}]
set_input_delay {*}$core_setup -max $smp_budget [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_hold -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core_setup -max $smp_budget [get_ports smp_ready]
set_output_delay {*}$core_hold -min 0 [get_ports smp_ready]

# SOFT-DECISION PORT
set sd_budget [expr {0.40 * $core_period}]
set_input_delay {*}$core_setup -max $sd_budget [get_ports {sd_valid sd_data[*] sd_index[*]}]
set_input_delay {*}$core_hold -min 0 [get_ports {sd_valid sd_data[*] sd_index[*]}]
set_output_delay {*}$core_setup -max $sd_budget [get_ports sd_ready]
set_output_delay {*}$core_hold -min 0 [get_ports sd_ready]

# TAP PORT
set tap_budget [expr {0.35 * $core_period}]
set tap_outputs [get_ports {tap_ready tap_rvalid tap_rdata[*] tap_done tap_done_set[*] tap_pass}]
set_input_delay {*}$core_setup -max $tap_budget [get_ports {tap_rd tap_addr[*]}]
set_input_delay {*}$core_hold -min 0 [get_ports {tap_rd tap_addr[*]}]
set_output_delay {*}$core_setup -max $tap_budget $tap_outputs
set_output_delay {*}$core_hold -min 0 $tap_outputs

# REGISTER PORT
set reg_budget [expr {0.50 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_setup -max $reg_budget $reg_inputs
set_input_delay {*}$reg_hold -min 0 $reg_inputs
set_output_delay {*}$reg_setup -max $reg_budget [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_hold -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Each chain's pins take half the period of the clock that shifts it: the top's chain on reg_clk,
# which scan_ports in scan_clock.tcl, beside this file, finds once the layout has stitched it,
# takes reg_clk's, and every other chain core_clk's.
source [file join [file dirname [info script]] scan_clock.tcl]
lassign [scan_ports reg_clk] reg_scan_in reg_scan_out
set scan_budget [expr {0.50 * $core_period}]
set reg_scan_budget [expr {0.50 * $reg_period}]
set core_scan_in [concat [get_ports {scan_en scan_mode}] [ports_except {scan_in[*]} $reg_scan_in]]
set core_scan_out [ports_except {scan_out[*]} $reg_scan_out]
set_input_delay {*}$core_setup -max $scan_budget $core_scan_in
set_input_delay {*}$core_hold -min 0 $core_scan_in
set_output_delay {*}$core_setup -max $scan_budget $core_scan_out
set_output_delay {*}$core_hold -min 0 $core_scan_out
if {[llength $reg_scan_in]} {
  set_input_delay {*}$reg_setup -max $reg_scan_budget $reg_scan_in
  set_input_delay {*}$reg_hold -min 0 $reg_scan_in
  set_output_delay {*}$reg_setup -max $reg_scan_budget $reg_scan_out
  set_output_delay {*}$reg_hold -min 0 $reg_scan_out
}

# RESETS
# Both reset pins are asynchronous. Each asserts its synchronizers at once and is released by
# three flops of the clock it resets, so the pin is bounded by one core period and not checked for hold.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# In this mode a reset pin reaches no flop's data pin. The synchronizer's output multiplexer
# (scan_mode ? pin : third stage, in npa_rst_sync) passes the third stage with scan_mode at 0,
# and equivalence proves the netlist equal to that RTL. Synthesis builds the multiplexer as one
# OA222 gate with the consensus term (pin | third stage), through which the timer still traces the
# pin to the synchronously reset flops behind the synchronizer, in the top and in the slices; those
# paths are false here, and the pin keeps its bound to the synchronizers' reset pins above.
set_false_path -setup -from [get_ports {core_rst_n reg_rst_n}] -to [all_registers -data_pins]

# REGISTER CROSSING
# The register request and acknowledge cross through two-flop synchronizers, and the address,
# data and write flag are held from before the request until after the acknowledge. Each
# direction is bounded by one period of its destination clock, so the held word settles before
# the synchronized request can sample it, and hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
