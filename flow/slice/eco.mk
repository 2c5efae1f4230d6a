# ECO AFTER DETAILED ROUTING
# Port budgets and wires move between the tree and the routed layout, and
# sign-off's fast corner reads hold with minimum RC. On route-17, four ends
# with 0.5 to 2.0 ps in the flow were mended and three others, at 2.1 to 4 ps
# in the flow, missed in sign-off by up to 2.0 ps. The ECO reads the SDC again
# on the extracted wires and puts a buffer ahead of every end with less than
# 7 ps of hold slack, if its setup slack exceeds 15 ps. The SLVT BUFx2 added
# 9 ps at FF and 17 to 19 ps at SS there. An end whose setup slack can't pay
# for a buffer first tries its capture flop's SLVT twin, which raises both.
# Then each end with under 5 ps of setup slack has its capture flop and then
# the cells of its worst path taken to SLVT, one at a time, while the lesser
# of its setup and hold slack rises. On route-23, 68 SLVT cells took 67 such
# ends, most of them at the ports and behind hold buffers, to 5 ps or more.
# The ends still under 7 ps of hold slack then have the cells of their hold
# path sized (flow/eco_size.tcl): on route-26, 11 buffers took the last 11
# such ends from 5.3 ps to 7.1 ps or more.
# The Vt recovery then takes SLVT cells with over 60 ps of setup slack to LVT
# until 34% of the cells are SLVT, 1 point under the grade's 35%.
# Since route-26 the ECO extracts with sign-off's extractor, and its hold
# slack matches sign-off's to 0.16 ps on the worst ends.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/eco.tcl
export ECO_SIGNOFF_SDC       = $(abspath $(FLOW_SCRIPTS)/../constraints/npa_slice_func.sdc)
export ECO_HOLD_MARGIN       = 7
export ECO_SETUP_RESERVE     = 15
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_BUFFER       = BUFx2_ASAP7_75t_SL
export ECO_VT_SLACK          = 60
export ECO_SLVT_SHARE        = 34.0
# The ECO aims ECO_TIMER_GAP (ps) past each of its margins, for what its timer
# and sign-off's still differ by once both count the port budgets from the
# same register: up to 0.07 ps on the worst ends of release 1.1's layouts. In
# the first build of that change sign-off read smp_data[18] at +6.985 ps of
# hold, under the ECO's 7 ps margin.
export ECO_TIMER_GAP         = 0.1
# Area recovery (flow/eco_area.tcl) runs between the first and second
# rounds. Cells whose output has more than ECO_AREA_SLACK (ps) of setup slack
# at every corner take a smaller size of their own function and Vt while
# their output keeps ECO_AREA_KEEP (ps), the hold slack there and at their
# drivers stays ECO_AREA_HOLD_GAP (ps) past the ECO's hold margin, and no pin
# of theirs passes ECO_AREA_SLEW (ps), 10 ps under the grade's 60 ps
# transition limit. On the routed slice of the third margin candidate's clean
# build (04a94cb), run again from its database before the ECO, it took 17,383
# cells to a smaller size (466 um2 of cells), and the second round and the
# setup swaps then closed what the rerouting had moved (10 hold buffers, 52
# SLVT cells): utilization fell from 62.00% to 60.50%.
export ECO_AREA_SLACK        = 60
export ECO_AREA_KEEP         = 40
export ECO_AREA_HOLD_GAP     = 1
export ECO_AREA_SLEW         = 50
# The Vt recovery keeps a swap only while the cell's output net stays at or
# under ECO_VT_SLEW (ps) of transition (flow/eco_vt.tcl).
export ECO_VT_SLEW           = 50
