# Synthesis, layout and equivalence commands
# The flow's make fragment supplies the design, kit and folder variables used here.

yaml_empty :=
yaml_space := $(yaml_empty) $(yaml_empty)
yaml_comma := ,
yaml_list = $(subst $(yaml_space),$(yaml_comma)$(yaml_space),$(patsubst %,'%',$(strip $(1))))

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
SIMULATOR_EXE ?= poppy
EQUIVALENCE_EXE ?= eqcheck

# Hooks of the layout flow that use the layout tool's own commands
LAYOUT_HOOKS = POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl)

# Pads, corner and filler cells, and the cells that scan and clock gating bring in later,
# are kept out of synthesis.
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_dllrq* sg13g2_lgcp_1 \
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*

# Synthesis into folder $(1) with constraints $(2)
define synthesize
mkdir -p $(1)
SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_TOP=$(FLOW_TOP) \
SYNTH_THREADS=$(FLOW_THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIBS='$(KIT_SLOW_LIBS)' \
SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_LEFS='$(KIT_LEFS)' SYNTH_SOURCES='$(FLOW_RTL)' \
$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -A5 '^cells ' $(1)/synth.log
endef

# A layout script $(1), logged to $(2)
define run_layout
$(LAYOUT_EXE) -exit $(1) > $(2) 2>&1 || { grep -E 'FAIL|ERROR|Error' $(2) | head -40; exit 1; }
endef

# Equivalence of netlist $(2) with the RTL, in folder $(1)
# The checker refuses paths through symbolic links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below. Scan and test mode are held off,
# which keeps the chains out of the outputs; the input pads become wires in both designs so
# that these constants get past them. The RTL leaves some values open (an index past the end),
# so an x of the reference lets any value pass.
define check_equivalence
rm -rf $(1) && mkdir -p $(1)/inputs
$(SYNTH_EXE) ref --top $(FLOW_TOP) $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) --findings $(1)/findings.txt \
  -o $(1)/reference.v $(FLOW_RTL) > $(1)/reference.log 2>&1 || { tail -5 $(1)/reference.log; exit 1; }
cp $(1)/reference.v.boxes $(1)/inputs/reference.v.boxes
python3 tools/input_pads_as_wires.py $(1)/reference.v $(1)/inputs/reference.v
python3 tools/input_pads_as_wires.py $(2) $(1)/inputs/netlist.v
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(FLOW_TOP)'" \
  "verilog_design2_top: '$(FLOW_TOP)'" \
  "liberty_files: [$(call yaml_list,$(KIT_SLOW_LIBS))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['core_clk', 'pix_clk', 'ring_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "threads: $(FLOW_THREADS)" \
  "budget_wall_s: 900" \
  "report_json: report.json" \
  "log_file: equivalence.log" > $(1)/job.yaml
cd "$$(realpath $(1))" && $(EQUIVALENCE_EXE) --config job.yaml > result.txt 2>&1; status=$$?; grep -h 'Verdict' result.txt; exit $$status
endef

# Every program that the flow and checks call must be installed
.PHONY: tools-check
tools-check:
	@for program in $(SYNTH_EXE) $(LAYOUT_EXE) $(EQUIVALENCE_EXE) signoff verilator openroad klayout; do \
	  command -v $$program >/dev/null || { echo "missing program: $$program"; exit 1; }; \
	done
