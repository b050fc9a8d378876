# RESET X CHECK
# Power-up from unknown state in poppy at both levels, on the RTL and on gate
# netlists, with every input idle. A run passes only on its XCHECK PASS line,
# so a crash, a time-out or a missing verdict fails it. Routed netlists are
# checked with XCHECK_LANE_NETLIST=build/lane/6_final.v
# XCHECK_SGW_NETLIST=build/sgw/6_final.v.
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_LANE_NETLIST ?= $(SYNTH_DIR)/sgw_lane.v
XCHECK_SGW_NETLIST ?= $(SYNTH_DIR)/sgw.v
XCHECK_THREADS ?= 4
XCHECK_TIMEOUT ?= 1800
XCHECK_PHASES ?= 0 1 2 3

XCHECK_KIT := $(PLATFORM_DIR)/verilog/stdcell
XCHECK_CELLS := $(foreach lib,INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
  SEQ_RVT_TT_220101,-v $(XCHECK_KIT)/asap7sc7p5t_$(lib).v)
XCHECK_MACROS := $(foreach macro,$(MACROS),rtl/macros/$(macro).sv)
XCHECK_PKG := tests/xcheck/xcheck_pkg.sv
XCHECK_LANE_TB := $(XCHECK_PKG) tests/xcheck/xcheck_lane_tb.sv
XCHECK_SGW_TB := $(XCHECK_PKG) tests/xcheck/xcheck_sgw_tb.sv

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-lane xcheck-sgw xcheck-lane-rtl xcheck-lane-netlist \
  xcheck-sgw-rtl xcheck-sgw-netlist xcheck-fails xcheck-fails-rtl xcheck-fails-netlist

xcheck: xcheck-lane xcheck-sgw xcheck-fails
xcheck-rtl: xcheck-lane-rtl xcheck-sgw-rtl
xcheck-netlist: xcheck-lane-netlist xcheck-sgw-netlist
xcheck-lane: xcheck-lane-rtl xcheck-lane-netlist
xcheck-sgw: xcheck-sgw-rtl xcheck-sgw-netlist

# RUNS
# xcheck_sim LOG, TOPS, FILES, PLUSARGS runs one bench and leaves its exit
# code in status.
xcheck_sim = mkdir -p $(dir $(1)); \
  timeout $(XCHECK_TIMEOUT) $(POPPY) sim $(3) $(XCHECK_CELLS) --timescale 1ns/1ps $(foreach top,$(2),--top $(top)) \
    --seed 1 -nospecify --threads $(XCHECK_THREADS) $(4) > $(1) 2>&1; status=$$?; \
  echo "poppy $(notdir $(basename $(1))): $$(tail -n 1 $(1)) (exit $$status)"

xcheck_pass = $(call xcheck_sim,$(1),$(2),$(3),$(4)); \
  [ $$status -eq 0 ] && tail -n 1 $(1) | grep -q '^XCHECK PASS$$'

# The top runs once for each phase of the reset release against clk_q.
xcheck_phases = failed=0; $(foreach phase,$(XCHECK_PHASES),\
  $(call xcheck_pass,$(1)_$(phase).log,$(2),$(3),+release_phase=$(phase)) || failed=1;) exit $$failed

# The netlists' LVT and SLVT cells have no model in the kit, so wrappers of
# their RVT twins are written for each run.
xcheck_variants = python3 tests/xcheck/cell_variants.py --kit $(XCHECK_KIT) \
  $(foreach macro,$(XCHECK_MACROS),--other $(macro)) --out $(1) $(2)

$(XCHECK_DIR)/rtl.f: design.json
	mkdir -p $(XCHECK_DIR)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@

xcheck-lane-rtl: $(XCHECK_DIR)/rtl.f
	@$(call xcheck_pass,$(XCHECK_DIR)/lane_rtl.log,xcheck_lane_tb,-f $< $(XCHECK_LANE_TB))

xcheck-sgw-rtl: $(XCHECK_DIR)/rtl.f
	@$(call xcheck_phases,$(XCHECK_DIR)/sgw_rtl,xcheck_sgw_tb,-f $< $(XCHECK_SGW_TB))

xcheck-lane-netlist:
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_variants,$(XCHECK_DIR)/lane_cells.v,$(XCHECK_LANE_NETLIST))
	@$(call xcheck_pass,$(XCHECK_DIR)/lane_netlist.log,xcheck_lane_tb,\
	  $(XCHECK_LANE_NETLIST) $(XCHECK_MACROS) $(XCHECK_DIR)/lane_cells.v $(XCHECK_LANE_TB))

# The top's netlist instantiates sgw_lane as a module, so the lane's netlist
# goes with it.
xcheck-sgw-netlist:
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_variants,$(XCHECK_DIR)/sgw_cells.v,$(XCHECK_SGW_NETLIST) $(XCHECK_LANE_NETLIST))
	@$(call xcheck_phases,$(XCHECK_DIR)/sgw_netlist,xcheck_sgw_tb,\
	  $(XCHECK_SGW_NETLIST) $(XCHECK_LANE_NETLIST) $(XCHECK_MACROS) $(XCHECK_DIR)/sgw_cells.v $(XCHECK_SGW_TB))

# BROKEN INPUTS
# Each run must end in XCHECK FAIL with the broken output among the misses:
# the lane with the register behind sq_ack forced to X in the RTL, and with
# that register's reset connection cut in a copy of its netlist, and the top
# with the same cut at the register behind cxl_snp_ready.
xcheck_expect_fail = $(call xcheck_sim,$(1),$(2),$(3)); \
  [ $$status -ne 0 ] && tail -n 1 $(1) | grep -q '^XCHECK FAIL$$' && grep -q '^XCHECK MISS $(4) ' $(1) \
  && echo "xcheck $(notdir $(basename $(1))): failed as expected"

xcheck-fails: xcheck-fails-rtl xcheck-fails-netlist

xcheck-fails-rtl: $(XCHECK_DIR)/rtl.f
	@$(call xcheck_expect_fail,$(XCHECK_DIR)/fails/lane_rtl_stuck.log,xcheck_lane_tb xcheck_stuck_sq_ack,\
	  -f $< $(XCHECK_LANE_TB) tests/cases/xcheck_stuck_sq_ack.sv,sq_ack)

xcheck-fails-netlist:
	@mkdir -p $(XCHECK_DIR)/fails
	@python3 tests/cases/xcheck_stuck_register.py $(XCHECK_LANE_NETLIST) $(XCHECK_DIR)/fails/sgw_lane.v \
	  u_squash.sq_ack
	@$(call xcheck_variants,$(XCHECK_DIR)/fails/lane_cells.v,$(XCHECK_DIR)/fails/sgw_lane.v)
	@$(call xcheck_expect_fail,$(XCHECK_DIR)/fails/lane_netlist_stuck.log,xcheck_lane_tb,\
	  $(XCHECK_DIR)/fails/sgw_lane.v $(XCHECK_MACROS) $(XCHECK_DIR)/fails/lane_cells.v $(XCHECK_LANE_TB),sq_ack)
	@python3 tests/cases/xcheck_stuck_register.py $(XCHECK_SGW_NETLIST) $(XCHECK_DIR)/fails/sgw.v \
	  u_cxl_port.snoop_ready
	@$(call xcheck_variants,$(XCHECK_DIR)/fails/sgw_cells.v,$(XCHECK_DIR)/fails/sgw.v $(XCHECK_LANE_NETLIST))
	@$(call xcheck_expect_fail,$(XCHECK_DIR)/fails/sgw_netlist_stuck.log,xcheck_sgw_tb,\
	  $(XCHECK_DIR)/fails/sgw.v $(XCHECK_LANE_NETLIST) $(XCHECK_MACROS) $(XCHECK_DIR)/fails/sgw_cells.v \
	  $(XCHECK_SGW_TB),cxl_snp_ready)
