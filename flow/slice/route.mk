# CLOCK TREE
# BUFx12-class SLVT buffers, which take about 10% off the insertion delay
# against LVT. The tool settings add the tree's aim of 35 ps of clock slew at
# SS against the 40 ps limit and its skew bound of 40 ps, without which the
# builder would spend skew on data paths. Leaf clusters span at most 40 um,
# which keeps the tree two levels shallower than the builder's own choice. The SRAM clock pins stay
# on core_clk, where the builder puts them on the register tree's leaves.
export PRE_CTS_TCL  = $(DESIGN_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_finish.tcl
export CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_ARGS     = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_buffer $(CLOCK_BUFFER) \
  -sink_clustering_max_diameter 40 -apply_ndr none $(PNR_CTS_ARGS)
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_SL
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_LAYERS = M5-M6
export CLOCK_TRUNK_RULE = clock_trunk
export CLOCK_TRUNK_WIDTH = M5 0.12 M6 0.16
export CLOCK_TRUNK_SPACING = M5 0.072 M6 0.072

# Timing repair after the tree runs in the hook, once the SDC has been read
# again, so that port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILES = $(RESULTS_DIR)/1_2_yosys.sdc $(FLOW_SCRIPTS)/scan_free.sdc

# The SRAM inputs ask for about 50 ps of hold at both corners. The margin
# covers the few ps by which hold inside the slice reads worse in flat
# timing of the whole engine.
export HOLD_SLACK_MARGIN = 4

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_layers.tcl
