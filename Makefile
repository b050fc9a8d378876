# Top-level targets. The tool commands and their recipes live in tools/*.mk.

ENGINES ?= 2
THREADS ?= 4
BUILD := build

export ROOT := $(CURDIR)

.PHONY: all model function function-lane function-sgw early check ci clean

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

# The placed netlists are the last netlists of the flow that CI runs.
equiv-placed:
	$(MAKE) equiv LANE_EQUIV_NETLIST=$(LANE_DIR)/3_place.v SGW_EQUIV_NETLIST=$(SGW_DIR)/3_place.v

ci: function sim synth lane sgw early check equiv-placed

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
