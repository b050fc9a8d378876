# HAND-OFF REPORTS
# Flat timing and the clock report run in laypnr, one session for each mode
# and corner, and read the routed netlists and SPEFs of both levels. The SLVT
# share reads the netlists, and utilization the DEFs, in openroad.

REPORTS_OUT ?= $(BUILD)/reports
HANDOFF_THREADS := 4

SGW_NETLIST_FINAL ?= $(BUILD)/sgw/6_final.v
LANE_NETLIST_FINAL ?= $(BUILD)/lane/6_final.v
SGW_SPEF ?= $(BUILD)/sgw/6_final.spef
LANE_SPEF ?= $(BUILD)/lane/6_final.spef
SGW_DEF ?= $(BUILD)/sgw/final.def
LANE_DEF ?= $(BUILD)/lane/final.def
# One SPEF for each lane instance, u_lane_0 first.
LANE_SPEFS ?= $(foreach lane,0 1 2 3 4 5 6 7,$(LANE_SPEF))

FLAT_RUNS := func_SS func_FF shift_SS shift_FF
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: reports flat-timing clock-report slvt-share utilization flat-timing-dev lane-pins lane-pins-run lane-pins-fails \
  flat-timing-fails clock-report-fails slvt-share-fails utilization-fails reports-fails FORCE

reports: flat-timing clock-report slvt-share utilization
reports-fails: flat-timing-fails clock-report-fails slvt-share-fails utilization-fails lane-pins-fails

# FLAT SESSIONS
# A session writes its verdicts and exits 0 once it has run, so every run's
# verdict is printed. One that stops leaves no verdict, which fails.
flat_env = FLOW_DIR=$(ROOT)/flow THREADS=$(HANDOFF_THREADS) \
  MODE=$(call flat_mode,$(1)) CORNER=$(call flat_corner,$(1)) LIB_FILES="$(LIBS_$(call flat_corner,$(1)))" \
  SDC_FILE=constraints/sgw/$(call flat_mode,$(1)).sdc

flat_session = $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) flow/common/flat_timing.tcl \
  > $(1)/flat.log 2>&1 || echo "flat timing session $(notdir $(1)) stopped, see $(1)/flat.log"

# Port delays as the top's layout resolves them at each corner, with the
# lanes' views of that corner, for flat timing to read in place of its own.
flat_lane_lib_SS = $(SGW_LANE_LIB)
flat_lane_lib_FF = $(SGW_LANE_LIB_FF)
.SECONDARY: $(foreach run,$(FLAT_RUNS),$(REPORTS_OUT)/ports/$(run).sdc $(REPORTS_OUT)/ports/lane_$(run).sdc)

$(REPORTS_OUT)/ports/%.sdc: $(SGW_SPEF) flow/common/handoff_sdc.tcl constraints/sgw/func.sdc constraints/sgw/shift.sdc
	@mkdir -p $(@D)
	@echo laypnr port delays $*
	@$(sgw_env) BLOCK_LIBS=$(flat_lane_lib_$(call flat_corner,$*)) LIB_FILES="$(LIBS_$(call flat_corner,$*))" \
	  MODE_SDC_FILE=constraints/sgw/$(call flat_mode,$*).sdc HANDOFF_SDC=$@ \
	  $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(@D)/$*.log flow/common/handoff_sdc.tcl > /dev/null

# The lane's own port delays at each corner, whose reference register the
# lane pin check takes as the lane's clock edge.
$(REPORTS_OUT)/ports/lane_%.sdc: $(LANE_SPEF) flow/common/handoff_sdc.tcl constraints/lane/func.sdc \
  constraints/lane/budgets.tcl
	@mkdir -p $(@D)
	@echo laypnr lane port delays $*
	@$(lane_env) LIB_FILES="$(LIBS_$(call flat_corner,$*))" CORNER=$(call flat_corner,$*) \
	  MODE_SDC_FILE=constraints/lane/$(call flat_mode,$*).sdc HANDOFF_SDC=$@ \
	  $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(@D)/lane_$*.log flow/common/handoff_sdc.tcl > /dev/null

$(REPORTS_OUT)/flat/%/verdict.txt: $(REPORTS_OUT)/ports/%.sdc $(REPORTS_OUT)/ports/lane_%.sdc FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/verdict.txt $(@D)/clock_verdict.txt $(@D)/crossing.rpt
	@echo laypnr flat timing $*
	@$(call flat_env,$*) REPORT_DIR=$(@D) SGW_NETLIST=$(SGW_NETLIST_FINAL) LANE_NETLIST=$(LANE_NETLIST_FINAL) \
	  SGW_SPEF=$(SGW_SPEF) LANE_SPEFS="$(LANE_SPEFS)" PORT_SDC=$(REPORTS_OUT)/ports/$*.sdc \
	  LANE_PORT_SDC=$(REPORTS_OUT)/ports/lane_$*.sdc $(call flat_session,$(@D))

# Placed netlists without parasitics or a tree, to try the scripts before
# routing. Its figures are no result, and no real target reads them.
$(REPORTS_OUT)/flat-dev/%/verdict.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/verdict.txt $(@D)/clock_verdict.txt $(@D)/crossing.rpt
	@echo laypnr flat timing $* on the placed netlists
	@$(call flat_env,$*) REPORT_DIR=$(@D) SGW_NETLIST=$(SGW_DIR)/3_place.v LANE_NETLIST=$(LANE_DIR)/3_place.v \
	  FLAT_PLACED=1 $(call flat_session,$(@D))

# Prints each run's verdict from file $(2) and fails unless it says one of
# the words in $(3).
judge_runs = status=0; for run in $(FLAT_RUNS); do \
    file=$(1)/$$run/$(2); \
    if [ -s $$file ]; then cat $$file; grep -Eq ': ($(3))' $$file || status=1; \
    else echo "$$run: FAIL (no verdict, see $(1)/$$run/flat.log)"; status=1; fi; \
  done; exit $$status

flat-timing: $(foreach run,$(FLAT_RUNS),$(REPORTS_OUT)/flat/$(run)/verdict.txt)
	@$(call judge_runs,$(REPORTS_OUT)/flat,verdict.txt,PASS)

clock-report: $(foreach run,$(FLAT_RUNS),$(REPORTS_OUT)/flat/$(run)/verdict.txt)
	@for run in $(FLAT_RUNS); do grep -E '^(PASS|FAIL) ' $(REPORTS_OUT)/flat/$$run/clock.rpt 2>/dev/null \
	  | sed "s/^/$$run /"; done; true
	@$(call judge_runs,$(REPORTS_OUT)/flat,clock_verdict.txt,PASS|LISTED)

flat-timing-dev: $(foreach run,$(FLAT_RUNS),$(REPORTS_OUT)/flat-dev/$(run)/verdict.txt)
	@$(call judge_runs,$(REPORTS_OUT)/flat-dev,verdict.txt,PASS|FAIL)
	@$(call judge_runs,$(REPORTS_OUT)/flat-dev,clock_verdict.txt,PASS|FAIL|LISTED)

# LANE PINS
# Flat timing in func mode checks every lane clk pin against its budget,
# setup at SS and hold at FF. A miss passes only where signoff/pending lists
# it (lane_pins_check:PORT CHECK).
lane-pins:
	@status=0; for run in func_SS func_FF; do \
	  python3 tests/listed_fails.py lane_pins $(REPORTS_OUT)/flat/$$run/lane_pins.log signoff/pending || status=1; \
	done; exit $$status

lane-pins-run: $(REPORTS_OUT)/flat/func_SS/verdict.txt $(REPORTS_OUT)/flat/func_FF/verdict.txt
	@$(MAKE) --no-print-directory lane-pins

# SLVT SHARE
slvt-share:
	@mkdir -p $(REPORTS_OUT)
	@tclsh flow/common/slvt_share.tcl $(SGW_NETLIST_FINAL) $(LANE_NETLIST_FINAL) | tee $(REPORTS_OUT)/slvt_share.rpt
	@grep -q '^SLVT .*: PASS' $(REPORTS_OUT)/slvt_share.rpt

# UTILIZATION AND CHANNELS
# One openroad session for each level's DEF.
utilization_run = TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(MACRO_LEFS)" \
  LANE_LEF=$(SGW_LANE_LEF) FLOW_DIR=$(ROOT)/flow LEVEL=$(1) DEF_FILE=$(2) REPORT=$(3).rpt \
  $(OPENROAD) -exit -no_splash -no_init -log $(3).log flow/common/utilization.tcl > /dev/null 2>&1 || true

# Prints each report of $(1) and fails unless its last line passes.
judge_reports = status=0; for file in $(1); do \
    if [ -s $$file ]; then cat $$file; echo; tail -n 1 $$file | grep -q ': PASS' || status=1; \
    else echo "UTILIZATION: FAIL (no report $$file)"; status=1; fi; \
  done; exit $$status

utilization:
	@mkdir -p $(REPORTS_OUT)/utilization
	@rm -f $(REPORTS_OUT)/utilization/*.rpt
	@$(call utilization_run,lane,$(LANE_DEF),$(REPORTS_OUT)/utilization/lane)
	@$(call utilization_run,sgw,$(SGW_DEF),$(REPORTS_OUT)/utilization/sgw)
	@$(call judge_reports,$(REPORTS_OUT)/utilization/lane.rpt $(REPORTS_OUT)/utilization/sgw.rpt)

# FAILING CASES
# Each check must refuse a bad input. The flat cases run one session, func
# at SS, on the same inputs as the real targets.
CASES_DIR := $(REPORTS_OUT)/cases

# u_lane_5 gets a SPEF that has lost its nets.
flat-timing-fails: $(REPORTS_OUT)/ports/func_SS.sdc $(REPORTS_OUT)/ports/lane_func_SS.sdc
	@mkdir -p $(CASES_DIR)/lane_spef
	tclsh tests/cases/spef_drop_nets.tcl $(LANE_SPEF) $(CASES_DIR)/lane_spef/lane_no_nets.spef
	@$(call flat_env,func_SS) REPORT_DIR=$(CASES_DIR)/lane_spef SGW_NETLIST=$(SGW_NETLIST_FINAL) \
	  LANE_NETLIST=$(LANE_NETLIST_FINAL) SGW_SPEF=$(SGW_SPEF) \
	  LANE_SPEFS="$(wordlist 1,5,$(LANE_SPEFS)) $(CASES_DIR)/lane_spef/lane_no_nets.spef $(wordlist 7,8,$(LANE_SPEFS))" \
	  PORT_SDC=$(REPORTS_OUT)/ports/func_SS.sdc LANE_PORT_SDC=$(REPORTS_OUT)/ports/lane_func_SS.sdc \
	  $(call flat_session,$(CASES_DIR)/lane_spef)
	@cat $(CASES_DIR)/lane_spef/verdict.txt
	@grep -q ": FAIL .*unannotated" $(CASES_DIR)/lane_spef/verdict.txt
	@grep -Eq "by level: .*u_lane_5 [1-9]" $(CASES_DIR)/lane_spef/timing.rpt
	@grep -Eq "by level: .*u_lane_4 0," $(CASES_DIR)/lane_spef/timing.rpt
	@echo "flat timing refused a lane without parasitics"
	@mkdir -p $(CASES_DIR)/port_sdc
	grep -Ev '^set_(input|output)_delay' $(REPORTS_OUT)/ports/func_SS.sdc > $(CASES_DIR)/port_sdc/no_port_delays.sdc
	@$(call flat_env,func_SS) REPORT_DIR=$(CASES_DIR)/port_sdc SGW_NETLIST=$(SGW_NETLIST_FINAL) \
	  LANE_NETLIST=$(LANE_NETLIST_FINAL) SGW_SPEF=$(SGW_SPEF) LANE_SPEFS="$(LANE_SPEFS)" \
	  PORT_SDC=$(CASES_DIR)/port_sdc/no_port_delays.sdc $(call flat_session,$(CASES_DIR)/port_sdc)
	@cat $(CASES_DIR)/port_sdc/verdict.txt
	@grep -q ": FAIL .*no port delay" $(CASES_DIR)/port_sdc/verdict.txt
	@echo "flat timing refused port delays that were not resolved"

# Without the lane's own port delays there is no reference register.
lane-pins-fails: $(REPORTS_OUT)/ports/func_SS.sdc
	@mkdir -p $(CASES_DIR)/lane_reference
	@$(call flat_env,func_SS) REPORT_DIR=$(CASES_DIR)/lane_reference SGW_NETLIST=$(SGW_NETLIST_FINAL) \
	  LANE_NETLIST=$(LANE_NETLIST_FINAL) SGW_SPEF=$(SGW_SPEF) LANE_SPEFS="$(LANE_SPEFS)" \
	  PORT_SDC=$(REPORTS_OUT)/ports/func_SS.sdc LANE_PORT_SDC=$(CASES_DIR)/lane_reference/none.sdc \
	  $(call flat_session,$(CASES_DIR)/lane_reference)
	@cat $(CASES_DIR)/lane_reference/lane_pins_verdict.txt
	@! python3 tests/listed_fails.py lane_pins $(CASES_DIR)/lane_reference/lane_pins.log signoff/pending
	@grep -q "^FAIL reference setup" $(CASES_DIR)/lane_reference/lane_pins.log
	@echo "lane pin check refused a run without the lane's reference register"

# Insertion and skew held to 1 ps, which no tree meets.
clock-report-fails: $(REPORTS_OUT)/ports/func_SS.sdc $(REPORTS_OUT)/ports/lane_func_SS.sdc
	@mkdir -p $(CASES_DIR)/clock_tight
	@$(call flat_env,func_SS) REPORT_DIR=$(CASES_DIR)/clock_tight SGW_NETLIST=$(SGW_NETLIST_FINAL) \
	  LANE_NETLIST=$(LANE_NETLIST_FINAL) SGW_SPEF=$(SGW_SPEF) LANE_SPEFS="$(LANE_SPEFS)" \
	  PORT_SDC=$(REPORTS_OUT)/ports/func_SS.sdc LANE_PORT_SDC=$(REPORTS_OUT)/ports/lane_func_SS.sdc CLOCK_MEAN_TOLERANCE=1 CLOCK_SKEW_LIMIT=1 $(call flat_session,$(CASES_DIR)/clock_tight)
	@cat $(CASES_DIR)/clock_tight/clock_verdict.txt
	@grep -q ': FAIL .*insertion clk.*skew clk' $(CASES_DIR)/clock_tight/clock_verdict.txt
	@echo "clock report refused the tightened targets"

# Every RVT and LVT cell of the lane turned SLVT.
slvt-share-fails:
	@mkdir -p $(CASES_DIR)/slvt
	tclsh tests/cases/netlist_to_slvt.tcl $(LANE_NETLIST_FINAL) $(CASES_DIR)/slvt/sgw_lane.v
	@! tclsh flow/common/slvt_share.tcl $(SGW_NETLIST_FINAL) $(CASES_DIR)/slvt/sgw_lane.v \
	  > $(CASES_DIR)/slvt/slvt_share.rpt
	@tail -n 1 $(CASES_DIR)/slvt/slvt_share.rpt
	@grep -q '^SLVT .*: FAIL' $(CASES_DIR)/slvt/slvt_share.rpt
	@echo "SLVT share refused the doctored lane"

# u_lane_1 moved 3 um east, which widens its west channel past the limit.
utilization-fails:
	@mkdir -p $(CASES_DIR)/channel
	@rm -f $(CASES_DIR)/channel/sgw.rpt
	tclsh tests/cases/def_shift_lane.tcl $(SGW_DEF) $(CASES_DIR)/channel/sgw.def u_lane_1 3.0
	@$(call utilization_run,sgw,$(CASES_DIR)/channel/sgw.def,$(CASES_DIR)/channel/sgw)
	@grep '^FAIL' $(CASES_DIR)/channel/sgw.rpt
	@grep -q '^FAIL channel u_lane_0 u_lane_1' $(CASES_DIR)/channel/sgw.rpt
	@grep -q '^UTILIZATION sgw: FAIL' $(CASES_DIR)/channel/sgw.rpt
	@echo "utilization refused the moved lane"

FORCE:
