# Layout, synthesis and simulation commands of the project's own sign-off checks

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
SIMULATOR_EXE ?= poppy

# Check script $(1) in the layout tool, logged to $(2), stopped after half an hour
define own_layout_check
timeout 1800 $(LAYOUT_EXE) -exit $(1) > $(2) 2>&1 || { grep -v -e '^\[INFO' -e '^read ' -e 'generated-by' $(2) | tail -60; \
  echo "$(1) failed or ran out of time, see $(2)"; exit 1; }
endef

# Simulation models without delays of the cells in Liberty file $(1), written to $(2)
# The clock gate gets no model here, so the scan-shift folder brings its own.
define own_cell_models
timeout 600 $(SYNTH_EXE) models --lib $(1) -o $(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Testbench scan_shift_tb over the files $(1), with includes from folder $(2), logged to $(3)
define own_scan_simulation
timeout 1800 $(SIMULATOR_EXE) sim --timescale 1ns/1ps --threads 4 --seed 1 -I $(2) $(1) --top scan_shift_tb \
  > $(3) 2>&1 || { tail -20 $(3); echo "the scan-shift simulation failed or ran out of time, see $(3)"; exit 1; }
endef
