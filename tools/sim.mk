# FOUR-STATE SIMULATION
# Every bench run of design.json in poppy, with the kit's cell models for the
# cells that the RTL instantiates. A run passes only on its BENCH PASS line.
SIM_DIR := $(BUILD)/sim
STDCELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS := $(foreach lib,INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,-v $(STDCELL_DIR)/asap7sc7p5t_$(lib).v)

.PHONY: sim
sim:
	mkdir -p $(SIM_DIR)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" > $(SIM_DIR)/files.f
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr ' +=' '___'); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f $(SIM_CELLS) --top sgw_tb --seed 1 -nospecify --threads 2 \
	    $$run +period_ns=0.78125 > $(SIM_DIR)/$$name.log 2>&1 || status=1; \
	  tail -n 1 $(SIM_DIR)/$$name.log | grep -q '^BENCH PASS$$' || status=1; \
	  echo "poppy $$run: $$(tail -n 1 $(SIM_DIR)/$$name.log)"; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status
