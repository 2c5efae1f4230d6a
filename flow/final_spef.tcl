# FINAL PARASITICS
# The final SPEF, which the reports, the project's checks and the timing
# views read, is written again as sign-off extracts the layout.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_SCRIPTS)/eco_extract.tcl
define_process_corner -ext_model_index 0 X
extract_as_signoff $::env(RESULTS_DIR)/6_final.spef.new
file rename -force $::env(RESULTS_DIR)/6_final.spef.new $::env(RESULTS_DIR)/6_final.spef
