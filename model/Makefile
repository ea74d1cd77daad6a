BUILD ?= build
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --deadlock-detection stuck
CFLAGS = -O2 -mcx16

PROTOCOL_VARIANTS = 1 2 3 4 5
PIPELINE_VARIANTS = 1 2

# message that each variant must stop on
expect_protocol_1 = deadlock|"every command completes" violated
expect_protocol_2 = deadlock|"every command completes" violated
expect_protocol_3 = of an ended task
expect_protocol_4 = unexpected completion code
expect_protocol_5 = deadlock|"every command completes" violated
expect_pipeline_1 = E2 sees other state than one event at a time
expect_pipeline_2 = read-during-write data

PASS = $(BUILD)/protocol_v0.pass $(BUILD)/pipeline_v0.pass
FAIL = $(patsubst %,$(BUILD)/protocol_v%.fail,$(PROTOCOL_VARIANTS)) \
       $(patsubst %,$(BUILD)/pipeline_v%.fail,$(PIPELINE_VARIANTS))

.PHONY: all variants clean
.SECONDARY:

all: $(PASS) variants

variants: $(FAIL)

$(BUILD):
	mkdir -p $@

# select the rule set
$(BUILD)/protocol_v%.m: dseq_protocol.m | $(BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;' $@

$(BUILD)/pipeline_v%.m: dseq_pipeline.m | $(BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;' $@

# the correct models run threaded, the variants on one thread for the shortest trace
$(BUILD)/%_v0.c: $(BUILD)/%_v0.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%_v0.pass: $(BUILD)/%_v0.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*_v0.log 2>&1
	grep -q 'No error found' $(BUILD)/$*_v0.log
	touch $@

# a variant passes this check only when it stops on its own counterexample
$(BUILD)/protocol_v%.fail: $(BUILD)/protocol_v%.verifier
	if timeout $(TIME_LIMIT) $< > $(BUILD)/protocol_v$*.log 2>&1; then \
	  echo "protocol variant $* was not caught"; exit 1; fi
	grep -qE '$(expect_protocol_$*)' $(BUILD)/protocol_v$*.log
	touch $@

$(BUILD)/pipeline_v%.fail: $(BUILD)/pipeline_v%.verifier
	if timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline_v$*.log 2>&1; then \
	  echo "pipeline variant $* was not caught"; exit 1; fi
	grep -qE '$(expect_pipeline_$*)' $(BUILD)/pipeline_v$*.log
	touch $@

clean:
	rm -rf $(BUILD)
