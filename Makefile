# Top-level targets. The tool commands and their recipes live in tools/*.mk.

ENGINES ?= 2
THREADS ?= 4
BUILD := build

export ROOT := $(CURDIR)

.PHONY: all model function function-lane function-sgw early check ci clean routed flow-gate \
  flow-gate-fails equiv-final equiv-placed signoff signoff-lane signoff-sgw reset-paths reset-paths-fails \
  flow-gate-lane equiv-ci

all: sgw

include tools/tools.mk
include tools/synth.mk
include tools/lane.mk
include tools/sgw.mk
include tools/sim.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/reports.mk
include tools/handoff.mk

# FUNCTION
# The bench and its mutants at both levels, each run in its own folder.
function: function-sgw function-lane

function-sgw:
	$(SIGNOFF) run signoff/sgw.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/sgw.function

function-lane:
	$(SIGNOFF) run signoff/lane.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/lane.function

# PLACED DESIGN
early: lane-early sgw-early

check: lane-check lane-check-fails sgw-check sgw-check-fails

equiv-placed:
	$(MAKE) equiv LANE_EQUIV_NETLIST=$(LANE_DIR)/3_place.v SGW_EQUIV_NETLIST=$(SGW_DIR)/3_place.v

# ROUTED DESIGN
# Both levels through detailed routing, the ECO and fill. The flow gate fails
# on a router violation, an unrouted net or a negative slack at SS or FF
# that signoff/pending does not list; the finished netlists, the last of the
# flow, are then proved equal to the RTL.
routed: lane sgw-final sgw-spef

flow-gate: routed
	python3 tests/flow_gate.py lane $(LANE_DIR)/reports signoff/pending
	python3 tests/flow_gate.py sgw $(SGW_DIR)/reports signoff/pending

# CI routes the lane alone, because the top's route and ECO take about two
# hours; make signoff runs the whole flow gate and equivalence.
flow-gate-lane: lane
	python3 tests/flow_gate.py lane $(LANE_DIR)/reports signoff/pending

equiv-ci: lane sgw
	$(MAKE) equiv LANE_EQUIV_NETLIST=$(LANE_DIR)/6_final.v SGW_EQUIV_NETLIST=$(SGW_DIR)/3_place.v

# The damaged copies are made from the lane's reports, which pass.
flow-gate-fails: lane
	tests/cases/flow_gate_cases.sh lane $(LANE_DIR)/reports signoff/pending $(BUILD)/flow_gate_cases/lane

equiv-final: routed
	$(MAKE) equiv LANE_EQUIV_NETLIST=$(LANE_DIR)/6_final.v SGW_EQUIV_NETLIST=$(SGW_DIR)/6_final.v

# RESET PATHS
# Yosys reads the RTL, and the check fails where a reset port, or a register
# that it clears asynchronously, reaches a register pin other than an
# asynchronous clear outside its one capture register. The damaged case must
# fail with its two parallel samplers named.
reset-paths:
	python3 tests/reset_paths.py

reset-paths-fails:
	@out=$$(python3 tests/reset_paths.py --top reset_paths_bad tests/cases/reset_paths_bad.sv); status=$$?; \
	echo "$$out"; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q '^FAULT register busy pin D: synced_n' && \
	  echo "$$out" | grep -q '^FAULT register idle pin D: synced_n'; then \
	  echo "reset-paths-fails: the damaged case fails as it must"; \
	else echo "reset-paths-fails: the damaged case was not caught"; exit 1; fi

ci: function sim directed bench-faults bench-faults-fails synth lane sgw early check flow-gate-lane flow-gate-fails equiv-ci \
  reset-paths workload-seeds

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each
# level, and the project's own checks. Every part runs, and the target fails
# at the end if any part failed. It runs outside CI.
SIGNOFF_PARTS := signoff-lane signoff-sgw xcheck scan flat-timing clock-report lane-pins slvt-share utilization \
  flow-gate

signoff:
	$(MAKE) synth
	$(MAKE) routed lane-views sgw-views
	@failed=""; for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-lane:
	$(SIGNOFF) run signoff/lane.toml

signoff-sgw:
	$(SIGNOFF) run signoff/sgw.toml

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
