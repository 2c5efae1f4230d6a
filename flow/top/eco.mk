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
# Area recovery between the rounds (flow/eco_area.tcl), as in the slice. The
# first round reads the flow's constraints with a 6 ps hold margin, the
# second sign-off's with 12 ps, so the step keeps hold slack at 13.1 ps or
# more in the first round's reading (6 + 0.1 + 7). On the routed top of the
# third margin candidate's clean build (04a94cb), run again from its database
# before the ECO, it took 13,942 cells to a smaller size (501 um2), and the
# second round added 61 hold buffers, against 62 without the step.
export ECO_AREA_SLACK        = 60
export ECO_AREA_KEEP         = 40
export ECO_AREA_HOLD_GAP     = 7
export ECO_AREA_SLEW         = 50
