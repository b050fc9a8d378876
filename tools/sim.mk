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

# ONE RUN
# One bench run in poppy, for records and trials: make sim-run RUN='+test=NAME
# +seed=N'. The log is build/sim/one/NAME.log, and the target fails without
# the run's BENCH PASS line.
RUN ?= +test=workload

.PHONY: sim-run
sim-run:
	mkdir -p $(SIM_DIR)/one
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" > $(SIM_DIR)/one/files.f
	@name=$$(echo "$(RUN)" | tr -d '+' | tr ' =' '_-'); log=$(SIM_DIR)/one/$$name.log; \
	$(POPPY) sim -f $(SIM_DIR)/one/files.f $(SIM_CELLS) --top sgw_tb --seed 1 -nospecify --threads 1 \
	  $(RUN) +period_ns=0.78125 > $$log 2>&1; status=$$?; \
	echo "poppy $(RUN): $$(tail -n 1 $$log) ($$log)"; \
	grep -m 3 '^BENCH FAIL' $$log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]

# WORKLOAD OVER SEEDS
# The workload run at the seeds of WORKLOAD_SEEDS in poppy, four runs at a
# time. The window line of every batch goes into build/sim/workload/seeds.txt,
# ending in the lowest and highest of each layout, and the target fails where
# a run lacks its BENCH PASS line. Each run builds on one thread, because
# poppy otherwise builds on every core and four at a time crowd out a layout
# run.
WORKLOAD_SEEDS := 1 2 3 4 5 6 7 8
WORKLOAD_DIR := $(SIM_DIR)/workload

.PHONY: workload-seeds
workload-seeds:
	mkdir -p $(WORKLOAD_DIR)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" > $(WORKLOAD_DIR)/files.f
	@printf '%s\n' $(WORKLOAD_SEEDS) | xargs -P 4 -I{} sh -c '$(POPPY) sim -f $(WORKLOAD_DIR)/files.f $(SIM_CELLS) \
	  --top sgw_tb --seed 1 -nospecify --threads 1 --build-threads 1 +test=workload +seed={} +period_ns=0.78125 \
	  > $(WORKLOAD_DIR)/seed{}.log 2>&1; echo "poppy +test=workload +seed={}: $$(tail -n 1 $(WORKLOAD_DIR)/seed{}.log)"'
	@status=0; \
	printf '%-5s %-6s %-11s %-13s %-13s %-9s %s\n' seed batch window_clk slowest_lane fragment_pct line_pct segments \
	  > $(WORKLOAD_DIR)/seeds.txt; \
	for seed in $(WORKLOAD_SEEDS); do \
	  log=$(WORKLOAD_DIR)/seed$$seed.log; \
	  sed -nE 's/.*workload batch ([0-9]+), segments (.*): window ([0-9]+) clk cycles, slowest lane ([0-9]+) at ([0-9.]+)%.*line rate ([0-9.]+)%.*/\1|\2|\3|\4|\5|\6/p' $$log | \
	    awk -F'|' -v seed=$$seed '{ printf "%-5s %-6s %-11s %-13s %-13s %-9s %s\n", seed, $$1, $$3, $$4, $$5, $$6, $$2 }' \
	    >> $(WORKLOAD_DIR)/seeds.txt; \
	  if [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    status=1; echo "seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log || echo no BENCH PASS line)" >> $(WORKLOAD_DIR)/seeds.txt; \
	  fi; \
	done; \
	awk '$$1 ~ /^[0-9]+$$/ && $$5 ~ /^[0-9.]+$$/ { \
	  layout = ($$7 == "anywhere") ? "segments anywhere" : "segments in one set"; \
	  for (group = 0; group < 2; group++) { \
	    key = group ? layout : "all batches"; \
	    if (!(key in n)) { keys[++groups] = key; high[key] = $$5 } \
	    if (!(key in n) || $$5 < low[key]) { low[key] = $$5; at[key] = "seed " $$1 " batch " $$2 " lane " $$4 } \
	    if (!(key in n) || $$6 < line[key]) { line[key] = $$6; line_at[key] = "seed " $$1 " batch " $$2 } \
	    if ($$5 > high[key]) high[key] = $$5; \
	    sum[key] += $$5; n[key]++ } } \
	  END { for (i = 1; i <= groups; i++) { key = keys[i]; \
	    printf "%s: slowest lane %s%% to %s%% (mean %.2f%%) over %d batches, lowest at %s; line rate lowest %s%% at %s\n", \
	      key, low[key], high[key], sum[key] / n[key], n[key], at[key], line[key], line_at[key] } }' \
	  $(WORKLOAD_DIR)/seeds.txt >> $(WORKLOAD_DIR)/seeds.txt; \
	cat $(WORKLOAD_DIR)/seeds.txt; \
	exit $$status

# DIRECTED RUNS
# Runs that the sign-off bench does not list, because they fail on the RTL
# and the mutant check needs every listed run to pass. A failing run passes
# only where signoff/pending lists it (bench_check:NAME). With no run listed
# the target says so and judges nothing.
DIRECTED_RUNS :=

.PHONY: directed
directed:
ifeq ($(strip $(DIRECTED_RUNS)),)
	@echo "directed: no runs outside the sign-off bench (DIRECTED_RUNS is empty)"
else
	mkdir -p $(SIM_DIR)/directed
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" > $(SIM_DIR)/directed/files.f
	@failed=0; for run in $(DIRECTED_RUNS); do \
	  log=$(SIM_DIR)/directed/$$run.log; \
	  $(POPPY) sim -f $(SIM_DIR)/directed/files.f $(SIM_CELLS) --top sgw_tb --seed 1 -nospecify --threads 2 \
	    +test=$$run +period_ns=0.78125 > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "PASS $$run: BENCH PASS"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run: $$(grep -m 1 '^BENCH FAIL' $$log || echo no BENCH PASS line)"; fi; \
	done > $(SIM_DIR)/directed/check.log; \
	if [ $$failed -eq 0 ]; then echo "CHECK PASSED"; else echo "CHECK FAILED: $$failed items"; fi >> $(SIM_DIR)/directed/check.log
	@cat $(SIM_DIR)/directed/check.log
	python3 tests/listed_fails.py bench $(SIM_DIR)/directed/check.log signoff/pending
endif

# BENCH FAULTS
# Each case of BENCH_FAULT_CASES is a one-line fault of the RTL that a bench
# run must show at the ports of sgw. tests/bench_fault.py writes the damaged
# copy and its file list, and the case's run goes through poppy on it. A case
# passes only where the run ends without BENCH PASS and its first BENCH FAIL
# line holds the case's text, so a damaged copy that does not build, or a run
# that stops, fails the case. bench-faults-fails gives it a change of one
# comment line, whose run passes, and must see that case refused.
BENCH_FAULT_CASES := tests/cases/bench_faults.txt
BENCH_FAULT_DIR := $(SIM_DIR)/faults

.PHONY: bench-faults bench-faults-fails
bench-faults:
	@rm -rf $(BENCH_FAULT_DIR); mkdir -p $(BENCH_FAULT_DIR); \
	cases=$$(python3 tests/bench_fault.py $(BENCH_FAULT_CASES) --list) || exit 1; \
	status=0; for case in $$cases; do \
	  dir=$(BENCH_FAULT_DIR)/$$case; \
	  if ! python3 tests/bench_fault.py $(BENCH_FAULT_CASES) $$case $$dir > $$dir.case; then \
	    status=1; echo "FAIL $$case: no damaged copy was written"; continue; fi; \
	  run=$$(sed -n 1p $$dir.case); expect=$$(sed -n 2p $$dir.case); \
	  $(POPPY) sim -f $$dir/files.f $(SIM_CELLS) --top sgw_tb --seed 1 -nospecify --threads 2 \
	    $$run +period_ns=0.78125 > $$dir.log 2>&1; \
	  first=$$(grep -m 1 '^BENCH FAIL' $$dir.log); \
	  if [ "$$(tail -n 1 $$dir.log)" != "BENCH PASS" ] && [ -n "$$first" ] && printf '%s\n' "$$first" | grep -qF -- "$$expect"; then \
	    echo "PASS $$case: $$run fails on the damaged copy: $$first"; \
	  else \
	    status=1; echo "FAIL $$case: $$run on the damaged copy ends in '$$(tail -n 1 $$dir.log)', first BENCH FAIL line: $${first:-none} ($$dir.log)"; \
	  fi; \
	done; exit $$status

bench-faults-fails:
	@out=$$($(MAKE) --no-print-directory bench-faults BENCH_FAULT_CASES=tests/cases/bench_faults_harmless.txt \
	  BENCH_FAULT_DIR=$(SIM_DIR)/faults_harmless 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q "^FAIL comment_only: +test=warm_reset on the damaged copy ends in 'BENCH PASS'"; then \
	  echo "bench-faults-fails: the comment change is refused as it must"; \
	else echo "bench-faults-fails: the comment change was not refused"; exit 1; fi
