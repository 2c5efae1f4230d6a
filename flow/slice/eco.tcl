source $::env(FLOW_SCRIPTS)/eco_hold.tcl

# The first round times scan_en free, as the layout does, which covers the
# shift paths. Sign-off holds scan_en at 0 in the functional mode, and there
# the slice's port ends read 5 ps less hold (route-19), so a second round
# reads the functional constraints as sign-off does. The setup swaps and the
# Vt recovery keep that view.
# Between the rounds, cells with far more setup slack than their size needs
# take a smaller size (flow/eco_area.tcl); the second round then reads the
# new wires.
source $::env(FLOW_SCRIPTS)/eco_area.tcl
set ::env(ECO_ROUND) 2
set ::env(FLOW_SDC_FILES) $::env(ECO_SIGNOFF_SDC)
source $::env(FLOW_SCRIPTS)/eco_hold.tcl
source $::env(FLOW_SCRIPTS)/eco_setup.tcl
source $::env(FLOW_SCRIPTS)/eco_size.tcl
source $::env(FLOW_SCRIPTS)/eco_vt.tcl
