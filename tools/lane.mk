# LANE LAYOUT
LANE_DIR := $(BUILD)/lane
LANE_VIEWS := $(LANE_DIR)/views
LANE_LOGS := $(LANE_DIR)/logs
LANE_REPORTS := $(LANE_DIR)/reports
LANE_THREADS := 4
LANE_SETTINGS := flow/lane/config.tcl flow/common/load.tcl tools/pnr_steps.tcl
LANE_SDC := constraints/lane/func.sdc constraints/lane/drive.sdc constraints/derates.tcl

# Another netlist, such as one of make synth-engines, is placed with
# LANE_PNR_NETLIST=build/synth/engines-1/sgw_lane.v LANE_DIR=build/lane-1.
LANE_PNR_NETLIST ?= $(LANE_NETLIST)

OPENROAD ?= openroad

# Each stage runs in a session of its own from the project's root, since the
# SDC files source their helpers by relative path. Pictures and the
# floorplan check run in openroad, which reads the DEF.
lane_env = FLOW_DIR=$(ROOT)/flow LEVEL=lane THREADS=$(LANE_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
  TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(LIBS_SS)" FAST_LIB_FILES="$(LIBS_FF)" NETLIST=$(LANE_PNR_NETLIST) DONT_USE="$(DONT_USE)" \
  SDC_FILE=constraints/lane/func.sdc VIEW_SDC_FILE=constraints/lane/view.sdc \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  RESULTS_DIR=$(LANE_DIR) REPORTS_DIR=$(LANE_REPORTS) VIEWS_DIR=$(LANE_VIEWS) \
  PLACE_REPAIR_TCL=$(ROOT)/tools/lane_place_repair.tcl

lane_pnr = $(lane_env) $(LAYPNR) -exit -no_splash -threads $(LANE_THREADS)
lane_dirs = mkdir -p $(LANE_LOGS) $(LANE_REPORTS) $(LANE_VIEWS)

.PHONY: lane-pin-slack lane-budgets lane lane-floorplan lane-scan lane-place lane-views lane-picture \
  lane-check lane-check-fails lane-early

lane: lane-views lane-picture lane-check

# STAGES
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-scan: $(LANE_DIR)/2_scan.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-final: $(LANE_DIR)/6_final.odb $(LANE_DIR)/final.gds

$(LANE_DIR)/2_floorplan.odb: $(LANE_PNR_NETLIST) $(LANE_SETTINGS) flow/lane/floorplan.tcl \
  flow/lane/pdn.tcl flow/lane/pins.tcl flow/lane/abstract.tcl
	@$(lane_dirs)
	@echo laypnr $(notdir $@)
	@$(lane_pnr) -log $(LANE_LOGS)/2_floorplan.log flow/lane/floorplan.tcl
	@STAGE=2_floorplan $(lane_pnr) -log $(LANE_LOGS)/2_floorplan_abstract.log flow/lane/abstract.tcl \
	  || (rm -f $@; false)

$(LANE_DIR)/2_scan.odb: $(LANE_DIR)/2_floorplan.odb flow/lane/scan.tcl flow/common/scan.tcl
	@echo laypnr $(notdir $@)
	@$(lane_pnr) -log $(LANE_LOGS)/2_scan.log flow/lane/scan.tcl

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/2_scan.odb flow/lane/place.tcl flow/common/stitch.tcl tools/lane_place_repair.tcl \
  $(LANE_SETTINGS) $(LANE_SDC)
	@echo laypnr $(notdir $@)
	@$(lane_pnr) -log $(LANE_LOGS)/3_place.log flow/lane/place.tcl

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/3_place.odb flow/lane/cts.tcl flow/common/summary.tcl flow/common/crossing.tcl $(LANE_SETTINGS) $(LANE_SDC)
	@echo laypnr $(notdir $@)
	@$(lane_pnr) -log $(LANE_LOGS)/4_cts.log flow/lane/cts.tcl

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/4_cts.odb flow/common/route.tcl flow/common/summary.tcl $(LANE_SETTINGS) $(LANE_SDC)
	@echo laypnr $(notdir $@)
	@$(lane_pnr) -log $(LANE_LOGS)/5_route.log flow/common/route.tcl

# The last repairs run on extracted parasitics, one corner a session: shift
# mode at SS and at FF first, for the hold of the shift paths and the clk_q
# ports, then the functional mode at SS and at FF.
$(LANE_DIR)/5_eco.odb: $(LANE_DIR)/5_route.odb flow/common/eco.tcl flow/common/summary.tcl $(LANE_SETTINGS) $(LANE_SDC) \
  constraints/lane/shift.sdc
	@echo laypnr $(notdir $@)
	@ECO_INPUT=$< ECO_OUTPUT=$(LANE_DIR)/5_eco_shift.odb CORNER=SS ECO_TAG=shift_SS \
	  $(lane_env) SDC_FILE=constraints/lane/shift.sdc \
	  $(LAYPNR) -exit -no_splash -threads $(LANE_THREADS) -log $(LANE_LOGS)/5_eco_shift_SS.log flow/common/eco.tcl
	@ECO_INPUT=$(LANE_DIR)/5_eco_shift.odb ECO_OUTPUT=$(LANE_DIR)/5_eco_shift_FF.odb CORNER=FF ECO_TAG=shift_FF \
	  $(lane_env) SDC_FILE=constraints/lane/shift.sdc LIB_FILES="$(LIBS_FF)" \
	  $(LAYPNR) -exit -no_splash -threads $(LANE_THREADS) -log $(LANE_LOGS)/5_eco_shift_FF.log flow/common/eco.tcl
	@ECO_INPUT=$(LANE_DIR)/5_eco_shift_FF.odb ECO_OUTPUT=$(LANE_DIR)/5_eco_SS.odb CORNER=SS $(lane_pnr) \
	  -log $(LANE_LOGS)/5_eco_SS.log flow/common/eco.tcl
	@ECO_INPUT=$(LANE_DIR)/5_eco_SS.odb ECO_OUTPUT=$@ CORNER=FF $(lane_env) LIB_FILES="$(LIBS_FF)" \
	  $(LAYPNR) -exit -no_splash -threads $(LANE_THREADS) -log $(LANE_LOGS)/5_eco_FF.log flow/common/eco.tcl

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/5_eco.odb flow/common/finish.tcl flow/common/crossing.tcl flow/common/summary.tcl $(LANE_SETTINGS) $(LANE_SDC)
	@echo laypnr $(notdir $@)
	@$(lane_pnr) -log $(LANE_LOGS)/6_final.log flow/common/finish.tcl

$(LANE_DIR)/final.gds: $(LANE_DIR)/6_final.odb flow/common/merge_gds.py
	@echo klayout $(notdir $@)
	@$(call merge_gds,$(LANE_DIR)/final.def,$@,,,$(LANE_LOGS)/merge_gds.log)

# VIEWS
$(LANE_VIEWS)/sgw_lane_latency.tcl: $(LANE_DIR)/6_final.odb
# Each corner's timing view is written in a session with that corner alone.
lane-views: $(LANE_VIEWS)/sgw_lane.lef $(LANE_VIEWS)/sgw_lane_latency.tcl \
  $(foreach corner,SS FF,$(LANE_VIEWS)/sgw_lane_pin_wires_$(corner).tcl) \
  $(foreach corner,SS TT FF,$(LANE_VIEWS)/sgw_lane_$(corner).lib)

# The lane's wire at each clk pin and its reference register's clock, which
# the top's flow adds to its bounds on the lane pin budgets
# (flow/sgw/lane_budgets.tcl), one corner a session.
$(LANE_VIEWS)/sgw_lane_pin_wires_%.tcl: $(LANE_DIR)/6_final.odb flow/lane/pin_wires.tcl constraints/lane/budgets.tcl \
  constraints/lane/view.sdc $(LANE_SDC) $(LANE_SETTINGS)
	@$(lane_dirs)
	@echo laypnr $(notdir $@)
	@$(lane_env) LIB_FILES="$(LIBS_$*)" CORNER=$* PIN_WIRES=$@.tmp $(LAYPNR) -exit -no_splash -threads $(LANE_THREADS) \
	  -log $(LANE_LOGS)/pin_wires_$*.log flow/lane/pin_wires.tcl && mv $@.tmp $@

$(LANE_VIEWS)/sgw_lane.lef: $(LANE_DIR)/6_final.odb flow/lane/abstract.tcl $(LANE_SETTINGS)
	@echo laypnr $(notdir $@)
	@STAGE=6_final $(lane_pnr) -log $(LANE_LOGS)/6_final_abstract.log flow/lane/abstract.tcl

$(LANE_VIEWS)/sgw_lane_%.lib: $(LANE_DIR)/6_final.odb flow/common/timing_view.tcl \
  constraints/lane/view.sdc $(LANE_SDC)
	@$(lane_dirs)
	@echo laypnr $(notdir $@)
	@$(lane_env) LIB_FILES="$(LIBS_$*)" CORNER=$* DESIGN=sgw_lane $(LAYPNR) -exit -no_splash -threads $(LANE_THREADS) \
	  -log $(LANE_LOGS)/timing_view_$*.log flow/common/timing_view.tcl

# PICTURE AND CHECK
lane-picture: $(LANE_DIR)/lane_place.png

$(LANE_DIR)/lane_place.png: $(LANE_DIR)/3_place.odb flow/lane/picture.tcl
	@echo openroad $(notdir $@)
	@$(lane_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash \
	  -log $(LANE_LOGS)/picture.log flow/lane/picture.tcl

lane-check:
	@$(lane_dirs)
	@$(lane_env) DEF_FILE=$(LANE_DIR)/3_place.def $(OPENROAD) -exit -no_splash \
	  -log $(LANE_LOGS)/check.log flow/lane/check.tcl

# A copy of the placed DEF with one macro turned the wrong way must fail.
lane-check-fails:
	@$(lane_dirs)
	tests/cases/lane_bad_macro.sh $(LANE_DIR)/3_place.def $(LANE_DIR)/check_bad_macro.def
	@! $(lane_env) DEF_FILE=$(LANE_DIR)/check_bad_macro.def $(OPENROAD) -exit -no_splash \
	  flow/lane/check.tcl > $(LANE_LOGS)/check_bad_macro.log 2>&1
	@grep '^FAIL' $(LANE_LOGS)/check_bad_macro.log
	tests/cases/lane_bad_supply.sh $(LANE_DIR)/3_place.def $(LANE_DIR)/check_bad_supply.def
	@! $(lane_env) DEF_FILE=$(LANE_DIR)/check_bad_supply.def $(OPENROAD) -exit -no_splash \
	  flow/lane/check.tcl > $(LANE_LOGS)/check_bad_supply.log 2>&1
	@grep '^FAIL macro_legality' $(LANE_LOGS)/check_bad_supply.log
	@grep '^FAIL supplies' $(LANE_LOGS)/check_bad_supply.log
	@echo "floorplan check refused the damaged copies"

lane-early:
	$(SIGNOFF) run signoff/lane.toml --early $(LANE_DIR)/3_place.def

# PIN BUDGETS
# The lane's slack at each clk pin under its current budgets, at SS, and the
# budgets derived from it and from the top's flat timing in func mode at SS
# and FF (make flat-timing first). Run by hand; the result is committed.
LANE_PIN_SLACK := $(LANE_REPORTS)/pin_slack_SS.tsv

lane-pin-slack:
	@$(lane_dirs)
	$(lane_env) LIB_FILES="$(LIBS_SS)" CORNER=SS PIN_SLACK=$(LANE_PIN_SLACK) $(LAYPNR) -exit -no_splash \
	  -threads $(LANE_THREADS) -log $(LANE_LOGS)/pin_slack.log flow/lane/pin_slack.tcl

lane-budgets: lane-pin-slack
	python3 flow/lane/derive_budgets.py constraints/lane/budgets.tcl $(REPORTS_OUT)/flat/func_SS/lane_pins.tsv \
	  $(REPORTS_OUT)/flat/func_FF/lane_pins.tsv $(LANE_PIN_SLACK) constraints/lane/budgets.tcl
