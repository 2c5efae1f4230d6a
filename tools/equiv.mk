# EQUIVALENCE
# Included from the top Makefile after the tool settings and the layout targets.
# Each level's last layout netlist is proved equal to its RTL. The slices are
# black boxes at the top, whose own proof is made at the slice level.

EQCHECK        ?= eqcheck
EQUIV_WORK     ?= build/equiv
EQUIV_STAGE    ?= $(or $(SCAN_STAGE),3_place)
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800

.PHONY: equiv equiv-slice equiv-top equiv-test

# LAYOUT NETLISTS
$(EQUIV_WORK)/npa_slice/layout.v: $(SLICE_RESULTS)/$(EQUIV_STAGE).odb
	mkdir -p $(@D)
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath tests/scan_shift/write_netlist.tcl) RUN_LOG_NAME_STEM=equiv_netlist \
	  SCAN_DB=$(abspath $<) SCAN_NETLIST=$(abspath $@) > $(@D)/layout.log

$(EQUIV_WORK)/npa_top/layout.v: $(TOP_RESULTS)/$(EQUIV_STAGE).odb
	mkdir -p $(@D)
	$(TOP_MAKE) run RUN_SCRIPT=$(abspath tests/scan_shift/write_netlist.tcl) RUN_LOG_NAME_STEM=equiv_netlist \
	  SCAN_DB=$(abspath $<) SCAN_NETLIST=$(abspath $@) > $(@D)/layout.log

# REFERENCE
# The scan outputs are tied low in the RTL and stitched in the layout, so they
# are taken off both sides.
EQUIV_BOXES_npa_slice =
EQUIV_BOXES_npa_top = --blackbox npa_slice

$(EQUIV_WORK)/%/in/ref.v: $(STAMPS)/synth-%.sha $(GRADE_DIR)/grade.tcl
	mkdir -p $(@D)
	libs=$$(tclsh tools/equiv/libs.tcl $(GRADE_DIR) $*) || exit 1; \
	$(GATESYN) ref --top $* $$(printf -- '--lib %s ' $$libs) $(EQUIV_BOXES_$*) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)

# CANDIDATE
$(EQUIV_WORK)/%/in/net.v: $(EQUIV_WORK)/%/layout.v tools/equiv/netlist_copy.py
	mkdir -p $(@D)
	python3 tools/equiv/netlist_copy.py --remove-port scan_out $< $@

# The stages of synthesis guide the search. They are copied, because the
# checker refuses a path through the build link.
$(EQUIV_WORK)/%/in/stages/hints.lec: build/synth/%/netlist.v
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r build/synth/$*/stages/. $(@D)/

# PROOF
# The checker runs in the real folder with its inputs one folder below. Only
# exit 0 is a pass, and a proof that runs out of time ends as no answer.
define equiv_run
	tclsh tools/equiv/job.tcl $(1) $(GRADE_DIR) $(2)/job.yaml $(EQUIV_THREADS) $(EQUIV_WALL_S)
	cd $$(readlink -f $(2)) && rm -f report.json eqcheck.log && \
	  timeout $$(($(EQUIV_WALL_S) + 300)) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | tail -1; \
	  echo "exit $$status"; exit $$status
endef

equiv-slice: $(EQUIV_WORK)/npa_slice/in/ref.v $(EQUIV_WORK)/npa_slice/in/net.v $(EQUIV_WORK)/npa_slice/in/stages/hints.lec
	$(call equiv_run,npa_slice,$(EQUIV_WORK)/npa_slice)

equiv-top: $(EQUIV_WORK)/npa_top/in/ref.v $(EQUIV_WORK)/npa_top/in/net.v $(EQUIV_WORK)/npa_top/in/stages/hints.lec
	$(call equiv_run,npa_top,$(EQUIV_WORK)/npa_top)

equiv: equiv-slice equiv-top

# BAD NETLISTS
# Each case spoils a copy of a level's layout netlist and names the exit that
# the proof must end with. The level is named before the first underscore.
equiv-test: $(EQUIV_WORK)/npa_slice/in/ref.v $(EQUIV_WORK)/npa_slice/in/net.v $(EQUIV_WORK)/npa_slice/in/stages/hints.lec \
            $(EQUIV_WORK)/npa_top/in/ref.v $(EQUIV_WORK)/npa_top/in/net.v $(EQUIV_WORK)/npa_top/in/stages/hints.lec
	@status=0; \
	for case in tests/cases/equiv/*.case; do \
	  name=$$(basename $$case .case); level=npa_$${name%%_*}; expect=$$(sed -n 's/^expect exit //p' $$case); \
	  work=$(EQUIV_WORK)/cases/$$name; rm -rf $$work; mkdir -p $$work/in; \
	  cp $(EQUIV_WORK)/$$level/in/ref.v $(EQUIV_WORK)/$$level/in/ref.v.boxes $$work/in/; \
	  cp -r $(EQUIV_WORK)/$$level/in/stages $$work/in/; \
	  if ! python3 tools/equiv/netlist_copy.py --remove-port scan_out --edit $$case \
	       $(EQUIV_WORK)/$$level/layout.v $$work/in/net.v > $$work/edit.log; then \
	    echo "FAIL  $$case: the netlist could not be spoiled"; status=1; continue; fi; \
	  tclsh tools/equiv/job.tcl $$level $(GRADE_DIR) $$work/job.yaml $(EQUIV_THREADS) $(EQUIV_WALL_S) || { status=1; continue; }; \
	  (cd $$(readlink -f $$work) && timeout $$(($(EQUIV_WALL_S) + 300)) $(EQCHECK) --config job.yaml > run.log 2>&1); result=$$?; \
	  verdict=$$(grep -h -o 'Verdict: [^:]*' $$work/run.log | tail -1); \
	  if [ $$result -eq 0 ]; then echo "FAIL  $$case: the proof passed it"; status=1; \
	  elif [ $$result -eq "$$expect" ]; then echo "ok    $$case refused ($$(grep -h '^edit' $$work/edit.log)): $$verdict"; \
	  else echo "FAIL  $$case: exit $$result where $$expect was expected, see $$work/run.log"; status=1; fi; \
	done; \
	exit $$status
