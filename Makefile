SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp
FLOW_HOME ?= /opt/orfs/flow

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes. Stages depend on
# stamps rather than on sources, so a fresh checkout over a kept build/ redoes only the
# stages whose inputs really changed.
STAMPS := build/stamps

# Each make writes its own temporary file, so that makes side by side (as in CI) can
# renew the same stamp.
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(2) | sha256sum > $$$$new || { rm -f $$$$new; exit 1; }; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

# GRADE
GRADE_DIR := build/grade
$(eval $(call content_stamp,grade,grade/setup.tcl grade/nearline.tcl $(FLOW_HOME)/platforms/asap7/config.mk))

# Files whose content is unchanged keep their dates, so synthesis is not redone for nothing.
$(GRADE_DIR)/.done: $(STAMPS)/grade.sha
	rm -rf $(GRADE_DIR).new
	tclsh grade/setup.tcl $(GRADE_DIR).new
	mkdir -p $(GRADE_DIR)
	for file in $(GRADE_DIR).new/*; do cmp -s $$file $(GRADE_DIR)/$${file##*/} || cp $$file $(GRADE_DIR)/; done
	rm -rf $(GRADE_DIR).new
	touch $@

$(GRADE_DIR)/grade.tcl: $(GRADE_DIR)/.done

.PHONY: grade
grade: $(GRADE_DIR)/.done

# The project's checks and the equivalence proof read the last stage of the flow.
SCAN_STAGE := 6_final

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk
include tools/equiv.mk
include scripts/layout_checks.mk

# SYNTHESIS INPUTS
$(eval $(call content_stamp,synth-npa_slice,$(RTL_FILES) tools/synth.tcl constraints/npa_slice_func.sdc constraints/port_reference.tcl))
$(eval $(call content_stamp,synth-npa_top,$(RTL_FILES) tools/synth.tcl constraints/npa_top_func.sdc constraints/port_reference.tcl constraints/scan_clock.tcl))

.PHONY: synth place route flow-gate
synth: synth-slice synth-top
place: place-slice place-top
route: route-slice views-slice route-top

# Router DRC violations and negative slack of the last stage fail unless signoff/pending lists them.
flow-gate:
	python3 scripts/check_flow_gate.py signoff/pending npa_slice build/flow/reports/asap7/npa_slice/base \
	  npa_top build/flow/reports/asap7/npa_top/base

# FUNCTION
.PHONY: bench bench-slice mutants model-test cases-test
bench:
	signoff run signoff/npa_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-slice:
	signoff run signoff/npa_slice.toml --only lock,design,bench --out build/signoff/bench_slice

# Line and branch coverage of the benches is judged with the mutants, in CI too.
mutants:
	signoff run signoff/npa_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants_slice
	signoff run signoff/npa_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants_top

model-test:
	python3 model/test_model.py

# OWN CHECK TESTS
# Each project check is run on bad inputs that it must refuse.
.PHONY: test
test: model-test check-reset-xsim repair-causes-test
	sh tests/grade_bad_input.sh
	sh tests/flow_gate_bad_input.sh
	sh tests/scan_clock_bad_input.sh

# EARLY SIGN-OFF
.PHONY: early
early:
	signoff run signoff/npa_slice.toml --early $(SLICE_RESULTS)/3_place.def --out build/signoff/early_slice
	signoff run signoff/npa_top.toml --early $(TOP_RESULTS)/3_place.def --out build/signoff/early_top

# CONTINUOUS INTEGRATION
# Parts that write no file of another part run beside it, each with its log in
# build/ci, printed when the part ends: the tests and the mutants, which read only
# the sources, beside synthesis and layout; the early sign-off runs, which read the
# placed DEFs, beside the top's routing; the equivalence proofs beside the hand-off
# and layout checks. Every step of the list runs as before, and CI fails if any does.
CI_WORK = build/ci
.PHONY: ci
ci:
	signoff lock
	rm -rf $(CI_WORK) && mkdir -p $(CI_WORK)
	status=0; early=; equiv=; \
	{ $(MAKE) test && $(MAKE) mutants; } > $(CI_WORK)/function.log 2>&1 & function=$$!; \
	if $(MAKE) grade synth place; then \
	  $(MAKE) early > $(CI_WORK)/early.log 2>&1 & early=$$!; \
	  $(MAKE) route || status=1; \
	else status=1; fi; \
	if [ $$status = 0 ]; then \
	  $(MAKE) equiv equiv-test > $(CI_WORK)/equiv.log 2>&1 & equiv=$$!; \
	  { $(MAKE) handoff-views check-handoff check-handoff-test views-test check-pin-access size-report size-report-test && \
	    $(MAKE) flow-gate && \
	    $(MAKE) check-floorplan check-floorplan-test && \
	    $(MAKE) check-scan-shift check-vt-mix check-own-tests && \
	    $(MAKE) check-layout check-layout-tests; } || status=1; \
	fi; \
	for part in function early equiv; do \
	  pid=$${!part}; \
	  if [ -z "$$pid" ]; then echo "FAIL  CI part $$part did not start"; status=1; continue; fi; \
	  wait $$pid || { echo "FAIL  CI part $$part"; status=1; }; \
	  echo "==== CI part $$part ($(CI_WORK)/$$part.log)"; cat $(CI_WORK)/$$part.log; \
	done; \
	exit $$status

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on each level, which
# records its figures in runs/signoff.csv, and the project's own checks. The checks that
# read only the layouts run beside the sign-off runs; the top's IR and the hold
# correlation read the sign-off runs' power and timing and come last. Each failure here
# is listed in signoff/pending until it is mended.
SIGNOFF_CHECKS_LOG = build/signoff_checks.log
.PHONY: signoff
signoff:
	$(MAKE) grade synth place route
	status=0; \
	$(MAKE) -k check-reset-xsim check-scan-shift check-vt-mix check-floorplan check-layout equiv \
	  > $(SIGNOFF_CHECKS_LOG) 2>&1 & checks=$$!; \
	signoff run signoff/npa_slice.toml -j 4 --record || status=1; \
	signoff run signoff/npa_top.toml -j 4 --record || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_CHECKS_LOG); \
	$(MAKE) -k check-top-ir check-top-ir-test check-top-ir-variants \
	  check-hold-correlation check-hold-correlation-test || status=1; \
	exit $$status

# HAND-OFF VIEWS
# What chip integration takes from each level: GDS, the routed database, DEF and
# netlist, the SPEF, the abstract and the timing views of each corner, and the
# SDC of each mode with its port delays resolved on the final layout.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_LEVELS = npa_slice npa_top
HANDOFF_SIGNOFF = build/signoff
HANDOFF_OPENROAD = timeout 1800 $(FLOW_MAKE) OPENROAD_EXE=$(OPENROAD) NUM_CORES=2 SLICE_VIEWS=$(SLICE_VIEWS)
handoff_config = $(abspath flow/$(patsubst npa_%,%,$(1))/config.mk)

# Each mode's SDC is written from a session of the source constraints at each
# corner, then read again in a session of its own at that corner, and the worst
# paths of the two must agree. The port budgets count from the clock's mean
# arrival, which moves with the corner: at FF the slow corner's file read 0.5 ps
# off in the slice and 1.1 ps in the top (route-26, troute-36), so each corner
# has its own file. LEVEL_MODE.sdc is the slow corner's.
handoff_sdc_name = $(abspath $(HANDOFF))/$(1)/$(1)_$$mode$$(test $$corner = slow || echo _$$corner).sdc
handoff_typical_libs = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(if $(filter npa_top,$(1)),$(SLICE_VIEWS)/npa_slice_typical.lib)'
# The six session pairs of a level (mode and corner) run side by side, two
# threads each, and the level fails if any pair fails.
define handoff_sdc
	pids=""; for mode in func shift; do for corner in slow typical fast; do \
	  ( $(HANDOFF_OPENROAD) DESIGN_CONFIG=$(call handoff_config,$(1)) $(call handoff_typical_libs,$(1)) run RUN_SCRIPT=$(abspath scripts/handoff_sdc.tcl) \
	      RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$${corner}_source HANDOFF_CORNER=$$corner \
	      HANDOFF_NETLIST=$(abspath $(HANDOFF))/$(1)/$(1).v HANDOFF_SPEF=$(abspath $(HANDOFF))/$(1)/$(1).spef \
	      HANDOFF_SDC_IN=$(abspath constraints)/$(1)_$$mode.sdc HANDOFF_SDC_OUT=$(call handoff_sdc_name,$(1)) \
	      HANDOFF_TIMING=$(abspath $(HANDOFF_WORK))/$(1)_$${mode}_$${corner}_source.tsv > /dev/null || exit 1; \
	    $(HANDOFF_OPENROAD) DESIGN_CONFIG=$(call handoff_config,$(1)) $(call handoff_typical_libs,$(1)) run RUN_SCRIPT=$(abspath scripts/handoff_sdc.tcl) \
	      RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$${corner}_handoff HANDOFF_CORNER=$$corner \
	      HANDOFF_NETLIST=$(abspath $(HANDOFF))/$(1)/$(1).v HANDOFF_SPEF=$(abspath $(HANDOFF))/$(1)/$(1).spef \
	      HANDOFF_SDC_IN=$(call handoff_sdc_name,$(1)) \
	      HANDOFF_TIMING=$(abspath $(HANDOFF_WORK))/$(1)_$${mode}_$${corner}_handoff.tsv > /dev/null || exit 1; \
	    python3 scripts/check_handoff.py timing $(HANDOFF_WORK)/$(1)_$${mode}_$${corner}_source.tsv \
	      $(HANDOFF_WORK)/$(1)_$${mode}_$${corner}_handoff.tsv ) & pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { echo "FAIL  hand-off SDCs of $(1): a session or a comparison failed"; exit 1; }
endef

.PHONY: handoff handoff-views handoff-reports handoff-reports-test check-handoff check-handoff-test
handoff: handoff-views
	$(MAKE) handoff-reports

handoff-views: route views-top
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	for level in $(HANDOFF_LEVELS); do \
	  results=$(FLOW_WORK)/results/asap7/$$level/base; \
	  views=$(FLOW_WORK)/views/$$level; \
	  for suffix in gds v odb def spef; do cp $$results/6_final.$$suffix $(HANDOFF)/$$level/$$level.$$suffix || exit 1; done; \
	  cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	$(call handoff_sdc,npa_slice)
	$(call handoff_sdc,npa_top)
	ls -l $(HANDOFF)/*

# Short excerpts of each level's sign-off reports, which must come from a run
# on the DEF that is handed over.
# The handed-over GDS must be the file that the run read.
handoff-reports:
	for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/handoff_reports.py $(HANDOFF_SIGNOFF)/$$level $$level $(HANDOFF)/$$level/$${level}_signoff.txt \
	    $(FLOW_WORK:$(abspath .)/%=%)/results/asap7/$$level/base/6_final.def \
	    $(FLOW_WORK:$(abspath .)/%=%)/results/asap7/$$level/base/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	done
	cd $(HANDOFF) && sha256sum */*.gds */*.def */*.v */*.spef */*.lef */*.lib */*.sdc > SHA256SUMS

# A handed-over GDS with one byte more than the signed one must be refused.
handoff-reports-test:
	rm -rf $(HANDOFF_TEST)/gds && mkdir -p $(HANDOFF_TEST)/gds
	cp $(HANDOFF)/npa_slice/npa_slice.gds $(HANDOFF_TEST)/gds/npa_slice.gds
	printf '\0' >> $(HANDOFF_TEST)/gds/npa_slice.gds
	if python3 scripts/handoff_reports.py $(HANDOFF_SIGNOFF)/npa_slice npa_slice $(HANDOFF_TEST)/gds/excerpts.txt \
	  $(FLOW_WORK:$(abspath .)/%=%)/results/asap7/npa_slice/base/6_final.def \
	  $(FLOW_WORK:$(abspath .)/%=%)/results/asap7/npa_slice/base/6_final.gds $(HANDOFF_TEST)/gds/npa_slice.gds \
	  > $(HANDOFF_TEST)/gds/check.log 2>&1; then echo "handoff-reports passed a spoiled GDS"; exit 1; fi
	grep -q 'is not the GDS that the sign-off run' $(HANDOFF_TEST)/gds/check.log || \
	  { echo "handoff-reports failed, but not on the GDS"; cat $(HANDOFF_TEST)/gds/check.log; exit 1; }
	echo "handoff-reports refuses a spoiled GDS: $$(cat $(HANDOFF_TEST)/gds/check.log)"

# Every view is read back by the open tools. The top reads the slice's
# abstract and timing views from the hand-off folder. The three sessions of
# a level run side by side, two threads each.
check-handoff:
	rm -rf $(HANDOFF_WORK)/check
	mkdir -p $(HANDOFF_WORK)/check
	status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  for mode in func shift def; do \
	    ( timeout 1800 $(FLOW_MAKE) OPENROAD_EXE=$(OPENROAD) NUM_CORES=2 DESIGN_CONFIG=$(abspath flow)/$${level#npa_}/config.mk \
	        SLICE_VIEWS=$(abspath $(HANDOFF))/npa_slice run RUN_SCRIPT=$(abspath scripts/check_handoff.tcl) \
	        RUN_LOG_NAME_STEM=check_handoff_$$mode HANDOFF_LEVEL_DIR=$(abspath $(HANDOFF))/$$level HANDOFF_MODE=$$mode > /dev/null; \
	      cp $(FLOW_WORK)/logs/asap7/$$level/base/check_handoff_$$mode.log $(HANDOFF_WORK)/check/$${level}_$$mode.log ) & \
	  done; \
	  wait; \
	  python3 scripts/check_handoff.py views $(HANDOFF) $$level $(PYTHON_EXE) $(HANDOFF_WORK)/check \
	    $(FLOW_WORK)/results/asap7/$$level/base || status=1; \
	done; \
	exit $$status

# A copy of the slice's hand-off whose SPEF stops halfway, at a net boundary,
# must be refused on its SPEF.
HANDOFF_TEST = build/handoff_test
check-handoff-test:
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)/npa_slice
	for file in $(abspath $(HANDOFF))/npa_slice/*; do ln -s $$file $(HANDOFF_TEST)/npa_slice/; done
	rm $(HANDOFF_TEST)/npa_slice/npa_slice.spef
	python3 tests/cases/handoff/truncate_spef.py $(HANDOFF)/npa_slice/npa_slice.spef $(HANDOFF_TEST)/npa_slice/npa_slice.spef
	if $(MAKE) check-handoff HANDOFF=$(HANDOFF_TEST) HANDOFF_WORK=$(HANDOFF_TEST)/work HANDOFF_LEVELS=npa_slice \
	  > $(HANDOFF_TEST)/check.log 2>&1; then \
	  echo "check-handoff passed a truncated SPEF"; exit 1; fi
	grep '^FAIL ' $(HANDOFF_TEST)/check.log
	grep -q '^FAIL  npa_slice_func.log line [0-9]*: CHECK FAIL spef: ' $(HANDOFF_TEST)/check.log || \
	  { echo "check-handoff failed, but not on the SPEF"; exit 1; }
	echo "check-handoff refuses the truncated SPEF as it must"

.PHONY: help
help:
	@echo "make grade | synth | place | route | handoff | check-handoff | size-report | bench | mutants | early | test | ci | signoff"
