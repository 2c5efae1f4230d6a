# ECO AFTER DETAILED ROUTING
# As in the slice: each end with less than 6 ps of hold slack on the extracted
# wires gets a buffer ahead of its pin, if its setup slack exceeds 24 ps. The
# first round reads the SDCs that the repair after the tree reads, the second
# the functional constraints that sign-off reads, with a margin of 12 ps. Ends
# under 5 ps of setup slack then take SLVT cells on their worst path, and ends
# still under the margin have their hold path sized, as in the slice.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/eco.tcl
export FLOW_SDC_FILES        = $(CTS_SDC_FILES)
export ECO_SIGNOFF_SDC       = $(abspath $(FLOW_SCRIPTS)/../constraints/npa_top_func.sdc)
export ECO_HOLD_MARGIN       = 6
export ECO_SIGNOFF_HOLD_MARGIN = 12
export ECO_SETUP_RESERVE     = 24
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_BUFFER       = BUFx2_ASAP7_75t_SL
# The ECO aims ECO_TIMER_GAP (ps) past each of its margins, for what its timer
# and sign-off's still differ by once both count the port budgets from the
# same register (flow/slice/eco.mk).
export ECO_TIMER_GAP         = 0.1
