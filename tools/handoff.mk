# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC for each
# mode, of both levels, gathered under build/handoff. The SDC files are
# written by laypnr from the finished layout, with the port budgets resolved
# against the tree.
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff handoff-crossings

handoff_sdc = mkdir -p $(HANDOFF_DIR)/$(1); \
  $(2) LIB_FILES="$(LIBS_SS)" MODE_SDC_FILE=constraints/$(1)/$(3).sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(4)_$(3).sdc \
    $(LAYPNR) -exit -no_splash -threads 4 -log $(HANDOFF_DIR)/$(1)/$(4)_$(3)_sdc.log flow/common/handoff_sdc.tcl

handoff: lane-views sgw-views $(LANE_DIR)/6_final.odb $(SGW_DIR)/6_final.odb
	mkdir -p $(HANDOFF_DIR)/lane $(HANDOFF_DIR)/sgw
	cp $(LANE_DIR)/final.gds $(HANDOFF_DIR)/lane/sgw_lane.gds
	cp $(LANE_DIR)/6_final.v $(HANDOFF_DIR)/lane/sgw_lane.v
	cp $(LANE_DIR)/6_final.spef $(HANDOFF_DIR)/lane/sgw_lane.spef
	cp $(LANE_VIEWS)/sgw_lane.lef $(LANE_VIEWS)/sgw_lane_SS.lib $(LANE_VIEWS)/sgw_lane_TT.lib \
	  $(LANE_VIEWS)/sgw_lane_FF.lib $(HANDOFF_DIR)/lane/
	cp $(SGW_DIR)/final.gds $(HANDOFF_DIR)/sgw/sgw.gds
	cp $(SGW_DIR)/6_final.v $(HANDOFF_DIR)/sgw/sgw.v
	cp $(SGW_DIR)/6_final.spef $(HANDOFF_DIR)/sgw/sgw.spef
	cp $(SGW_VIEWS)/sgw.lef $(SGW_VIEWS)/sgw_SS.lib $(SGW_VIEWS)/sgw_TT.lib $(SGW_VIEWS)/sgw_FF.lib \
	  $(HANDOFF_DIR)/sgw/
	$(call handoff_sdc,lane,$(lane_env),func,sgw_lane)
	$(call handoff_sdc,lane,$(lane_env),shift,sgw_lane)
	$(call handoff_sdc,sgw,$(sgw_env) BLOCK_LIBS=$(SGW_LANE_LIB),func,sgw)
	$(call handoff_sdc,sgw,$(sgw_env) BLOCK_LIBS=$(SGW_LANE_LIB),shift,sgw)
	ls -l $(HANDOFF_DIR)/lane $(HANDOFF_DIR)/sgw
	$(MAKE) handoff-crossings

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

