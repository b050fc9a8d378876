# TOP LAYOUT
# laypnr runs each stage script of flow/sgw in a session of its own, from
# the project's root, since the SDC files source their helpers by relative
# path. The picture and the floorplan check run in openroad, from the DEF.

SGW_DIR := $(BUILD)/sgw
SGW_LOGS := $(SGW_DIR)/logs
SGW_REPORTS := $(SGW_DIR)/reports
SGW_SCRATCH := $(SGW_DIR)/scratch
SGW_THREADS := 8
SGW_SETTINGS := flow/sgw/config.tcl flow/common/load.tcl tools/pnr_steps.tcl
SGW_SDC := $(SGW_SDC_FILE) constraints/derates.tcl

# The synthesized netlist; before the first synthesis pass
# SGW_PNR_NETLIST=$(SGW_SCRATCH)/sgw.v.
SGW_PNR_NETLIST ?= $(SGW_NETLIST)
SGW_LANE_LEF ?= $(BUILD)/lane/views/sgw_lane.lef
SGW_LANE_LIB ?= $(BUILD)/lane/views/sgw_lane_SS.lib
SGW_LANE_LIB_FF ?= $(BUILD)/lane/views/sgw_lane_FF.lib
SGW_LANE_GDS ?= $(BUILD)/lane/final.gds
SGW_LANE_LATENCY ?= $(BUILD)/lane/views/sgw_lane_latency.tcl
SGW_LANE_PIN_WIRES ?= $(BUILD)/lane/views/sgw_lane_pin_wires_SS.tcl
SGW_LANE_PIN_WIRES_FF ?= $(BUILD)/lane/views/sgw_lane_pin_wires_FF.tcl
# The lane pin budgets that bound the placement and repair stages.
SGW_BUDGETS := flow/sgw/lane_budgets.tcl constraints/lane/budgets.tcl $(SGW_LANE_PIN_WIRES) $(SGW_LANE_PIN_WIRES_FF)
SGW_SDC_FILE ?= constraints/sgw/func.sdc
# Global placement seed; empty takes the one in flow/sgw/config.tcl.
SGW_SEED ?=

OPENROAD ?= openroad

sgw_env = FLOW_DIR=$(ROOT)/flow LEVEL=sgw THREADS=$(SGW_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
  TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(LIBS_SS)" FAST_LIB_FILES="$(LIBS_FF)" NETLIST=$(SGW_PNR_NETLIST) DONT_USE="$(DONT_USE)" \
  LANE_LEF=$(SGW_LANE_LEF) LANE_LIB=$(SGW_LANE_LIB) LANE_LIB_FF=$(SGW_LANE_LIB_FF) LANE_LATENCY=$(SGW_LANE_LATENCY) \
  LANE_PIN_WIRES=$(SGW_LANE_PIN_WIRES) LANE_PIN_WIRES_FF=$(SGW_LANE_PIN_WIRES_FF) \
  BLOCK_LIBS=$(SGW_LANE_LIB) BLOCK_LIBS_FF=$(SGW_LANE_LIB_FF) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  SDC_FILE=$(SGW_SDC_FILE) PLACE_SEED=$(SGW_SEED) \
  PLACE_REPAIR_TCL=$(ROOT)/tools/sgw_place_repair.tcl \
  RESULTS_DIR=$(SGW_DIR) REPORTS_DIR=$(SGW_REPORTS)

sgw_pnr = $(sgw_env) $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS)
sgw_dirs = mkdir -p $(SGW_LOGS) $(SGW_REPORTS)

.PHONY: sgw-spef sgw-views sgw-final sgw-route sgw-cts sgw sgw-scratch sgw-floorplan sgw-scan sgw-place sgw-picture sgw-route-picture sgw-check \
  sgw-check-fails sgw-early sgw-routability sgw-lane-views

sgw: sgw-place sgw-picture sgw-check

sgw-scratch:
	mkdir -p $(SGW_SCRATCH)
	LIBS="$(LIBS_SS)" LEFS="$(LEFS)" DONT_USE="$(DONT_USE)" THREADS=$(SGW_THREADS) \
	  $(GATESYN) tools/synth.tcl sgw $(ENGINES) $(SGW_SCRATCH) > $(SGW_SCRATCH)/synth.log 2>&1

# STAGES
sgw-floorplan: $(SGW_DIR)/2_floorplan.odb
sgw-scan: $(SGW_DIR)/2_scan.odb
sgw-place: $(SGW_DIR)/3_place.odb
sgw-cts: $(SGW_DIR)/4_cts.odb
sgw-route: $(SGW_DIR)/5_route.odb
sgw-final: $(SGW_DIR)/6_final.odb $(SGW_DIR)/final.gds

# The lane's views are read where they stand, so make never rebuilds the lane
# from here. A change of their contents alone starts the top again.
$(SGW_DIR)/lane_views.sum: sgw-lane-views
	@mkdir -p $(@D)
	@cat $(SGW_LANE_LEF) $(wildcard $(SGW_LANE_LIB)) | md5sum | cmp -s - $@ \
	  || cat $(SGW_LANE_LEF) $(wildcard $(SGW_LANE_LIB)) | md5sum > $@

$(SGW_DIR)/2_floorplan.odb: $(SGW_PNR_NETLIST) $(SGW_SETTINGS) $(SGW_SDC) flow/sgw/floorplan.tcl flow/sgw/pdn.tcl \
  $(SGW_DIR)/lane_views.sum
	$(sgw_dirs)
	$(sgw_pnr) -log $(SGW_LOGS)/2_floorplan.log flow/sgw/floorplan.tcl || (rm -f $@; false)

$(SGW_DIR)/2_scan.odb: $(SGW_DIR)/2_floorplan.odb flow/sgw/scan.tcl flow/common/scan.tcl
	$(sgw_pnr) -log $(SGW_LOGS)/2_scan.log flow/sgw/scan.tcl || (rm -f $@; false)

$(SGW_DIR)/3_place.odb: $(SGW_DIR)/2_scan.odb flow/sgw/place.tcl flow/sgw/scan_tree.tcl flow/common/stitch.tcl \
  tools/sgw_place_repair.tcl $(SGW_SETTINGS) $(SGW_SDC) $(SGW_BUDGETS)
	$(sgw_pnr) -log $(SGW_LOGS)/3_place.log flow/sgw/place.tcl || (rm -f $@; false)

$(SGW_DIR)/4_cts.odb: $(SGW_DIR)/3_place.odb flow/sgw/cts.tcl flow/sgw/latency.tcl flow/common/crossing.tcl flow/common/summary.tcl \
  $(SGW_SETTINGS) $(SGW_SDC) $(SGW_BUDGETS)
	$(sgw_pnr) -log $(SGW_LOGS)/4_cts.log flow/sgw/cts.tcl || (rm -f $@; false)

$(SGW_DIR)/5_route.odb: $(SGW_DIR)/4_cts.odb flow/common/route.tcl flow/common/summary.tcl $(SGW_SETTINGS) $(SGW_SDC) \
  $(SGW_BUDGETS)
	$(sgw_pnr) -log $(SGW_LOGS)/5_route.log flow/common/route.tcl || (rm -f $@; false)

# One pass of the hold buffer recovery: four measuring sessions, then the
# recovery. Its input is the ECO's FF session or the pass before, whose
# router report it carries on.
sgw_recover_input = $(if $(filter 1,$(1)),$(SGW_DIR)/5_eco_FF.odb,$(SGW_DIR)/5_eco_recovered_$(shell expr $(1) - 1).odb)
sgw_recover_drc = $(if $(filter 1,$(1)),$(SGW_REPORTS)/5_eco_FF_drc.rpt,$(SGW_REPORTS)/5_recover_$(shell expr $(1) - 1)_drc.rpt)
define sgw_recover
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	RECOVER_STEP=measure RECOVER_INPUT=$(call sgw_recover_input,$(1)) \
	  RECOVER_TABLE=$(SGW_REPORTS)/5_recover_$(1)_$(mode)_$(corner).txt \
	  $(sgw_env) SDC_FILE=constraints/sgw/$(mode).sdc LIB_FILES="$(LIBS_$(corner))" BLOCK_LIBS=$(BUILD)/lane/views/sgw_lane_$(corner).lib \
	  $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS) -log $(SGW_LOGS)/5_recover_$(1)_$(mode)_$(corner).log \
	  flow/common/hold_recovery.tcl || { rm -f $@; exit 1; };))
	RECOVER_STEP=apply RECOVER_INPUT=$(call sgw_recover_input,$(1)) RECOVER_OUTPUT=$(SGW_DIR)/5_eco_recovered_$(1).odb \
	  RECOVER_TABLES="$(foreach mode,func shift,$(foreach corner,SS FF,$(SGW_REPORTS)/5_recover_$(1)_$(mode)_$(corner).txt))" \
	  RECOVER_DRC_INPUT=$(call sgw_recover_drc,$(1)) RECOVER_DRC=$(SGW_REPORTS)/5_recover_$(1)_drc.rpt RECOVER_TIMING=$(SGW_REPORTS)/5_recover_$(1)_timing.rpt \
	  $(sgw_pnr) -log $(SGW_LOGS)/5_recover_$(1).log flow/common/hold_recovery.tcl || (rm -f $@; false)

endef

# The last repairs run on extracted parasitics: shift mode at SS and at FF
# first, a corner a session, then the functional mode at SS, and at FF in a
# session that holds SS too, so that hold buffers at FF keep setup at SS.
# Two passes of the hold buffer recovery then take hold buffers off paths
# that miss setup, by the hold that four sessions of one corner and mode
# each measure (flow/common/hold_recovery.tcl); the second sees the slack
# that the first left. The route fix routes again the nets
# of the router's violations that are left (flow/common/route_fix.tcl).
$(SGW_DIR)/5_eco.odb: $(SGW_DIR)/5_route.odb flow/common/eco.tcl flow/common/hold_recovery.tcl flow/common/route_fix.tcl \
  flow/common/summary.tcl \
  $(SGW_SETTINGS) $(SGW_SDC) constraints/sgw/shift.sdc $(SGW_BUDGETS)
	ECO_INPUT=$< ECO_OUTPUT=$(SGW_DIR)/5_eco_shift.odb CORNER=SS ECO_TAG=shift_SS $(sgw_env) \
	  SDC_FILE=constraints/sgw/shift.sdc $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS) \
	  -log $(SGW_LOGS)/5_eco_shift_SS.log flow/common/eco.tcl || (rm -f $@; false)
	ECO_INPUT=$(SGW_DIR)/5_eco_shift.odb ECO_OUTPUT=$(SGW_DIR)/5_eco_shift_FF.odb CORNER=FF ECO_TAG=shift_FF $(sgw_env) \
	  SDC_FILE=constraints/sgw/shift.sdc LIB_FILES="$(LIBS_FF)" BLOCK_LIBS=$(SGW_LANE_LIB_FF) \
	  $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS) -log $(SGW_LOGS)/5_eco_shift_FF.log flow/common/eco.tcl || (rm -f $@; false)
	ECO_INPUT=$(SGW_DIR)/5_eco_shift_FF.odb ECO_OUTPUT=$(SGW_DIR)/5_eco_SS.odb CORNER=SS $(sgw_pnr) \
	  -log $(SGW_LOGS)/5_eco_SS.log flow/common/eco.tcl || (rm -f $@; false)
	ECO_INPUT=$(SGW_DIR)/5_eco_SS.odb ECO_OUTPUT=$(SGW_DIR)/5_eco_FF.odb CORNER=SS_FF ECO_TAG=FF $(sgw_env) \
	  $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS) -log $(SGW_LOGS)/5_eco_FF.log flow/common/eco.tcl || (rm -f $@; false)
	$(foreach pass,1 2,$(call sgw_recover,$(pass)))
	FIX_INPUT=$(SGW_DIR)/5_eco_recovered_2.odb FIX_DRC_INPUT=$(SGW_REPORTS)/5_recover_2_drc.rpt FIX_OUTPUT=$@ $(sgw_pnr) \
	  -log $(SGW_LOGS)/5_fix.log flow/common/route_fix.tcl || (rm -f $@; false)

$(SGW_DIR)/6_final.odb: $(SGW_DIR)/5_eco.odb flow/common/finish.tcl flow/common/summary.tcl $(SGW_SETTINGS) $(SGW_SDC)
	$(sgw_pnr) -log $(SGW_LOGS)/6_final.log flow/common/finish.tcl || (rm -f $@; false)

$(SGW_DIR)/final.gds: $(SGW_DIR)/6_final.odb $(SGW_LANE_GDS) $(SGW_LANE_LEF) flow/common/merge_gds.py
	$(call merge_gds,$(SGW_DIR)/final.def,$@,$(SGW_LANE_LEF),sgw_lane=$(SGW_LANE_GDS),$(SGW_LOGS)/merge_gds.log)

# PARASITICS
# finish.tcl writes 6_final.spef when laypnr's extractor takes the layout. It
# refused the top's unclosed route (RCX-0577, shorts), and openroad's
# extractor, with the same rules, then extracts final.def instead. The
# report says which of the two wrote the SPEF.
sgw-spef: $(SGW_DIR)/6_final.spef

$(SGW_DIR)/6_final.spef: $(SGW_DIR)/6_final.odb flow/common/extract_def.tcl
	$(sgw_env) DEF_FILE=$(SGW_DIR)/final.def SPEF_FILE=$@.tmp $(OPENROAD) -exit -no_splash \
	  -log $(SGW_LOGS)/6_final_extract_def.log flow/common/extract_def.tcl
	mv $@.tmp $@
	echo "EXTRACTED BY openroad from final.def after laypnr refused the layout: $@" >> $(SGW_REPORTS)/6_final_extraction.rpt

# VIEWS
# Each corner's timing view is written in a session with that corner alone.
SGW_VIEWS := $(SGW_DIR)/views
sgw-views: $(SGW_VIEWS)/sgw.lef $(foreach corner,SS TT FF,$(SGW_VIEWS)/sgw_$(corner).lib)

$(SGW_VIEWS)/sgw.lef: $(SGW_DIR)/6_final.odb flow/sgw/abstract.tcl
	mkdir -p $(SGW_VIEWS)
	$(sgw_env) VIEWS_DIR=$(SGW_VIEWS) $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS) \
	  -log $(SGW_LOGS)/6_final_abstract.log flow/sgw/abstract.tcl

$(SGW_VIEWS)/sgw_%.lib: $(SGW_DIR)/6_final.spef flow/common/timing_view.tcl constraints/sgw/view.sdc $(SGW_SDC)
	mkdir -p $(SGW_VIEWS)
	$(sgw_env) LIB_FILES="$(LIBS_$*)" BLOCK_LIBS=$(BUILD)/lane/views/sgw_lane_$*.lib CORNER=$* DESIGN=sgw \
	  VIEW_SDC_FILE=constraints/sgw/view.sdc VIEWS_DIR=$(SGW_VIEWS) \
	  $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS) -log $(SGW_LOGS)/timing_view_$*.log flow/common/timing_view.tcl

# PICTURE AND CHECK
sgw-picture: $(SGW_DIR)/sgw_place.png

$(SGW_DIR)/sgw_place.png: $(SGW_DIR)/3_place.odb flow/sgw/picture.tcl
	$(sgw_env) PICTURE_DEF=$(SGW_DIR)/3_place.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=1000 \
	  CONGESTION_PNG=$(abspath $(SGW_REPORTS)/congestion.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -no_init -log $(SGW_LOGS)/picture.log flow/sgw/picture.tcl

# The routed top, and the tag array's corner of the band with its grid.
sgw-route-picture: $(SGW_DIR)/sgw_route.png

$(SGW_DIR)/sgw_route.png: $(SGW_DIR)/6_final.odb flow/sgw/picture.tcl
	$(sgw_env) PICTURE_DEF=$(SGW_DIR)/final.def PICTURE_PNG=$(abspath $(SGW_DIR)/sgw_final.png) PICTURE_WIDTH=1400 \
	  ROUTE_PNG=$(abspath $@) BAND_PNG=$(abspath $(SGW_DIR)/sgw_band.png) BAND_AREA="180 124 262 158" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init -log $(SGW_LOGS)/route_picture.log flow/sgw/picture.tcl

# A failed item passes only where signoff/pending lists it (sgw_check:ITEM).
sgw-check:
	-$(sgw_env) DEF_FILE=$(SGW_DIR)/3_place.def $(OPENROAD) -exit -no_splash -no_init \
	  -log $(SGW_LOGS)/check.log flow/sgw/check.tcl > /dev/null 2>&1
	python3 tests/listed_fails.py sgw $(SGW_LOGS)/check.log signoff/pending

# The check must refuse a layout with one lane moved off its place.
sgw-check-fails:
	mkdir -p $(SGW_SCRATCH)
	tclsh tests/cases/sgw_move_lane.tcl $(SGW_DIR)/3_place.def $(SGW_SCRATCH)/moved_lane.def
	! $(sgw_env) DEF_FILE=$(SGW_SCRATCH)/moved_lane.def $(OPENROAD) -exit -no_splash -no_init \
	  -log $(SGW_LOGS)/check_fails.log flow/sgw/check.tcl

sgw-early: $(SGW_DIR)/3_place.odb
	$(SIGNOFF) run signoff/sgw.toml --early $(SGW_DIR)/3_place.def

# Congestion of the placed top by a trial global route, in laypnr.
sgw-routability: $(SGW_DIR)/3_place.odb
	$(sgw_pnr) -log $(SGW_LOGS)/3_place_routability.log tools/sgw_routability.tcl
