# PROJECT CHECKS
# Included from the top Makefile after the tool settings and the layout targets.
# FOUR_STATE_SIM is the simulator command, to be followed by the top module's
# name and the sources, and GATE_SIM_FLAGS are its options for a netlist of kit
# cells. The layout netlists are written in the flow's own session.

CHECKS_WORK   ?= build/checks
KIT_VERILOG   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_STAGE    ?= 3_place
SCAN_NETLISTS  = $(CHECKS_WORK)/netlists
CHECK_ENV      = FOUR_STATE_SIM="$(FOUR_STATE_SIM)" GATE_SIM_FLAGS="$(GATE_SIM_FLAGS)" KIT_VERILOG="$(KIT_VERILOG)"

.PHONY: check-reset-xsim check-scan-shift check-vt-mix check-own-tests

# RESET
check-reset-xsim:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FAIL  FOUR_STATE_SIM is not defined"; exit 1; }
	$(CHECK_ENV) sh tests/reset_xsim/run.sh top $(CHECKS_WORK)/reset_xsim/top.log
	$(CHECK_ENV) sh tests/reset_xsim/run.sh slice $(CHECKS_WORK)/reset_xsim/slice.log

# LAYOUT NETLISTS
$(SCAN_NETLISTS)/npa_slice.v: $(SLICE_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(@D)
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath tests/scan_shift/write_netlist.tcl) RUN_LOG_NAME_STEM=scan_netlist \
	  SCAN_DB=$(abspath $<) SCAN_NETLIST=$(abspath $@) > $(@D)/npa_slice.log

$(SCAN_NETLISTS)/npa_top.v: $(TOP_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(@D)
	$(TOP_MAKE) run RUN_SCRIPT=$(abspath tests/scan_shift/write_netlist.tcl) RUN_LOG_NAME_STEM=scan_netlist \
	  SCAN_DB=$(abspath $<) SCAN_NETLIST=$(abspath $@) > $(@D)/npa_top.log

# SCAN
# The top's chains run through the slices, so the top is simulated with the
# slice's netlist in place of its abstract.
check-scan-shift: $(SCAN_NETLISTS)/npa_slice.v $(SCAN_NETLISTS)/npa_top.v
	@test -n "$(FOUR_STATE_SIM)" || { echo "FAIL  FOUR_STATE_SIM is not defined"; exit 1; }
	status=0; \
	$(CHECK_ENV) sh tests/scan_shift/run.sh $(CHECKS_WORK)/scan_shift/npa_slice npa_slice $(SCAN_NETLISTS)/npa_slice.v || status=1; \
	$(CHECK_ENV) sh tests/scan_shift/run.sh $(CHECKS_WORK)/scan_shift/npa_top npa_top \
	  $(SCAN_NETLISTS)/npa_top.v $(SCAN_NETLISTS)/npa_slice.v || status=1; \
	exit $$status

# VT MIX
# Each level is counted as synthesized and as laid out.
VT_NETLISTS ?= build/synth/npa_slice/netlist.v build/synth/npa_top/netlist.v \
  $(SCAN_NETLISTS)/npa_slice.v $(SCAN_NETLISTS)/npa_top.v

check-vt-mix: $(VT_NETLISTS)
	python3 scripts/check_vt_mix.py $(VT_NETLISTS)

# BAD INPUTS
# Every check is run on inputs that it must refuse, each with the message that
# names the fault. A reset patch names its level before the first underscore.
# The scan cases spoil a copy of the slice's layout netlist.
check-own-tests: $(SCAN_NETLISTS)/npa_slice.v
	@test -n "$(FOUR_STATE_SIM)" || { echo "FAIL  FOUR_STATE_SIM is not defined"; exit 1; }
	@status=0; \
	for case in tests/cases/vt_mix/slvt_over_limit.v tests/cases/vt_mix/unknown_flavor.v; do \
	  if python3 scripts/check_vt_mix.py $$case > $(CHECKS_WORK)/vt_case.log 2>&1; then \
	    echo "FAIL  $$case: the Vt check passed it"; status=1; \
	  else echo "ok    $$case refused: $$(grep -m1 FAIL $(CHECKS_WORK)/vt_case.log)"; fi; \
	done; \
	if python3 scripts/check_vt_mix.py tests/cases/vt_mix/slvt_at_limit.v > $(CHECKS_WORK)/vt_case.log 2>&1; then \
	  echo "ok    tests/cases/vt_mix/slvt_at_limit.v accepted at exactly the limit"; \
	else echo "FAIL  tests/cases/vt_mix/slvt_at_limit.v refused"; status=1; fi; \
	for patch in tests/cases/reset_xsim/*.patch; do \
	  name=$$(basename $$patch .patch); level=$${name%%_*}; \
	  log=$(CHECKS_WORK)/reset_xsim/cases/$$name.log; \
	  if $(CHECK_ENV) sh tests/reset_xsim/run.sh --patch $$patch $$level $$log > /dev/null 2>&1; then \
	    echo "FAIL  $$patch: the reset check passed it"; status=1; \
	  elif grep -q "unknown" $$log; then echo "ok    $$patch refused: $$(grep -m1 -o '[0-9.]* ns: .*unknown.*' $$log)"; \
	  else echo "FAIL  $$patch: refused without an unknown output, see $$log"; status=1; fi; \
	done; \
	log=$(CHECKS_WORK)/reset_xsim/cases/slice_reset_one_cycle.log; \
	if $(CHECK_ENV) sh tests/reset_xsim/run.sh slice $$log +reset_cycles=1 > /dev/null 2>&1; then \
	  echo "FAIL  slice reset of one cycle: the reset check passed it"; status=1; \
	elif grep -q "unknown" $$log; then echo "ok    slice reset of one cycle refused: $$(grep -m1 -o '[0-9.]* ns: .*unknown.*' $$log)"; \
	else echo "FAIL  slice reset of one cycle: refused without an unknown output, see $$log"; status=1; fi; \
	for case in tests/cases/scan_shift/*.case; do \
	  name=$$(basename $$case .case); expect=$$(sed -n 's/^expect //p' $$case); \
	  work=$(CHECKS_WORK)/scan_shift/cases/$$name; mkdir -p $$work; \
	  if ! python3 tests/scan_shift/spoil_netlist.py $$case $(SCAN_NETLISTS)/npa_slice.v $$work/npa_slice.v; then \
	    echo "FAIL  $$case: the netlist could not be spoiled"; status=1; continue; fi; \
	  if $(CHECK_ENV) sh tests/scan_shift/run.sh $$work npa_slice $$work/npa_slice.v > $$work/run.log 2>&1; then \
	    echo "FAIL  $$case: the scan check passed it"; status=1; \
	  elif grep -q "$$expect" $$work/run.log; then echo "ok    $$case refused: $$(grep -m1 "$$expect" $$work/run.log)"; \
	  else echo "FAIL  $$case: refused without '$$expect', see $$work/run.log"; status=1; fi; \
	done; \
	exit $$status
