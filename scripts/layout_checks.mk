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
        check-top-ir check-top-ir-test check-top-ir-variants check-layout check-layout-tests

check-layout: check-trunks check-slew check-clock-tree check-flat-timing check-utilization check-crossings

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

# SLICE CROSSINGS
# No repeater can stand inside a slice, so a top net over a slice is listed
# with its worst slew at the slow corner.
CROSSINGS_CHECK = $(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_slice_crossings.tcl) \
  CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_top_func.sdc)

.PHONY: check-crossings
check-crossings:
	@$(CROSSINGS_CHECK) RUN_LOG_NAME_STEM=slice_crossings CHECK_EDIT=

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

# The bump grids that the documents compare, and the sign-off IR step's feed
# along every M9 strap. Each variant prints its worst drops and fails only if
# it did not run, since the sparser grids are meant to miss the limit.
TOP_IR_VARIANTS ?= 30 40 50 100 straps
check-top-ir-variants:
	@power=$$($(call slice_power_mw,$(SLICE_SIGNOFF_REPORT))) || { echo "FAIL  top_ir: no power_mw in $(SLICE_SIGNOFF_REPORT)"; exit 1; }; \
	status=0; \
	for pitch in $(TOP_IR_VARIANTS); do \
	  log=$(LAYOUT_CHECK_WORK)/npa_top/top_ir_$$pitch.log; \
	  $(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_top_ir.tcl) CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb \
	    CHECK_TOP_POWER_TSV=$(abspath $(TOP_POWER_TSV)) CHECK_BUMP_PITCH=$$pitch CHECK_BUMP_SIZE=$(TOP_BUMP_SIZE) \
	    RUN_LOG_NAME_STEM=top_ir_$$pitch CHECK_SLICE_POWER_MW=$$power CHECK_WORK=$(TOP_IR_WORK)_$$pitch CHECK_EDIT= > /dev/null 2>&1; \
	  if grep -q "check stopped\|^FAIL  top power" $$log || ! grep -q "^check_top_ir: " $$log; then \
	    echo "FAIL  top_ir $$pitch: the check did not run, see $$log"; status=1; \
	  else \
	    grep -E "^(ok|FAIL)  +VD?D? |^(ok|FAIL)  +VSS " $$log | sed "s/^/$$pitch: /"; \
	  fi; \
	done; \
	exit $$status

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
	$(foreach case,$(wildcard tests/cases/slice_crossings/*.tcl),$(call layout_case,$(case),$(CROSSINGS_CHECK))) \
	exit $$status

# HOLD AND SETUP CORRELATION
# The ten worst hold ends, and the ten worst setup ends, of each mode at SS, TT and FF, from the ECO's reading of
# the routed level and from the level's last sign-off run, must agree to
# within HOLD_CORRELATION_TOLERANCE (ps). Since the ECO extracts with sign-off's
# own extractor and reads the SPEF before and after the SDC as sign-off does,
# only the two timers differ: 0.16 ps at most on route-26. The tolerance
# leaves room for that and nothing more.
HOLD_CORRELATION_TOLERANCE ?= 0.5
SLICE_SIGNOFF_TIMING ?= build/signoff/npa_slice/timing
TOP_SIGNOFF_TIMING ?= build/signoff/npa_top/timing
HOLD_CORRELATION_WORK = $(LAYOUT_CHECK_WORK)/hold_correlation
hold_ends = $(HOLD_CORRELATION_WORK)/$(1)_$(2).tsv
setup_ends = $(HOLD_CORRELATION_WORK)/$(1)_setup_$(2).tsv

# Level, level's check command, SDC stem, sign-off timing folder, results folder,
# the level's own typical views. The ECO repairs at SS and FF only, and TT is
# read beside them so that all three of sign-off's corners are compared.
define hold_correlation
	for mode in func shift; do \
	  $(2) RUN_SCRIPT=$(abspath scripts/hold_correlation.tcl) RUN_LOG_NAME_STEM=hold_correlation_$$mode \
	    CORNERS="slow fast typical" 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(6)' \
	    CHECK_DB=$(5)/$(STAGE).odb CHECK_SDC=$(abspath constraints/$(3))_$$mode.sdc CHECK_MODE=$$mode \
	    CHECK_WORK=$(HOLD_CORRELATION_WORK)/$(1) CHECK_OUT=$(call hold_ends,$(1),$$mode) \
	    CHECK_OUT_SETUP=$(call setup_ends,$(1),$$mode) > /dev/null || \
	    { echo "FAIL  hold-correlation $(1): the ECO's reading of $$mode did not run"; status=1; }; \
	done; \
	python3 scripts/hold_correlation.py --level $(1) --signoff $(4) --tolerance $(HOLD_CORRELATION_TOLERANCE) \
	  --eco $(call hold_ends,$(1),func) $(call hold_ends,$(1),shift) || status=1; \
	python3 scripts/hold_correlation.py --level $(1) --check setup --signoff $(4) --tolerance $(HOLD_CORRELATION_TOLERANCE) \
	  --eco $(call setup_ends,$(1),func) $(call setup_ends,$(1),shift) || status=1;
endef

.PHONY: check-hold-correlation check-hold-correlation-test
check-hold-correlation:
	@mkdir -p $(HOLD_CORRELATION_WORK); status=0; \
	$(call hold_correlation,npa_slice,$(SLICE_CHECK),npa_slice,$(SLICE_SIGNOFF_TIMING),$(SLICE_RESULTS),) \
	$(call hold_correlation,npa_top,$(TOP_CHECK),npa_top,$(TOP_SIGNOFF_TIMING),$(TOP_RESULTS),$(SLICE_VIEWS)/npa_slice_typical.lib) \
	exit $$status

# The bad input is the slice's sign-off reading spoiled by the case's script,
# against the ECO's reading that check-hold-correlation left.
check-hold-correlation-test:
	@status=0; \
	for case in tests/cases/hold_correlation/*.awk; do \
	  spoiled=$(CASE_LOGS)/hold_correlation/$$(basename $$case .awk); \
	  for mode in func shift; do for corner in SS TT FF; do \
	    mkdir -p $$spoiled/$$mode/$$corner; \
	    awk -f $$case $(SLICE_SIGNOFF_TIMING)/$$mode/$$corner/sta.tsv > $$spoiled/$$mode/$$corner/sta.tsv || status=1; \
	  done; done; \
	  log=$$spoiled.log; item=$$(sed -n '1s/^# expect FAIL //p' $$case); check=$${item%%-*}; \
	  if [ $$check = setup ]; then ends="$(call setup_ends,npa_slice,func) $(call setup_ends,npa_slice,shift)"; \
	  else ends="$(call hold_ends,npa_slice,func) $(call hold_ends,npa_slice,shift)"; fi; \
	  if python3 scripts/hold_correlation.py --level npa_slice --check $$check --signoff $$spoiled \
	       --tolerance $(HOLD_CORRELATION_TOLERANCE) --eco $$ends > $$log 2>&1; then \
	    echo "FAIL  $$case: the check passed a bad input"; status=1; \
	  elif grep -q "^FAIL  $$item npa_slice" $$log; then echo "ok    $$case refused: $$(grep -m1 '^FAIL' $$log)"; \
	  else echo "FAIL  $$case: no failure on $$item, see $$log"; status=1; fi; \
	done; \
	exit $$status

# SIZE REPORT
# Cells of each level by kind (scripts/cell_kinds.tcl), read from every stage
# database up to STAGE. The top's run counts the slice once for each of its
# instances and writes the engine's table.
SIZE_WORK ?= $(LAYOUT_CHECK_WORK)/size_report
SIZE_RUN = RUN_SCRIPT=$(abspath scripts/cell_breakdown.tcl)
size_failure = { grep '^FAIL' $(1) || echo "FAIL  size report: no result, see $(1)"; exit 1; }

.PHONY: size-report size-report-test
size-report:
	@mkdir -p $(SIZE_WORK); \
	rm -f $(SIZE_WORK)/npa_slice.tsv $(SIZE_WORK)/npa_top.tsv $(SIZE_WORK)/cell_breakdown.txt; \
	$(SLICE_CHECK) $(SIZE_RUN) RUN_LOG_NAME_STEM=cell_breakdown CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb \
	  CHECK_OUT=$(SIZE_WORK)/npa_slice.tsv CHECK_PARTS= CHECK_TABLE= CHECK_EDIT= > /dev/null || \
	  $(call size_failure,$(LAYOUT_CHECK_WORK)/npa_slice/cell_breakdown.log); \
	$(TOP_CHECK) $(SIZE_RUN) RUN_LOG_NAME_STEM=cell_breakdown CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb \
	  CHECK_OUT=$(SIZE_WORK)/npa_top.tsv CHECK_PARTS=$(SIZE_WORK)/npa_slice.tsv \
	  CHECK_TABLE=$(SIZE_WORK)/cell_breakdown.txt CHECK_EDIT= > /dev/null || \
	  $(call size_failure,$(LAYOUT_CHECK_WORK)/npa_top/cell_breakdown.log); \
	cat $(SIZE_WORK)/cell_breakdown.txt

# Each case spoils the kind map in the slice's run.
size-report-test:
	@mkdir -p $(CASE_LOGS); \
	status=0; \
	$(foreach case,$(wildcard tests/cases/cell_breakdown/*.tcl),$(call layout_case,$(case),$(SLICE_CHECK) $(SIZE_RUN) \
	  CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb CHECK_OUT=$(CASE_LOGS)/cell_breakdown.tsv CHECK_PARTS= CHECK_TABLE=)) \
	exit $$status

# TOP ABSTRACT
# The view is not written while a signal pin stands inside the outline without
# reaching it. The case adds such a pin by the notch, which must stop the view.
.PHONY: views-test
VIEWS_TEST_DIR = $(abspath build/views_test)
views-test:
	@mkdir -p $(VIEWS_TEST_DIR) $(CASE_LOGS)
	@status=0; \
	$(foreach case,$(wildcard tests/cases/views/*.tcl), \
	  message=$$(sed -n '1s/^\# expect FAIL //p' $(case)); log=$(CASE_LOGS)/views_$(basename $(notdir $(case))).log; \
	  if $(TOP_MAKE) LOG_DIR=$(VIEWS_TEST_DIR) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=case_$(basename $(notdir $(case))) \
	    CORNERS=fast VIEW_SDC=$(TOP_VIEWS)/npa_top_views.sdc VIEW_DIR=$(VIEWS_TEST_DIR) VIEW_EDIT=$(abspath $(case)) > $$log 2>&1; then \
	    echo "FAIL  $(case): the view was written over a bad input"; status=1; \
	  elif grep -q "$$message" $$log; then echo "ok    $(case) refused: $$(grep -m1 "$$message" $$log)"; \
	  else echo "FAIL  $(case): stopped without '$$message', see $$log"; status=1; fi;) \
	exit $$status

# SRAM PATH MARGINS
# The setup margins of the paths into and out of the SRAM macros at SS, which
# the integration notes give for a production memory to meet.
.PHONY: sram-paths
sram-paths:
	$(SLICE_CHECK) RUN_SCRIPT=$(abspath scripts/sram_paths.tcl) RUN_LOG_NAME_STEM=sram_paths \
	  CHECK_LEVEL=slice CHECK_CORNER=slow CHECK_DB=$(SLICE_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_slice_func.sdc)
	$(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/sram_paths.tcl) RUN_LOG_NAME_STEM=sram_paths \
	  CHECK_LEVEL=top CHECK_CORNER=slow CHECK_DB=$(TOP_RESULTS)/$(STAGE).odb CHECK_SDC=$(abspath constraints/npa_top_func.sdc)

# PIN ACCESS
# The router wires the top's hand-off abstract into a test chip, from chip pins
# on the chip's top edge to the tap port on the notch's edges and to two west
# edge pins. Every pin must be reached with no violation left.
.PHONY: check-pin-access
PIN_ACCESS_WORK = $(LAYOUT_CHECK_WORK)/pin_access
check-pin-access:
	@$(TOP_CHECK) RUN_SCRIPT=$(abspath scripts/check_pin_access.tcl) RUN_LOG_NAME_STEM=pin_access \
	  CHECK_WORK=$(PIN_ACCESS_WORK) CHECK_LEF=$(abspath $(HANDOFF))/npa_top/npa_top.lef \
	  CHECK_LIB=$(abspath $(HANDOFF))/npa_top/npa_top_slow.lib > $(PIN_ACCESS_WORK).log 2>&1; \
	status=$$?; grep -E '^(ok|FAIL) |^  [a-z_]+(\[[0-9]+\])?: [0-9]+ violations$$' $(PIN_ACCESS_WORK).log || { echo "FAIL  pin access: no result, see $(PIN_ACCESS_WORK).log"; exit 1; }; \
	exit $$status

# CAUSES OF REPAIR CELLS
# For each repair step of each level, the nets that the step buffered or
# rebuilt and why (scripts/repair_causes.tcl), and tables of them by cause,
# unit, fan-out, wire length and drive (scripts/repair_causes.py). The steps
# are named as in the size report: the placer's own repair, the slew repair
# after placement, and setup repair at placement, after the tree and at global
# routing. Only the first two are judged against the limits without their
# buffers; the setup repairs work for the clock by their nature.
CAUSE_WORK ?= $(LAYOUT_CHECK_WORK)/repair_causes
CAUSE_STEPS = 'gp:3_2_place_iop:3_3_place_gp:^rebuffer[0-9]+$$:1:0' \
  'rsz:3_3_place_gp:3_4_place_resized:^load_slew[0-9]+$$:1:0' \
  'dp:3_4_place_resized:3_5_place_dp:^(rebuffer|remap)[0-9]+$$:0:0' \
  'cts:3_5_place_dp:4_1_cts:^(rebuffer|remap)[0-9]+$$:0:1' \
  'grt:4_1_cts:5_1_grt:^(rebuffer|remap|load_slew)[0-9]+$$:0:1'

define cause_level
	for step in $(CAUSE_STEPS); do \
	  IFS=: read name before after pattern evaluate propagated <<< "$$step"; \
	  out=$(CAUSE_WORK)/$(1)_$$name; mkdir -p $$out; rm -f $$out/trees.tsv; \
	  $(2) LOG_DIR=$$out $(LAYOUT_RUN) RUN_SCRIPT=$(abspath scripts/repair_causes.tcl) RUN_LOG_NAME_STEM=causes \
	    CAUSE_BEFORE=$(3)/$$before.odb CAUSE_AFTER=$(3)/$$after.odb CAUSE_NAMES="$$pattern" \
	    CAUSE_SDC=$(3)/2_floorplan.sdc CAUSE_LEVEL=$(1) CAUSE_EVAL=$$evaluate CAUSE_PROPAGATED=$$propagated \
	    CAUSE_OUT=$$out/trees.tsv CAUSE_LIMIT=60 > /dev/null || { echo "FAIL  $(1) $$name: see $$out/causes.log"; status=1; continue; }; \
	  grep -h '^ok\|^FAIL' $$out/causes.log | sed "s/^/$(1) $$name: /"; \
	  python3 scripts/repair_causes.py $$out/trees.tsv "$(1), $$name" > $$out/tables.txt || status=1; \
	  head -1 $$out/tables.txt; \
	done;
endef

.PHONY: repair-causes repair-causes-test
repair-causes:
	@mkdir -p $(CAUSE_WORK); status=0; \
	$(call cause_level,slice,$(SLICE_MAKE),$(SLICE_RESULTS)) \
	$(call cause_level,top,$(TOP_MAKE),$(TOP_RESULTS)) \
	exit $$status

# A tree table without its cause column must be refused.
repair-causes-test:
	@mkdir -p $(LAYOUT_CHECK_WORK); \
	if python3 scripts/repair_causes.py tests/cases/repair_causes/no_cause_column.tsv > $(CAUSE_WORK)_test.log 2>&1; then \
	  echo "FAIL  repair_causes.py read a table without its cause column"; exit 1; fi; \
	grep -q 'columns missing: cause_placed' $(CAUSE_WORK)_test.log || { echo "FAIL  repair_causes.py failed, but not on the column"; exit 1; }; \
	echo "ok    tests/cases/repair_causes/no_cause_column.tsv refused: $$(cat $(CAUSE_WORK)_test.log)"
