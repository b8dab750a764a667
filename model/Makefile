# Murphi models of the retained-descriptor protocol (rumur)

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# The pipeline model is checked to a depth of 9 cycles (6 rule steps each)
PIPELINE_BOUND ?= 54

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
all: $(BUILD)/messages.pass $(BUILD)/pipeline.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.c: messages.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/pipeline.c: pipeline.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --bound $(PIPELINE_BOUND) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when it finishes in time and reports no error
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q "No error found" $(BUILD)/$*.log
	grep "rules fired in" $(BUILD)/$*.log | tail -1 | tee $@

clean:
	rm -rf $(BUILD)
