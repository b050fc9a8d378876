# SYNTHESIS
# CLOCK_GATING=0 builds without clock gates, best in a folder of its own
# (SYNTH_DIR=build/synth/ungated).
CLOCK_GATING ?= 1
CLOCK_GATE_MIN_BITS := 8
SYNTH_ENV = LIBS='$(LIBS_SS)' LEFS='$(LEFS)' DONT_USE='$(DONT_USE)' THREADS=$(SYNTH_THREADS) \
  CLOCK_GATE=$(if $(filter 1,$(CLOCK_GATING)),$(CLOCK_GATE_CELL)) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS)

# Packages go first, since the simulator needs them before their users.
COMMON_RTL := rtl/common/sgw_pkg.sv $(filter-out rtl/common/sgw_pkg.sv,$(wildcard rtl/common/*.sv))
LANE_RTL := rtl/lane/sgw_lane_pkg.sv $(filter-out rtl/lane/sgw_lane_pkg.sv,$(wildcard rtl/lane/*.sv))
TOP_RTL := $(wildcard rtl/top/*.sv)
LANE_SDC := constraints/derates.tcl $(wildcard constraints/lane/*.sdc)
SGW_SDC := constraints/derates.tcl $(wildcard constraints/sgw/*.sdc)

.PHONY: synth synth-lane synth-sgw synth-engines equiv equiv-lane equiv-sgw FORCE
.NOTPARALLEL: synth synth-engines equiv

synth: synth-lane synth-sgw
synth-lane: $(LANE_NETLIST)
synth-sgw: $(SGW_NETLIST)

# A change of ENGINES alone rebuilds the lane, and one of the clock gating
# both levels.
$(SYNTH_DIR)/lane.engines: FORCE
	@mkdir -p $(@D)
	@echo $(ENGINES) | cmp -s - $@ || echo $(ENGINES) > $@

$(SYNTH_DIR)/gating: FORCE
	@mkdir -p $(@D)
	@echo $(CLOCK_GATING) $(CLOCK_GATE_MIN_BITS) | cmp -s - $@ || echo $(CLOCK_GATING) $(CLOCK_GATE_MIN_BITS) > $@

# synth_run LEVEL ENGINES FOLDER
# The old counts go first, so that a run that writes nothing fails.
define synth_run
	@mkdir -p $(3)
	@rm -f $(3)/$(1).counts $(3)/$(1).cells $(3)/$(1).units
	@echo "$(GATESYN) tools/synth.tcl $(1) '$(2)' $(3) > $(3)/$(1).log"
	@$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(1) '$(2)' $(3) > $(3)/$(1).log 2>&1 \
	  || { tail -40 $(3)/$(1).log; exit 1; }
	@tclsh tools/cell_counts.tcl $(3)/$(1).counts > $(3)/$(1).cells || { rm -f $(3)/$(1).cells; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(3)/$(1).log; cat $(3)/$(1).cells
endef

$(LANE_NETLIST): tools/synth.tcl $(SYNTH_DIR)/lane.engines $(SYNTH_DIR)/gating $(COMMON_RTL) $(LANE_RTL) $(LANE_SDC)
	$(call synth_run,lane,$(ENGINES),$(SYNTH_DIR))

$(SGW_NETLIST): tools/synth.tcl $(SYNTH_DIR)/gating $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) $(SGW_SDC)
	$(call synth_run,sgw,,$(SYNTH_DIR))

# Lane size at each engine count, for the sizing record
ENGINES_DIR = $(SYNTH_DIR)/engines-$(1)$(if $(filter 1,$(CLOCK_GATING)),,-ungated)
synth-engines:
	$(foreach count,1 2 3,$(call synth_run,lane,$(count),$(call ENGINES_DIR,$(count)))$(newline))

define newline


endef

# EQUIVALENCE
# The placed netlists take the place of the synthesized ones by
# LANE_EQUIV_NETLIST=build/lane/3_place.v and SGW_EQUIV_NETLIST=build/sgw/3_place.v.
EQUIV_DIR := $(BUILD)/equiv
LANE_EQUIV_NETLIST ?= $(LANE_NETLIST)
SGW_EQUIV_NETLIST ?= $(SGW_NETLIST)
comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LIBS_SS),'$(lib)')))
REF_LIBS = $(foreach lib,$(LIBS_SS),--lib $(lib))

equiv: equiv-lane equiv-sgw

# equiv_run LEVEL TOP NETLIST CLOCKS REFERENCE_OPTIONS SOURCES RESETS RESET_CYCLES
define equiv_run
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@echo "$(GATESYN) ref --top $(2) > $(EQUIV_DIR)/$(1)/ref.log"
	@$(GATESYN) ref --top $(2) $(5) $(REF_LIBS) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(1)/in/findings.txt -o $(EQUIV_DIR)/$(1)/in/ref.v $(6) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { cat $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	tclsh tools/eqcheck/drop_port.tcl $(3) $(EQUIV_DIR)/$(1)/in/net.v $(2) scan_out
	@cp -r $(SYNTH_DIR)/$(1).hints $(EQUIV_DIR)/$(1)/in/hints
	@sed -e "s|@TOP@|$(2)|g" -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	  -e "s|@CLOCKS@|$(4)|" -e "s|@RESET@|$(7)|" -e "s|@RESET_CYCLES@|$(8)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/eqcheck/job.yaml.in > $(EQUIV_DIR)/$(1)/job.yaml
	cd "$$(realpath $(EQUIV_DIR)/$(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -1 eqcheck.out; exit $$status
endef

equiv-lane: $(LANE_EQUIV_NETLIST)
	$(call equiv_run,lane,sgw_lane,$<,clk$(comma) clk_q,-G ENGINES=$(ENGINES),$(COMMON_RTL) $(LANE_RTL),rst_n: 0$(comma) rst_q_n: 0,4)

equiv-sgw: $(SGW_EQUIV_NETLIST)
	$(call equiv_run,sgw,sgw,$<,clk$(comma) pclk$(comma) scan_clk,--blackbox sgw_lane,$(COMMON_RTL) $(LANE_RTL) $(TOP_RTL),rst_n: 0$(comma) por_n: 0$(comma) presetn: 0,16)
