# SLICE VIEWS
# One corner a session. VIEW_SDC is the slice's SDC without set_driving_cell.

set corner $::env(CORNERS)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top times the slice's clock tree from the view, so no source latency
# goes into the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name npa_slice_$corner $::env(VIEW_DIR)/npa_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/npa_slice.lef
