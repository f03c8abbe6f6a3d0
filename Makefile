# Llucmajor-TRG build, checks and sign-off

SIGNOFF_CONFIG = signoff/llucmajor_trg.toml

.PHONY: all ci bench function early signoff model clean

all: place

include flow/flow.mk
include models/model.mk
include signoff/own.mk

# Testbench, design checks, coverage and mutants under the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j 12 --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints against the limits on the placed design
early: $(FLOW_WORK)/global_place/check.log
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/global_place/$(FLOW_TOP).def --out build/signoff/early

# Whole sign-off from the final layout, then the project's own checks; every miss not
# listed in signoff/pending fails. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff: gds views
	signoff run $(SIGNOFF_CONFIG) -j 12 $(SIGNOFF_FLAGS) --out build/signoff/llucmajor_trg; verdict=$$?; \
	$(MAKE) --no-print-directory -k own-checks; own=$$?; \
	test $$verdict -eq 0 -a $$own -eq 0

# What CI runs on every landing; each step is run and counted, and any failure fails
CI_STEPS = tools-check function global-place equivalence place early floorplan-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/flow build/signoff
