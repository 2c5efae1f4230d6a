# DESIGN
export DESIGN_NAME     = npa_slice
export DESIGN_NICKNAME = npa_slice
export PLATFORM        = asap7
export FLOW_SCRIPTS    = $(abspath $(DESIGN_DIR)/..)

export SDC_FILE ?= $(abspath $(DESIGN_DIR)/../../constraints/npa_slice_func.sdc)

# LIBRARIES
export ASAP7_USE_VT   ?= LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Die of 177.93 um by 177.93 um with a 1.08 um (four-row) margin to the core.
export DIE_AREA        = 0 0 177.93 177.93
export CORE_AREA       = 1.08 1.08 176.85 176.85
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# MACROS
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_SAMPLE_PATTERN = *.u_smp.*
export MACRO_SOFT_PATTERN   = *.u_sd.*
export MACRO_PIN_CHANNEL    = 8.64
export MACRO_ROW_GAP        = 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
# The macro placer would otherwise lay soft blockages over every strip beside
# a macro that is narrower than its halo. The row halos above already keep
# cells off the macros.
export MACRO_PLACE_HALO     = 0 0

# TAPS AND POWER GRID
export TAPCELL_TCL     = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE    = 20
export PDN_TCL         = $(DESIGN_DIR)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAIN_MAX  = 400
export SCAN_CHAIN_ENDS = south
export SCAN_SYNC_FIRST_STAGE = *sync*meta*
export PLACE_DENSITY   = 0.64

# CLOCK TREE, ROUTING AND VIEWS
# Kept apart, so that a change there restarts the slice from its clock tree
# rather than from synthesis.
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))eco.mk
