# LAYOUT CHECKS
# Included from the top Makefile after the layout targets and the project
# checks. Each check reads the databases of STAGE at both levels and runs in
# the flow's own session, one corner and mode a session.

STAGE             ?= 6_final
LAYOUT_CHECK_WORK ?= $(abspath build/layout_checks)
LAYOUT_CHECK_CORES ?= 3
LAYOUT_CORNERS    ?= slow fast
LAYOUT_MODES      ?= func shift

LAYOUT_RUN = NUM_CORES=$(LAYOUT_CHECK_CORES) run
SLICE_CHECK = $(SLICE_MAKE) LOG_DIR=$(LAYOUT_CHECK_WORK)/npa_slice $(LAYOUT_RUN)
TOP_CHECK = $(TOP_MAKE) LOG_DIR=$(LAYOUT_CHECK_WORK)/npa_top $(LAYOUT_RUN)

.PHONY: check-trunks check-slew check-clock-tree check-flat-timing check-utilization \
        check-top-ir check-top-ir-test check-layout check-layout-tests

check-layout: check-trunks check-slew check-clock-tree check-flat-timing check-utilization

# TRANSITION
check-slew:
	@status=0; \
	for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_CORNERS); do \
	  $(SLICE_CHECK) RUN_SCRIPT=$(abspath scripts/check_slew.tcl) RUN_LOG_NAME_STEM=slew_$${mode}_$$corner \
	    CHECK_LEVEL=slice CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_slice_$$mode.sdc) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_EDIT= || status=1; \
	  $(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_slew.tcl) RUN_LOG_NAME_STEM=slew_$${mode}_$$corner \
	    CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_top_$$mode.sdc) \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_EDIT= || status=1; \
	done; done; \
	exit $$status

# FLAT TOP
# The top is timed with each partition's routed netlist and parasitics, read
# under the instance's path, in place of its timing view.
FLAT_TOP_NETLIST   ?= $(TOP_RESULTS)/$(STAGE).v
FLAT_TOP_SPEF      ?= $(TOP_RESULTS)/$(STAGE).spef
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/$(STAGE).v
FLAT_SLICE_SPEF    ?= $(SLICE_RESULTS)/$(STAGE).spef
FLAT_SLICE_LIBS    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
FLAT_SLICE_LEFS    ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
FLAT_CHECK = $(TOP_CHECK) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_SLICE_LIBS="$(FLAT_SLICE_LIBS)" FLAT_SLICE_LEFS="$(FLAT_SLICE_LEFS)"

# CLOCK TREE
# Skew and insertion are taken in functional mode, since the shift mode
# changes the clock periods and not the tree.
check-clock-tree:
	@status=0; \
	for corner in $(LAYOUT_CORNERS); do \
	  $(SLICE_CHECK) RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CHECK_LEVEL=slice CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_slice_func.sdc) \
	    CHECK_CORNER=$$corner CHECK_EDIT= || status=1; \
	  $(FLAT_CHECK) RUN_SCRIPT=$(abspath scripts/check_clock_tree.tcl) RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CHECK_LEVEL=top CHECK_SDC=$(abspath constraints/npa_top_func.sdc) CHECK_CORNER=$$corner CHECK_EDIT= || status=1; \
	done; \
	exit $$status

# CLOCK TRUNKS
check-trunks:
	@status=0; \
	$(SLICE_CHECK) RUN_SCRIPT=$(abspath scripts/check_clock_trunks.tcl) RUN_LOG_NAME_STEM=clock_trunks \
	  CHECK_LEVEL=slice CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_slice_func.sdc) \
	  CHECK_EDIT= || status=1; \
	$(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_clock_trunks.tcl) RUN_LOG_NAME_STEM=clock_trunks \
	  CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_top_func.sdc) \
	  CHECK_EDIT= || status=1; \
	exit $$status

# FLAT TIMING
# A negative slack fails unless the pending list names its key, such as
# "flat_timing setup func SS".
CHECK_PENDING ?= $(abspath signoff/pending)

check-flat-timing:
	@status=0; \
	for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_CORNERS); do \
	  $(FLAT_CHECK) RUN_SCRIPT=$(abspath scripts/check_flat_timing.tcl) RUN_LOG_NAME_STEM=flat_timing_$${mode}_$$corner \
	    CHECK_SDC=$(abspath constraints/npa_top_$$mode.sdc) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_PENDING=$(CHECK_PENDING) CHECK_EDIT= || status=1; \
	done; done; \
	exit $$status

# UTILIZATION AND CHANNELS
# The channels between the slices are measured by the floorplan check, here
# on the top's database of STAGE, and only its slices item is taken.
check-utilization:
	@status=0; \
	$(SLICE_CHECK) RUN_SCRIPT=$(abspath scripts/check_utilization.tcl) RUN_LOG_NAME_STEM=utilization \
	  CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb CHECK_EDIT= || status=1; \
	$(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=channels \
	  CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb CHECK_EDIT= > /dev/null 2>&1; \
	if grep '^ok    slices ' $(LAYOUT_CHECK_WORK)/npa_top/channels.log; then :; \
	else grep '^FAIL' $(LAYOUT_CHECK_WORK)/npa_top/channels.log; echo "FAIL  channels: no passing slices item in $(LAYOUT_CHECK_WORK)/npa_top/channels.log"; status=1; fi; \
	exit $$status

# TOP IR
# One solve of the top's grid carries every instance's power: the top's own
# instances from the per-instance power file of the top's sign-off run, and
# each slice the power of its own sign-off report.
SLICE_SIGNOFF_REPORT ?= build/signoff/npa_slice/report.json
TOP_POWER_TSV ?= build/signoff/npa_top/power/instances.tsv
TOP_IR_WORK ?= $(LAYOUT_CHECK_WORK)/npa_top/top_ir
slice_power_mw = python3 -c 'import json, sys; print(float(json.load(open(sys.argv[1]))["figures"]["power_mw"]))' $(1)
# The chip's bump map is not known yet, so the check feeds the top from the
# grid that the integration notes require: 16 um bumps every 30 um, VDD and
# VSS alternating.
TOP_BUMP_PITCH ?= 30
TOP_BUMP_SIZE  ?= 16
TOP_IR_CHECK = $(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_top_ir.tcl) CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb \
  CHECK_TOP_POWER_TSV=$(abspath $(TOP_POWER_TSV)) CHECK_BUMP_PITCH=$(TOP_BUMP_PITCH) CHECK_BUMP_SIZE=$(TOP_BUMP_SIZE)

check-top-ir:
	@power=$$($(call slice_power_mw,$(SLICE_SIGNOFF_REPORT))) || { echo "FAIL  top_ir: no power_mw in $(SLICE_SIGNOFF_REPORT)"; exit 1; }; \
	$(TOP_IR_CHECK) RUN_LOG_NAME_STEM=top_ir CHECK_SLICE_POWER_MW=$$power CHECK_WORK=$(TOP_IR_WORK) CHECK_EDIT=

check-top-ir-test:
	@mkdir -p $(CASE_LOGS); \
	power=$$($(call slice_power_mw,$(SLICE_SIGNOFF_REPORT))) || { echo "FAIL  top_ir: no power_mw in $(SLICE_SIGNOFF_REPORT)"; exit 1; }; \
	status=0; \
	$(foreach case,$(wildcard tests/cases/top_ir/*.tcl),$(call layout_case,$(case),$(TOP_IR_CHECK) \
	  CHECK_SLICE_POWER_MW=$$power CHECK_WORK=$(TOP_IR_WORK)/$(basename $(notdir $(case))))) \
	exit $$status

# BAD INPUTS
# Each case spoils a database, or the flat design, after it is read, and
# must fail its check on the item that its first line names. The cases run
# at the slow corner in functional mode. The channel case is run by the
# floorplan check on the top.
CASE_LOGS = $(LAYOUT_CHECK_WORK)/cases
SLICE_CASES = $(wildcard tests/cases/clock_trunks/*.tcl tests/cases/slew/*.tcl tests/cases/clock_tree/*.tcl) \
  tests/cases/utilization/extra_cells.tcl
SLICE_CASE_SCRIPT = scripts/check_$(notdir $(patsubst %/,%,$(dir $(1)))).tcl

# Case file, check command.
layout_case = item=$$(sed -n '1s/^\# expect FAIL //p' $(1)); log=$(CASE_LOGS)/$(basename $(notdir $(1))).log; if $(2) RUN_LOG_NAME_STEM=case_$(basename $(notdir $(1))) CHECK_MODE=func CHECK_CORNER=slow CHECK_EDIT=$(abspath $(1)) > $$log 2>&1; then echo "FAIL  $(1): the check passed a bad input"; status=1; elif grep -q "^FAIL  $$item" $$log; then echo "ok    $(1) refused: $$(grep -m1 "^FAIL  $$item" $$log)"; else echo "FAIL  $(1): no failure on $$item, see $$log"; status=1; fi;

check-layout-tests:
	@mkdir -p $(CASE_LOGS); \
	status=0; \
	$(foreach case,$(SLICE_CASES),$(call layout_case,$(case),$(SLICE_CHECK) RUN_SCRIPT=$(abspath $(call SLICE_CASE_SCRIPT,$(case))) \
	  CHECK_LEVEL=slice CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_slice_func.sdc))) \
	$(foreach case,$(wildcard tests/cases/flat_timing/*.tcl),$(call layout_case,$(case),$(FLAT_CHECK) \
	  RUN_SCRIPT=$(abspath scripts/check_flat_timing.tcl) CHECK_LEVEL=top CHECK_SDC=$(abspath constraints/npa_top_func.sdc) \
	  CHECK_PENDING=$(abspath tests/cases/flat_timing/pending))) \
	$(call layout_case,tests/cases/utilization/wide_channel.tcl,$(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb) \
	exit $$status
