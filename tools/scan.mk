# SHIFT SIMULATION
# A shift through every chain of a level's netlist in poppy, checked against
# the chain file that placement wrote. The top runs with the lane netlist in
# its eight lanes. A run passes only on its SCAN PASS line.
SCAN_DIR := $(BUILD)/scan
SCAN_THREADS := 4
SCAN_LANE_NETLIST ?= $(LANE_DIR)/6_final.v
SCAN_LANE_CHAINS ?= $(dir $(SCAN_LANE_NETLIST))scan_chains.txt
SCAN_SGW_NETLIST ?= $(SGW_DIR)/6_final.v
SCAN_SGW_CHAINS ?= $(dir $(SCAN_SGW_NETLIST))scan_chains.txt
SCAN_MACROS := $(foreach macro,$(MACROS),rtl/macros/$(macro).sv)
SCAN_CELLS := $(SCAN_DIR)/cells/cells.f

.PHONY: scan scan-lane scan-sgw scan-fails

scan: scan-lane scan-sgw scan-fails

$(SCAN_CELLS): tests/scan/cell_models.sh
	tests/scan/cell_models.sh $(PLATFORM_DIR)/verilog/stdcell $(abspath $(@D))

# shift_sim NAME, TOP, NETLISTS, bench options: the bench, then its run,
# whose exit code goes into NAME/status.
define shift_sim
	@mkdir -p $(SCAN_DIR)/$(1)
	python3 tests/scan/shift_bench.py --top $(2) $(4) --out $(SCAN_DIR)/$(1)/scan_tb.sv
	$(POPPY) sim $(SCAN_DIR)/$(1)/scan_tb.sv $(3) $(SCAN_MACROS) -f $(SCAN_CELLS) \
	  --top scan_shift_tb -nospecify --threads $(SCAN_THREADS) > $(SCAN_DIR)/$(1)/shift.log 2>&1; \
	  echo $$? > $(SCAN_DIR)/$(1)/status
	@grep -e '^SCAN' -e 'rror' $(SCAN_DIR)/$(1)/shift.log | tail -n 40
endef

shift_passed = [ "$$(cat $(SCAN_DIR)/$(1)/status)" = 0 ] && [ "$$(tail -n 1 $(SCAN_DIR)/$(1)/shift.log)" = "SCAN PASS" ]

scan-lane: $(SCAN_CELLS)
	$(call shift_sim,lane,sgw_lane,$(SCAN_LANE_NETLIST),--chains $(SCAN_LANE_CHAINS) --width 4)
	@$(call shift_passed,lane)

scan-sgw: $(SCAN_CELLS)
	$(call shift_sim,sgw,sgw,$(SCAN_SGW_NETLIST) $(SCAN_LANE_NETLIST),--chains $(SCAN_SGW_CHAINS) \
	  --lane-chains $(SCAN_LANE_CHAINS) --width 36)
	@$(call shift_passed,sgw)

# Copies of the lane netlist with two links of one chain swapped, and with
# the lockup latch bypassed, must fail.
scan-fails: $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/swap $(SCAN_DIR)/bypass
	python3 tests/cases/scan_bad_chain.py swap $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) $(SCAN_DIR)/swap/netlist.v
	$(call shift_sim,swap,sgw_lane,$(SCAN_DIR)/swap/netlist.v,--chains $(SCAN_LANE_CHAINS) --width 4)
	@! ( $(call shift_passed,swap) )
	@grep -q '^SCAN FAIL' $(SCAN_DIR)/swap/shift.log
	python3 tests/cases/scan_bad_chain.py bypass $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) $(SCAN_DIR)/bypass/netlist.v
	$(call shift_sim,bypass,sgw_lane,$(SCAN_DIR)/bypass/netlist.v,--chains $(SCAN_LANE_CHAINS) --width 4)
	@! ( $(call shift_passed,bypass) )
	@grep -q '^SCAN FAIL' $(SCAN_DIR)/bypass/shift.log
	@echo "shift simulation refused the swapped chain and the bypassed lockup latch"
