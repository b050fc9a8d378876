# Top-level targets. The tool commands and their recipes live in tools/*.mk.

ENGINES ?= 2
THREADS ?= 4
BUILD := build

export ROOT := $(CURDIR)

.PHONY: all model bench synth lane sgw early check equiv ci signoff clean

all: sgw

include tools/tools.mk
-include tools/synth.mk
-include tools/lane.mk
-include tools/sgw.mk

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
