# DESIGN
export DESIGN_NAME     = npa_top
export DESIGN_NICKNAME = npa_top
export PLATFORM        = asap7
export FLOW_SCRIPTS    = $(abspath $(DESIGN_DIR)/..)

export SDC_FILE ?= $(abspath $(DESIGN_DIR)/../../constraints/npa_top_func.sdc)

# LIBRARIES
# The slices come in as hard blocks, by the abstract and the per-corner timing
# views written from the placed slice.
export ASAP7_USE_VT   ?= LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/npa_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/npa_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/npa_slice_fast.lib

# FLOORPLAN
# L-shaped die of 604.58 um by 377.86 um with the notch above y = 207.82 and right
# of x = 362.75, and a core 1.08 um inside it.
export DIE_AREA  = 0 0 604.58 0 604.58 207.82 362.75 207.82 362.75 377.86 0 377.86
export CORE_AREA = 1.08 1.08 603.50 1.08 603.50 206.74 361.67 206.74 361.67 376.78 1.08 376.78
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H     = M4
# Vertical pins take M5 and M7, so that the soft-decision port fits the mouth
# of the channel between slices 1 and 2.
export IO_PLACER_V     = M5 M7
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Clock trunks route on M6 and M7 alone. The range binds only clock nets that
# reach no register or macro clock pin, so leaf nets keep the signal layers.
export MIN_CLK_ROUTING_LAYER = M6

# MACROS
# Strips and channels around the slices, in um.
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TOP_WEST_STRIP      = 10.0
export TOP_SOUTH_STRIP     = 5.0
export SLICE_CHANNEL       = 10.0
export SLICE_BACKBONE      = 12.0
export TAP_STORE_GAP       = 10.8
export TAP_STORE_CHANNEL   = 8.64
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
# The macro placer would otherwise lay soft blockages over every strip that
# is narrower than its halo, such as the west strip, where the sample and
# register port flops go. The row halos above already keep cells off the
# macros.
export MACRO_PLACE_HALO    = 0 0

# TAPS AND POWER GRID
export TAPCELL_TCL     = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE    = 20
export PDN_TCL         = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAIN_MAX  = 400
# The top's own chains leave on the top edge, over the top region.
export SCAN_CHAIN_ENDS = north
export SCAN_SYNC_FIRST_STAGE = *sync*meta*
export PLACE_DENSITY   = 0.60

# CLOCK TREE
# The tree is built without the tap store's clock pins, which join the
# register tree afterwards, and timing is repaired only once the port
# budgets have been moved onto the built tree.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export CTS_SDC_FILES = $(RESULTS_DIR)/1_2_yosys.sdc $(FLOW_SCRIPTS)/scan_free.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -distance_between_buffers 50 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Port paths at the top carry the derates over some 500 ps of insertion, and
# their window between setup and hold is narrow: a 15 ps hold margin put
# 200 ps of hold buffers at SS on sample inputs and missed setup by 2.3 ps
# (troute-20). The margin is 6 ps, and the ECO after routing mends what
# extraction then shows.
export HOLD_SLACK_MARGIN = 6
# Width and spacing tables of M6 and M7 give 0.16 um as the next width and
# 0.072 um of spacing beside it.
export CLOCK_TRUNK_RULE    = clock_trunk
export CLOCK_TRUNK_WIDTH   = M6 0.16 M7 0.16
export CLOCK_TRUNK_SPACING = M6 0.072 M7 0.072
export CLOCK_TRUNK_LAYERS  = M6-M7

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_setup.tcl

# FINISH
# The slices' layout comes from the routed slice. Without it the merge stops.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_pre.tcl
export ADDITIONAL_GDS = $(WORK_HOME)/results/$(PLATFORM)/npa_slice/base/6_final.gds

include $(dir $(DESIGN_CONFIG))eco.mk
