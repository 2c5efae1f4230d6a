# FINAL PARASITICS
# The final SPEF, which the reports, the project's checks and the timing
# views read, is written again as sign-off extracts the layout.
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_SCRIPTS)/eco_extract.tcl
extract_as_signoff $::env(RESULTS_DIR)/6_final.spef
