# Llucmajor-TRG build, checks and sign-off

SIGNOFF_CONFIG = signoff/llucmajor_trg.toml

.PHONY: all ci bench function early signoff model clean

all: place

include flow/flow.mk
include models/model.mk
include signoff/own.mk

# Testbench, design checks and mutants under the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Constraints against the limits on the placed design
early: $(FLOW_WORK)/global_place/check.log
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/global_place/$(FLOW_TOP).def --out build/signoff/early

# What CI runs on every landing
ci: function global-place equivalence early floorplan-check

clean:
	rm -rf build/flow build/signoff
