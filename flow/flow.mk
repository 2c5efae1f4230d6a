# LAYOUT TARGETS
# Included from the top Makefile after the tool settings, which give PNR (the
# place-and-route program that runs the OpenROAD flow scripts), OPENROAD (for
# pictures) and FLOW_HOME.

FLOW_WORK      ?= $(abspath build/flow)
FLOW_CORES     ?= 6
SLICE_NETLIST  ?= build/synth/npa_slice/netlist.v
TOP_NETLIST    ?= build/synth/npa_top/netlist.v
SLICE_SDC      ?= constraints/npa_slice_func.sdc
TOP_SDC        ?= constraints/npa_top_func.sdc
# The SDCs source this file from their own folder, so a copy of an SDC takes
# it along.
PORT_REFERENCE  = constraints/port_reference.tcl
# The top's SDCs also source this one, which finds the scan pins of each clock.
SCAN_CLOCK      = constraints/scan_clock.tcl

# DFFHQx4 has no scan twin, and the platform's own list is replaced here.
FLOW_DONT_USE  ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

SLICE_RESULTS   = $(FLOW_WORK)/results/asap7/npa_slice/base
TOP_RESULTS     = $(FLOW_WORK)/results/asap7/npa_top/base
SLICE_VIEWS     = $(FLOW_WORK)/views/npa_slice
TOP_VIEWS       = $(FLOW_WORK)/views/npa_top

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(PNR) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" EXTRACTOR=$(OPENROAD) $(PNR_FLOW_VARS)

SLICE_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/slice/config.mk) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

TOP_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/top/config.mk) \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan-slice place-slice views-slice floorplan-top place-top \
        check-floorplan check-floorplan-test pictures

# GDS MERGE
# The stock flow merges the GDS again on every call, and a new GDS of the
# same layout would void the slice's sign-off at the top. The merged file is
# kept while it is newer than the final DEF.
keep_gds = $$([ $(1)/6_1_merged.gds -nt $(1)/6_final.def ] && echo -o $(1)/6_1_merged.gds)

# CONTENT STAMPS OF THE SETTINGS
# The settings files and SDCs are tracked by content, so that a fresh checkout
# over a kept build/ redoes nothing whose inputs are unchanged.
$(eval $(call content_stamp,flow-slice-config,flow/slice/config.mk))
$(eval $(call content_stamp,flow-slice-sdc,$(SLICE_SDC) $(PORT_REFERENCE)))
$(eval $(call content_stamp,flow-top-config,flow/top/config.mk))
$(eval $(call content_stamp,flow-top-sdc,$(TOP_SDC) flow/top_scan_mode_free.sdc $(PORT_REFERENCE) $(SCAN_CLOCK)))

# NETLIST HAND-OVER
# A new netlist, SDC or settings file restarts the level from its first
# database, since the stock flow does not track the settings file.
# The layout is timed with scan_en free. Held at 0, it makes every SI pin
# unobservable, and timing repair then rewires the chains. The scan flop swap
# reads flow/scan_free.sdc, which says how scan_en is timed instead.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(STAMPS)/flow-slice-config.sha
	mkdir -p $(@D)
	rm -f $(SLICE_RESULTS)/1_synth.odb
	cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(STAMPS)/flow-slice-sdc.sha
	mkdir -p $(@D)
	rm -f $(SLICE_RESULTS)/1_synth.odb
	grep -v 'set_case_analysis .*scan_en' $(SLICE_SDC) > $@
	cp $(PORT_REFERENCE) $(@D)/

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(STAMPS)/flow-top-config.sha
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_synth.odb
	cp $< $@

# The top's layout leaves scan_mode free as well, for the reason that its
# file gives.
$(TOP_RESULTS)/1_2_yosys.sdc: $(STAMPS)/flow-top-sdc.sha
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_synth.odb
	grep -v 'set_case_analysis .*scan_\(en\|mode\)' $(TOP_SDC) > $@
	cat flow/top_scan_mode_free.sdc >> $@
	cp $(PORT_REFERENCE) $(SCAN_CLOCK) $(@D)/

# UNTRACKED HOOKS
# The stock flow does not track these hook scripts. Each hook's content hash
# is kept in the results folder; a hook whose content changed since the last
# run removes the database of its stage, so the flow redoes the stage and all
# that follow it. A results folder with no hash yet (a new build) starts the
# record. The stock flow also compares the dates of some hooks (the power
# grid and macro scripts) with its databases, so an unchanged hook takes the
# date of its hash file. A hash file made for the first time takes the date of
# its hook, so that a hook newly tracked in a kept build does not look new:
# when the slice's views were first tracked, their fresh hash files made the
# flow see them as new and rebuild the top from synthesis.
SLICE_HOOKS = flow/scan_swap.tcl:2_1_floorplan.odb flow/scan_free.sdc:2_1_floorplan.odb flow/tapcell.tcl:2_3_floorplan_tapcell.odb \
  flow/slice/pdn.tcl:2_4_floorplan_pdn.odb flow/slice/macros.tcl:2_2_floorplan_macro.odb \
  flow/scan_stitch.tcl:3_1_place_gp_skip_io.odb flow/slice/pins.tcl:3_2_place_iop.odb \
  flow/place_repair.tcl:3_5_place_dp.odb
TOP_HOOKS = flow/scan_swap.tcl:2_1_floorplan.odb flow/scan_free.sdc:2_1_floorplan.odb flow/top/outline.tcl:2_2_floorplan_macro.odb \
  flow/top/macros.tcl:2_2_floorplan_macro.odb flow/top/pdn.tcl:2_4_floorplan_pdn.odb \
  flow/tapcell.tcl:2_3_floorplan_tapcell.odb flow/scan_stitch.tcl:3_1_place_gp_skip_io.odb \
  flow/top_scan_stitch.tcl:3_1_place_gp_skip_io.odb flow/top/pins.tcl:3_2_place_iop.odb flow/top_place_post.tcl:3_3_place_gp.odb \
  flow/place_repair.tcl:3_5_place_dp.odb flow/top_cts_pre.tcl:4_1_cts.odb flow/top_cts_post.tcl:4_1_cts.odb \
  flow/top/route_setup.tcl:5_1_grt.odb $(PNR_ROUTE_HOOK):5_1_grt.odb flow/eco_extract.tcl:5_2_route.odb flow/extract_open.tcl:5_2_route.odb \
  flow/top_final_pre.tcl:6_final.odb flow/eco_hold.tcl:5_2_route.odb flow/eco_setup.tcl:5_2_route.odb flow/eco_size.tcl:5_2_route.odb flow/eco_area.tcl:5_2_route.odb flow/top/eco.tcl:5_2_route.odb flow/top/eco.mk:5_2_route.odb flow/top/pin_stubs.tcl:5_2_route.odb

# The slice's abstract and timing views are inputs of the top from its
# floorplan on. The stock flow sees only their dates, so a new slice layout
# left the top's placement and tree as they were (troute-36, placed on
# route-25's views); their content is tracked as the hooks' is.
TOP_HOOKS += $(SLICE_VIEWS)/npa_slice.lef:2_1_floorplan.odb $(SLICE_VIEWS)/npa_slice_slow.lib:2_1_floorplan.odb \
  $(SLICE_VIEWS)/npa_slice_fast.lib:2_1_floorplan.odb $(SLICE_VIEWS)/npa_slice_typical.lib:2_1_floorplan.odb

define redo_after_hooks
	@mkdir -p $(1)/.hooks
	@for pair in $(2); do \
	  hook=$${pair%%:*}; stage=$(1)/$${pair##*:}; \
	  stamp=$(1)/.hooks/$$(echo $$pair | tr '/:' '__').sha; \
	  sum=$$(sha256sum < $$hook) || exit 1; \
	  if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	    touch -r $$stamp $$hook; \
	  else \
	    if [ -f $$stamp ] && [ -f $$stage ]; then echo "$$hook changed, redoing $$stage"; rm -f $$stage; new=0; else new=1; fi; \
	    echo "$$sum" > $$stamp; \
	    if [ $$new = 1 ]; then touch -r $$hook $$stamp; fi; \
	  fi; \
	done
endef

# SLICE
floorplan-slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call redo_after_hooks,$(SLICE_RESULTS),$(SLICE_HOOKS))
	$(SLICE_MAKE) floorplan

place-slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call redo_after_hooks,$(SLICE_RESULTS),$(SLICE_HOOKS))
	$(SLICE_MAKE) place
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_paths

# Clock tree and routing from the placed slice, through GDS. The settings
# file of these stages restarts the slice from its clock tree.
SLICE_ROUTE_HOOKS = flow/slice/route.mk:4_1_cts.odb flow/slice/cts_setup.tcl:4_1_cts.odb $(PNR_CTS_HOOK):4_1_cts.odb \
  flow/slice/cts_finish.tcl:4_1_cts.odb flow/slice/route_layers.tcl:5_1_grt.odb $(PNR_ROUTE_HOOK):5_1_grt.odb \
  flow/eco_extract.tcl:5_2_route.odb flow/extract_open.tcl:5_2_route.odb flow/eco_hold.tcl:5_2_route.odb flow/eco_setup.tcl:5_2_route.odb flow/eco_size.tcl:5_2_route.odb flow/eco_vt.tcl:5_2_route.odb flow/eco_area.tcl:5_2_route.odb flow/slice/eco.tcl:5_2_route.odb flow/slice/eco.mk:5_2_route.odb

.PHONY: cts-slice grt-slice route-slice picture-slice-routed

cts-slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call redo_after_hooks,$(SLICE_RESULTS),$(SLICE_HOOKS) $(SLICE_ROUTE_HOOKS))
	$(SLICE_MAKE) cts

grt-slice: cts-slice
	$(SLICE_MAKE) grt

# Fillers only, of every Vt so that each gap matches its neighbours'
# implant. They are given on the command line because the platform adds its
# decaps to any list, and decaps carry M1 obstructions, which can break
# spacing to wires that are already routed.
SLICE_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

route-slice: grt-slice
	$(SLICE_MAKE) FILL_CELLS="$(SLICE_FILL_CELLS)" $(SLICE_RESULTS)/6_final.def
	$(SLICE_MAKE) FILL_CELLS="$(SLICE_FILL_CELLS)" $(call keep_gds,$(SLICE_RESULTS)) finish
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/final_spef.tcl) RUN_LOG_NAME_STEM=6_final_spef
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/slice/route_report.tcl) RUN_LOG_NAME_STEM=6_route_figures \
	  REPORT_SDC=$(abspath $(SLICE_SDC))

picture-slice-routed:
	$(PICTURE_MAKE) DESIGN_CONFIG=$(abspath flow/slice/config.mk) run RUN_SCRIPT=$(abspath flow/slice/picture_routed.tcl) \
	  RUN_LOG_NAME_STEM=picture_routed PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_FILE=$(abspath runs/npa_slice_routed.png)
	convert runs/npa_slice_routed.png -resize 900x -colors 8 runs/npa_slice_routed.png

# Each corner's timing view comes from a session of its own, from the routed
# slice and from the SDC without its driving cells, which would otherwise be
# counted into every arc. A view is copied over the kept one only when it
# changed, since the top's floorplan depends on the views and would otherwise
# be redone every time.
views-slice: route-slice
	mkdir -p $(SLICE_VIEWS)/new
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_VIEWS)/new/npa_slice_views.sdc
	cp $(PORT_REFERENCE) $(SLICE_VIEWS)/new/
	for corner in slow typical fast; do \
	  $(SLICE_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_SDC=$(SLICE_VIEWS)/new/npa_slice_views.sdc VIEW_DIR=$(SLICE_VIEWS)/new \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' || exit 1; \
	done
	for file in $(SLICE_VIEWS)/new/*; do \
	  cmp -s $$file $(SLICE_VIEWS)/$${file##*/} || cp $$file $(SLICE_VIEWS)/; \
	done

# TOP
floorplan-top: views-slice $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(call redo_after_hooks,$(TOP_RESULTS),$(TOP_HOOKS))
	$(TOP_MAKE) floorplan

place-top: views-slice $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(call redo_after_hooks,$(TOP_RESULTS),$(TOP_HOOKS))
	$(TOP_MAKE) place
	$(TOP_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_paths

# Clock tree, repair, global and detailed routing, fillers, the final report
# and the GDS, which takes the slice's layout from the routed slice.
.PHONY: route-top views-top picture-top-routed
route-top: place-top
	$(call redo_after_hooks,$(TOP_RESULTS),$(TOP_HOOKS))
	$(TOP_MAKE) cts route $(TOP_RESULTS)/6_final.def
	$(TOP_MAKE) $(call keep_gds,$(TOP_RESULTS)) finish
	$(TOP_MAKE) run RUN_SCRIPT=$(abspath flow/final_spef.tcl) RUN_LOG_NAME_STEM=6_final_spef
	$(TOP_MAKE) run RUN_SCRIPT=$(abspath flow/top_route_report.tcl) RUN_LOG_NAME_STEM=6_route_figures \
	  REPORT_SDC=$(abspath $(TOP_SDC))

# The engine's own views for the chip, written as the slice's are.
views-top: route-top
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/npa_top_views.sdc
	cp $(PORT_REFERENCE) $(SCAN_CLOCK) $(TOP_VIEWS)/
	for corner in slow typical fast; do \
	  $(TOP_MAKE) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_SDC=$(TOP_VIEWS)/npa_top_views.sdc VIEW_DIR=$(TOP_VIEWS) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(SLICE_VIEWS)/npa_slice_typical.lib' || exit 1; \
	done

picture-top-routed:
	$(PICTURE_MAKE) DESIGN_CONFIG=$(abspath flow/top/config.mk) SLICE_VIEWS=$(SLICE_VIEWS) run RUN_SCRIPT=$(abspath flow/top_routed_picture.tcl) \
	  RUN_LOG_NAME_STEM=picture_routed PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_FILE=$(abspath runs/npa_top_routed.png)
	convert runs/npa_top_routed.png -resize 900x -colors 16 runs/npa_top_routed.png

# CHECKS
check-floorplan:
	$(SLICE_MAKE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=slice CHECK_DB=$(SLICE_RESULTS)/3_place.odb
	$(TOP_MAKE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/3_place.odb

# Each case spoils the placed slice and must fail the check on the item that
# its first line names.
# Each bad case names the failing item on its first line and the level on its
# second.
FLOORPLAN_CASE_ARGS = RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=$$stem \
  CHECK_LEVEL=$$level CHECK_EDIT=$(abspath .)/$$case

check-floorplan-test:
	for case in tests/cases/floorplan/*.tcl; do \
	  item=$$(sed -n '1s/^# expect FAIL //p' $$case); \
	  level=$$(sed -n '2s/^# level //p' $$case); \
	  stem=check_$$(basename $$case .tcl); \
	  rm -f $(FLOW_WORK)/logs/asap7/npa_$$level/base/$$stem.log; \
	  if [ "$$level" = slice ]; then \
	    $(SLICE_MAKE) run $(FLOORPLAN_CASE_ARGS) CHECK_DB=$(SLICE_RESULTS)/3_place.odb > /dev/null 2>&1; \
	  elif [ "$$level" = top ]; then \
	    $(TOP_MAKE) run $(FLOORPLAN_CASE_ARGS) CHECK_DB=$(TOP_RESULTS)/3_place.odb > /dev/null 2>&1; \
	  else \
	    echo "$$case: no level on its second line"; exit 1; \
	  fi && { echo "$$case: the check passed a bad layout"; exit 1; }; \
	  grep -q "^FAIL  $$item" $(FLOW_WORK)/logs/asap7/npa_$$level/base/$$stem.log || \
	    { echo "$$case: no failure on $$item"; exit 1; }; \
	  echo "$$case: fails on $$item as it must"; \
	done

# PICTURES
# The viewer leaves out cells under a pixel, so each picture is drawn 4,000
# pixels wide, then cut to 900 pixels and eight colours to keep the file small.
PICTURE_MAKE = $(FLOW_MAKE) OPENROAD_EXE=$(OPENROAD) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=4000

pictures:
	$(PICTURE_MAKE) DESIGN_CONFIG=$(abspath flow/slice/config.mk) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(SLICE_RESULTS)/3_place.def PICTURE_FILE=$(abspath runs/npa_slice_placed.png)
	$(PICTURE_MAKE) DESIGN_CONFIG=$(abspath flow/top/config.mk) SLICE_VIEWS=$(SLICE_VIEWS) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_FILE=$(abspath runs/npa_top_placed.png)
	convert runs/npa_slice_placed.png -resize 900x -colors 8 runs/npa_slice_placed.png
	convert runs/npa_top_placed.png -resize 900x -colors 8 runs/npa_top_placed.png
