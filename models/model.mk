# Protocol models, checked with Rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := label_messages merge_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The checker fails on a cover that was never reached as well as on an
# error, and the log is kept only when it passes.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	$< > $@.part 2>&1 || { grep -A2 "error trace for\|not hit" $@.part; tail -n 3 $@.part; echo "output in $@.part"; exit 1; }
	grep -v "thread [0-9]\|further liveness" $@.part > $@
	rm $@.part
	@tail -n 3 $@
