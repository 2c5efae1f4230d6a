# HOLD ECO AFTER DETAILED ROUTING
# As in the slice: each end with less than 6 ps of hold slack on the extracted
# wires gets a buffer ahead of its pin, if its setup slack exceeds 24 ps. The
# ECO reads the SDCs that the repair after the tree reads.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/eco_hold.tcl
export FLOW_SDC_FILES        = $(CTS_SDC_FILES)
export ECO_HOLD_MARGIN       = 6
export ECO_SETUP_RESERVE     = 24
export ECO_HOLD_BUFFER       = BUFx2_ASAP7_75t_SL
