BUILD ?= $(abspath $(CURDIR)/../build/model)
MODELS := sgw_messages sgw_pipeline

RUMUR ?= rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection off
CC := cc
CFLAGS := -std=gnu11 -O2 -mcx16
LIMIT := 300

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run past the time limit fails like any error that the verifier reports.
# A failing run keeps its trace in NAME.log.fail.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.part 2>&1; status=$$?; \
	grep -A 2 'error trace for\|violated' $@.part; \
	grep -v 'thread [0-9]*:\|liveness constraints proved\|constraints remaining' $@.part | tail -n 12; \
	if [ $$status -eq 0 ]; then mv $@.part $@; else mv $@.part $@.fail; echo "$< failed ($$status)"; fi; \
	exit $$status

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
