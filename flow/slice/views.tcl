# SLICE VIEWS
# One corner a session, from the routed slice and its extracted parasitics.
# VIEW_SDC is the slice's SDC without set_driving_cell.

set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The top times the slice's clock tree from the view, so no source latency
# goes into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name npa_slice_$corner $::env(VIEW_DIR)/npa_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/npa_slice.lef
