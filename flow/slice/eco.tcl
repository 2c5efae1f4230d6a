source $::env(FLOW_SCRIPTS)/eco_hold.tcl
source $::env(FLOW_SCRIPTS)/eco_vt.tcl
