# Reads CASE (a netlist of this folder) and prints the scan pins of clk_b, in
# the functional mode's case analysis.
set libs $::env(CASE_LIBS)
foreach lib $libs { read_liberty $lib }
read_verilog $::env(CASE)
link_design chains
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
source $::env(SCAN_CLOCK)
lassign [scan_ports clk_b] inputs outputs
puts "found: [join [lmap port [concat $inputs $outputs] {get_full_name $port}]]"
