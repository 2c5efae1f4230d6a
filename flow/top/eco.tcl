source $::env(FLOW_SCRIPTS)/eco_hold.tcl

# A second round under the functional constraints, with scan_en and
# scan_mode held at 0 as sign-off holds them, then the setup swaps. The
# round's hold margin is wider, because this session read 5 ps more hold
# slack than sign-off and flat timing on troute-29 and troute-30.
set ::env(ECO_ROUND) 2
set ::env(FLOW_SDC_FILES) $::env(ECO_SIGNOFF_SDC)
set ::env(ECO_HOLD_MARGIN) $::env(ECO_SIGNOFF_HOLD_MARGIN)
source $::env(FLOW_SCRIPTS)/eco_hold.tcl
source $::env(FLOW_SCRIPTS)/eco_setup.tcl
