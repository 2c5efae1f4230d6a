SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp
FLOW_HOME ?= /opt/orfs/flow

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes. Stages depend on
# stamps rather than on sources, so a fresh checkout over a kept build/ redoes only the
# stages whose inputs really changed.
STAMPS := build/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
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
$(eval $(call content_stamp,synth-npa_slice,$(RTL_FILES) tools/synth.tcl constraints/npa_slice_func.sdc))
$(eval $(call content_stamp,synth-npa_top,$(RTL_FILES) tools/synth.tcl constraints/npa_top_func.sdc))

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
test: model-test check-reset-xsim
	sh tests/grade_bad_input.sh
	sh tests/flow_gate_bad_input.sh

# EARLY SIGN-OFF
.PHONY: early
early:
	signoff run signoff/npa_slice.toml --early $(SLICE_RESULTS)/3_place.def --out build/signoff/early_slice
	signoff run signoff/npa_top.toml --early $(TOP_RESULTS)/3_place.def --out build/signoff/early_top

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	signoff lock
	$(MAKE) test
	$(MAKE) mutants
	$(MAKE) grade synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) route
	$(MAKE) flow-gate
	$(MAKE) check-floorplan check-floorplan-test
	$(MAKE) check-scan-shift check-vt-mix check-own-tests
	$(MAKE) check-layout check-layout-tests
	$(MAKE) equiv equiv-test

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
# What chip integration takes: each level's GDS, routed netlist, SPEF and SDCs,
# and the slice's abstract and timing views, one a corner.
HANDOFF = build/handoff
.PHONY: handoff
handoff: route views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/npa_slice $(HANDOFF)/npa_top
	for level in npa_slice npa_top; do \
	  results=$(FLOW_WORK)/results/asap7/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	cp $(SLICE_VIEWS)/npa_slice.lef $(SLICE_VIEWS)/npa_slice_*.lib $(HANDOFF)/npa_slice/
	cp $(TOP_VIEWS)/npa_top.lef $(TOP_VIEWS)/npa_top_*.lib $(HANDOFF)/npa_top/
	ls -l $(HANDOFF)/*

.PHONY: help
help:
	@echo "make grade | synth | place | route | handoff | bench | mutants | early | test | ci | signoff"
