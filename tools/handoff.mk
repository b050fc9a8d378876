# HAND-OFF VIEWS
# GDS, LEF, Liberty of each mode at SS, TT and FF, netlist, SPEF and one SDC
# for each mode, of both levels, gathered under build/handoff. The SDC files
# are written by laypnr from the finished layout, with the port budgets
# resolved against the tree.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff-logs
VIEW_CORNERS := SS TT FF

.PHONY: handoff handoff-crossings

# SHIFT-MODE VIEWS
# Written as the functional views are, a corner a session, from the mode's
# own SDC. The top's views read the lanes' functional views of the same
# corner, as the top's flow and sign-off time its shift mode: the lane's
# shift SDC puts one clock on clk and clk_q, so its own shift view relates
# every arc to clk and leaves clk_q on none.
LANE_SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/sgw_lane_shift_$(corner).lib)
SGW_SHIFT_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(SGW_VIEWS)/sgw_shift_$(corner).lib)

$(LANE_VIEWS)/sgw_lane_shift_%.lib: $(LANE_DIR)/6_final.odb flow/common/timing_view.tcl constraints/lane/shift.sdc \
  $(LANE_SDC)
	@$(lane_dirs)
	@echo laypnr $(notdir $@)
	@$(lane_env) LIB_FILES="$(LIBS_$*)" CORNER=$* DESIGN=sgw_lane VIEW_NAME=sgw_lane_shift_$* \
	  VIEW_SDC_FILE=constraints/lane/shift.sdc $(LAYPNR) -exit -no_splash -threads $(LANE_THREADS) \
	  -log $(LANE_LOGS)/timing_view_shift_$*.log flow/common/timing_view.tcl

$(SGW_VIEWS)/sgw_shift_%.lib: $(SGW_DIR)/6_final.spef $(LANE_VIEWS)/sgw_lane_%.lib flow/common/timing_view.tcl \
  constraints/sgw/shift.sdc constraints/derates.tcl
	mkdir -p $(SGW_VIEWS)
	$(sgw_env) LIB_FILES="$(LIBS_$*)" BLOCK_LIBS=$(LANE_VIEWS)/sgw_lane_$*.lib CORNER=$* DESIGN=sgw \
	  VIEW_NAME=sgw_shift_$* VIEW_SDC_FILE=constraints/sgw/shift.sdc VIEWS_DIR=$(SGW_VIEWS) \
	  $(LAYPNR) -exit -no_splash -threads $(SGW_THREADS) -log $(SGW_LOGS)/timing_view_shift_$*.log flow/common/timing_view.tcl

handoff_sdc = mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS); \
  $(2) LIB_FILES="$(LIBS_SS)" MODE_SDC_FILE=constraints/$(1)/$(3).sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(4)_$(3).sdc \
    $(LAYPNR) -exit -no_splash -threads 4 -log $(HANDOFF_LOGS)/$(4)_$(3)_sdc.log flow/common/handoff_sdc.tcl

handoff: lane-views sgw-views $(LANE_SHIFT_VIEWS) $(SGW_SHIFT_VIEWS) $(LANE_DIR)/final.gds $(SGW_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)/lane $(HANDOFF_DIR)/sgw
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/lane/sgw_lane.gds
	cp $(LANE_DIR)/6_final.v $(HANDOFF_DIR)/lane/sgw_lane.v
	cp $(LANE_DIR)/6_final.spef $(HANDOFF_DIR)/lane/sgw_lane.spef
	cp $(LANE_VIEWS)/sgw_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/sgw_lane_$(corner).lib) \
	  $(LANE_SHIFT_VIEWS) $(HANDOFF_DIR)/lane/
	cp $(SGW_DIR)/final.gds $(HANDOFF_DIR)/sgw/sgw.gds
	cp $(SGW_DIR)/6_final.v $(HANDOFF_DIR)/sgw/sgw.v
	cp $(SGW_DIR)/6_final.spef $(HANDOFF_DIR)/sgw/sgw.spef
	cp $(SGW_VIEWS)/sgw.lef $(foreach corner,$(VIEW_CORNERS),$(SGW_VIEWS)/sgw_$(corner).lib) \
	  $(SGW_SHIFT_VIEWS) $(HANDOFF_DIR)/sgw/
	$(call handoff_sdc,lane,$(lane_env),func,sgw_lane)
	$(call handoff_sdc,lane,$(lane_env),shift,sgw_lane)
	$(call handoff_sdc,sgw,$(sgw_env) BLOCK_LIBS=$(SGW_LANE_LIB),func,sgw)
	$(call handoff_sdc,sgw,$(sgw_env) BLOCK_LIBS=$(SGW_LANE_LIB),shift,sgw)
	ls -l $(HANDOFF_DIR)/lane $(HANDOFF_DIR)/sgw
	$(MAKE) handoff-crossings
	$(MAKE) handoff-check

# CROSSING REPORT
# The clock report's table of the crossings by boundary, from flat timing of
# both levels in the functional mode at SS and at FF (tools/reports.mk), one
# file with both corners. It fails when a session left no table.
CROSSING_RUNS := func_SS func_FF
CROSSING_REPORT := $(HANDOFF_DIR)/sgw_crossings.rpt

handoff-crossings: $(foreach run,$(CROSSING_RUNS),$(REPORTS_OUT)/flat/$(run)/verdict.txt)
	@mkdir -p $(HANDOFF_DIR)
	@{ echo "Clock latency and skew at the crossings between clk and clk_h or clk_q"; \
	  echo "layout $(SGW_DIR)/6_final.v with $(LANE_DIR)/6_final.v, commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  } > $(CROSSING_REPORT).tmp
	@for run in $(CROSSING_RUNS); do \
	  table=$(REPORTS_OUT)/flat/$$run/crossing.rpt; \
	  if [ ! -s $$table ]; then echo "handoff-crossings: no table from $$run, see $(REPORTS_OUT)/flat/$$run/flat.log"; \
	    rm -f $(CROSSING_REPORT).tmp; exit 1; fi; \
	  { echo; echo; cat $$table; } >> $(CROSSING_REPORT).tmp; done
	@mv $(CROSSING_REPORT).tmp $(CROSSING_REPORT)
	@grep '^CLOCKS ' $(CROSSING_REPORT)
	@echo "crossing report: $(CROSSING_REPORT)"


# VIEW CHECK
# Each view is read once, in a fresh session of the tool that reads it: the
# LEF by laypnr's read_lef with the kit's technology LEF, the GDS by KLayout,
# each Liberty by the timer on the netlist it stands for, and each SDC by the
# timer on the netlist and SPEF at SS. A session writes its verdict and exits
# 0, so every view is judged; the summary counts each log's warnings and
# fails on any failed view or session that left no verdict.
VIEW_CHECK_DIR ?= $(HANDOFF_DIR)/check
# Ports that the functional views may leave on no arc: scan_mode holds the
# chains' outputs and scan_en the shift paths. The shift views may leave
# out the two held ports, at the top the clocks that scan_mode switches off,
# and at the lane clk_q (see SHIFT-MODE VIEWS).
VIEW_UNTIMED_PINS_func := scan_*
VIEW_UNTIMED_PINS_shift := scan_mode scan_en clk pclk clk_q

.PHONY: handoff-check handoff-check-fails handoff-check-damaged handoff-check-no-lanes

view_session = $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(VIEW_CHECK_DIR)/$(1).log $(2) \
  > /dev/null 2>&1 || true

# $(1) the level's folder, $(2) its design, $(3) the blocks' Liberty with
# CORNER for the corner (their functional views in both modes), $(4) the
# blocks' GDS as NAME=FILE, or the mode (func, shift) for view_lib. A shift
# view's name has shift_ before the corner.
mode_tag = $(if $(filter shift,$(1)),shift_)
view_lef = TECH_LEF=$(TECH_LEF) DESIGN=$(2) VIEW_FILE=$(1)/$(2).lef CHECK_DIR=$(VIEW_CHECK_DIR) \
  $(call view_session,$(2)_lef,flow/common/view_lef.tcl)
view_gds = $(PYTHON_EXE) flow/common/view_gds.py $(1)/$(2).gds $(2) $(1)/$(2).lef $(VIEW_CHECK_DIR)/$(2)_gds.txt $(4) \
  > $(VIEW_CHECK_DIR)/$(2)_gds.log 2>&1 || true
view_lib = THREADS=$(HANDOFF_THREADS) UNTIMED_PINS="$(VIEW_UNTIMED_PINS_$(4))" DESIGN=$(2) \
  VIEW_FILE=$(1)/$(2)_$(call mode_tag,$(4))$(5).lib LEF_FILE=$(1)/$(2).lef CORNER=$(5) NETLIST=$(1)/$(2).v LIB_FILES="$(LIBS_$(5))" \
  BLOCK_LIBS="$(subst CORNER,$(5),$(3))" CHECK_DIR=$(VIEW_CHECK_DIR) \
  $(call view_session,$(2)_lib_$(call mode_tag,$(4))$(5),flow/common/view_liberty.tcl)
view_sdc = THREADS=$(HANDOFF_THREADS) DESIGN=$(2) VIEW_FILE=$(1)/$(2)_$(5).sdc MODE=$(5) NETLIST=$(1)/$(2).v \
  SPEF_FILE=$(1)/$(2).spef LIB_FILES="$(LIBS_SS)" BLOCK_LIBS="$(subst CORNER,SS,$(3))" CHECK_DIR=$(VIEW_CHECK_DIR) \
  $(call view_session,$(2)_sdc_$(5),flow/common/view_sdc.tcl)

check_level = $(call view_lef,$(1),$(2)); \
  $(call view_gds,$(1),$(2),,$(4)); \
  $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(1),$(2),$(3),$(mode),$(corner));)) \
  $(foreach mode,func shift,$(call view_sdc,$(1),$(2),$(3),,$(mode));)
level_sessions = $(1)_lef $(1)_gds \
  $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(1)_lib_$(call mode_tag,$(mode))$(corner))) \
  $(1)_sdc_func $(1)_sdc_shift

LANE_HANDOFF := $(HANDOFF_DIR)/lane
SGW_HANDOFF := $(HANDOFF_DIR)/sgw

handoff-check:
	@rm -rf $(VIEW_CHECK_DIR)
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "view check of $(LANE_HANDOFF)"
	@$(call check_level,$(LANE_HANDOFF),sgw_lane,,)
	@echo "view check of $(SGW_HANDOFF)"
	@$(call check_level,$(SGW_HANDOFF),sgw,$(LANE_HANDOFF)/sgw_lane_CORNER.lib,sgw_lane=$(LANE_HANDOFF)/sgw_lane.gds)
	@tclsh flow/common/view_summary.tcl $(VIEW_CHECK_DIR) $(VIEW_CHECK_DIR)/views.rpt \
	  $(call level_sessions,sgw_lane) $(call level_sessions,sgw)

# The top's LEF, GDS and SS Liberty cut in half, and its SS shift view with
# the area of its cells, beside its other views, must each fail, and the
# summary with them. So must a top view written without the lanes' views,
# which the router writes without a word, and a top GDS with one standard
# cell's shapes written twice.
DAMAGED_DIR := $(BUILD)/handoff-cases

handoff-check-fails:
	@rm -rf $(DAMAGED_DIR)
	@mkdir -p $(DAMAGED_DIR)/sgw $(DAMAGED_DIR)/check
	@for file in $(SGW_HANDOFF)/*; do ln -s $(abspath $$file) $(DAMAGED_DIR)/sgw/; done
	@for file in sgw.lef sgw.gds sgw_SS.lib; do rm $(DAMAGED_DIR)/sgw/$$file; \
	  tests/cases/cut_view.sh $(SGW_HANDOFF)/$$file $(DAMAGED_DIR)/sgw/$$file; done
	@rm $(DAMAGED_DIR)/sgw/sgw_shift_SS.lib
	@sed 's/^    area : [0-9.]*;/    area : 87827.523;/' $(SGW_HANDOFF)/sgw_shift_SS.lib > $(DAMAGED_DIR)/sgw/sgw_shift_SS.lib
	@$(MAKE) -s handoff-check-damaged VIEW_CHECK_DIR=$(DAMAGED_DIR)/check > $(DAMAGED_DIR)/check.out 2>&1 \
	  && { echo "view check passed the damaged views"; exit 1; } || true
	@cat $(DAMAGED_DIR)/check.out
	@grep -q '^VIEW lef .*/sgw/sgw.lef: FAIL' $(DAMAGED_DIR)/check/views.rpt
	@grep -q '^VIEW gds .*/sgw/sgw.gds: FAIL' $(DAMAGED_DIR)/check/views.rpt
	@grep -q '^VIEW lib .*/sgw/sgw_SS.lib: FAIL\|^FAIL sgw_lib_SS' $(DAMAGED_DIR)/check/views.rpt
	@grep -q '^VIEW lib .*/sgw/sgw_shift_SS.lib: FAIL (cell sgw, area 87827.523 um2 against the LEF outline' \
	  $(DAMAGED_DIR)/check/views.rpt
	@grep -q '^VIEW lib .*/sgw/sgw_TT.lib: PASS' $(DAMAGED_DIR)/check/views.rpt
	@grep -q '^VIEWS: FAIL' $(DAMAGED_DIR)/check/views.rpt
	@echo "view check refused the cut views and the view with the cells' area"
	@mkdir -p $(DAMAGED_DIR)/no_lanes/check
	@for file in $(SGW_HANDOFF)/*; do ln -s $(abspath $$file) $(DAMAGED_DIR)/no_lanes/; done
	@rm $(DAMAGED_DIR)/no_lanes/sgw_SS.lib
	@$(sgw_env) THREADS=$(HANDOFF_THREADS) BLOCK_LIBS= LIB_FILES="$(LIBS_SS)" CORNER=SS DESIGN=sgw \
	  VIEW_SDC_FILE=constraints/sgw/view.sdc VIEWS_DIR=$(DAMAGED_DIR)/no_lanes \
	  $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(DAMAGED_DIR)/no_lanes/view.log \
	  flow/common/timing_view.tcl > /dev/null 2>&1
	@$(MAKE) -s handoff-check-no-lanes VIEW_CHECK_DIR=$(DAMAGED_DIR)/no_lanes/check
	@grep -q "^VIEW lib .*no_lanes/sgw_SS.lib: FAIL .*not allowed: {dma_frag" $(DAMAGED_DIR)/no_lanes/check/sgw_lib_SS.txt
	@echo "view check refused a top view written without the lanes' views"
	@mkdir -p $(DAMAGED_DIR)/doubled
	@$(PYTHON_EXE) tests/cases/double_cell.py $(SGW_HANDOFF)/sgw.gds $(DAMAGED_DIR)/doubled/sgw.gds BUFx2_ASAP7_75t_R
	@$(PYTHON_EXE) flow/common/view_gds.py $(DAMAGED_DIR)/doubled/sgw.gds sgw $(SGW_HANDOFF)/sgw.lef \
	  $(DAMAGED_DIR)/doubled/sgw_gds.txt sgw_lane=$(LANE_HANDOFF)/sgw_lane.gds
	@grep -q "^VIEW gds .*doubled/sgw.gds: FAIL .*cells shared with .*BUFx2_ASAP7_75t_R" $(DAMAGED_DIR)/doubled/sgw_gds.txt
	@echo "view check refused a GDS with a cell written twice"

handoff-check-damaged:
	@$(call check_level,$(DAMAGED_DIR)/sgw,sgw,$(LANE_HANDOFF)/sgw_lane_CORNER.lib,sgw_lane=$(LANE_HANDOFF)/sgw_lane.gds)
	@tclsh flow/common/view_summary.tcl $(VIEW_CHECK_DIR) $(VIEW_CHECK_DIR)/views.rpt $(call level_sessions,sgw)

handoff-check-no-lanes:
	@$(call view_lib,$(DAMAGED_DIR)/no_lanes,sgw,$(LANE_HANDOFF)/sgw_lane_CORNER.lib,func,SS)
	@cat $(VIEW_CHECK_DIR)/sgw_lib_SS.txt
