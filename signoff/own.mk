# The project's own sign-off checks, on the layout that the sign-off command has judged

include flow/macros.mk
include tools/own.mk

# Sign-off outputs
OWN_SIGNOFF_OUT ?= build/signoff/llucmajor_trg
OWN_DEF ?= $(OWN_SIGNOFF_OUT)/layout/final.def
OWN_NETLIST ?= $(OWN_SIGNOFF_OUT)/layout/final.v
OWN_SPEF_SLOW ?= $(OWN_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
OWN_SPEF_FAST ?= $(OWN_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
OWN_CURRENTS ?= $(OWN_SIGNOFF_OUT)/ir/VDD.current.csv $(OWN_SIGNOFF_OUT)/ir/VSS.current.csv
OWN_SDC_FUNC ?= constraints/llucmajor_trg_func.sdc
OWN_OUT ?= build/own

# Kit views
FLOW_HOME ?= /opt/orfs/flow
OWN_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_TECH_LEF = $(OWN_PLATFORM)/lef/sg13g2_tech.lef
OWN_LEFS = $(OWN_TECH_LEF) $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef $(OWN_PLATFORM)/lef/sg13g2_io.lef \
  $(OWN_PLATFORM)/lef/bondpad_70x70.lef $(SRAM_LEFS)
OWN_SLOW_LIBS = $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SRAM_SLOW_LIBS)
OWN_FAST_LIBS = $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(SRAM_FAST_LIBS)

.PHONY: own-checks clock-arrival hold-buffers current-density scan-shift views-check views-signoff \
  ring-netlist antenna-test antenna-strict timing-sim timing-sim-test timing-scan timing-scan-test reset-reach

own-checks: clock-arrival hold-buffers current-density scan-shift views-check views-signoff ring-netlist antenna-test \
  antenna-strict reset-reach timing-sim-test timing-sim timing-scan-test timing-scan

# Clock arrival at every SRAM pin and flop group, one corner a session, merged into a document
# The measurement exits with an error only when it cannot measure; figures over a limit are
# written to the document first and then fail the target.
OWN_SKEW_LIMIT ?= 0.6
OWN_INSERTION_LIMIT ?= 3.5
OWN_ARRIVAL_DOC ?= doc/clock_arrival.rst
OWN_ARRIVAL_CORNERS = slow_1p08V_125C fast_1p32V_m40C

clock-arrival: $(OWN_DEF) $(OWN_SPEF_SLOW) $(OWN_SPEF_FAST) $(OWN_SDC_FUNC) scripts/clock_arrival.tcl scripts/arrival_table.py
	mkdir -p $(OWN_OUT)
	$(call clock_arrival,slow_1p08V_125C,$(OWN_SLOW_LIBS),$(OWN_SPEF_SLOW))
	$(call clock_arrival,fast_1p32V_m40C,$(OWN_FAST_LIBS),$(OWN_SPEF_FAST))
	python3 scripts/arrival_table.py --output $(OWN_ARRIVAL_DOC) \
	  $(foreach corner,$(OWN_ARRIVAL_CORNERS),$(OWN_OUT)/clock_arrival_$(corner).data)

# Clock arrival at corner $(1), with Liberty files $(2) and parasitics $(3)
define clock_arrival
rm -f $(OWN_OUT)/clock_arrival_$(1).data
ARRIVAL_LEFS='$(OWN_LEFS)' ARRIVAL_LIBS='$(2)' ARRIVAL_DEF=$(OWN_DEF) ARRIVAL_SPEF=$(3) ARRIVAL_SDC=$(OWN_SDC_FUNC) \
ARRIVAL_CORNER=$(1) ARRIVAL_MODE=func ARRIVAL_SKEW_LIMIT=$(OWN_SKEW_LIMIT) ARRIVAL_INSERTION_LIMIT=$(OWN_INSERTION_LIMIT) \
ARRIVAL_DATA=$(OWN_OUT)/clock_arrival_$(1).data \
$(call own_layout_check,scripts/clock_arrival.tcl,$(OWN_OUT)/clock_arrival_$(1).log)
sed -n '/^Clock arrival/,$$p' $(OWN_OUT)/clock_arrival_$(1).log | tee $(OWN_OUT)/clock_arrival_$(1).txt
endef

# Hold buffers against the standard-cell area
hold-buffers: $(OWN_DEF)
	mkdir -p $(OWN_OUT)
	HOLD_LEFS='$(OWN_LEFS)' HOLD_DEF=$(OWN_DEF) $(call own_layout_check,scripts/hold_buffers.tcl,$(OWN_OUT)/hold_buffers.log)
	sed -n '/^standard cells/,$$p' $(OWN_OUT)/hold_buffers.log

# Supply current density against the technology LEF
current-density: $(OWN_DEF) $(OWN_CURRENTS)
	mkdir -p $(OWN_OUT)
	timeout 1800 python3 scripts/current_density.py --def $(OWN_DEF) --tech-lef $(OWN_TECH_LEF) \
	  $(foreach lef,$(filter-out $(OWN_TECH_LEF),$(OWN_LEFS)),--lef $(lef)) $(OWN_CURRENTS) \
	  > $(OWN_OUT)/current_density.txt; status=$$?; cat $(OWN_OUT)/current_density.txt; exit $$status

# Scan shift through every chain of the final netlist
OWN_SCAN = $(OWN_OUT)/scan_shift
OWN_SCAN_FILES = $(OWN_SCAN)/cells.v scripts/scan_shift/cell_models.v $(OWN_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(OWN_SCAN)/macros.v $(OWN_NETLIST) scripts/scan_shift/scan_shift_tb.sv

scan-shift: $(OWN_NETLIST)
	mkdir -p $(OWN_SCAN)
	$(call own_cell_models,$(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib,$(OWN_SCAN)/cells.v)
	SCAN_LEFS='$(OWN_LEFS)' SCAN_NETLIST=$(OWN_NETLIST) SCAN_TOP=llucmajor_trg SCAN_OUT=$(OWN_SCAN) \
	$(call own_layout_check,scripts/scan_shift/trace_chains.tcl,$(OWN_SCAN)/trace.log)
	grep '^chain' $(OWN_SCAN)/trace.log
	$(call own_scan_simulation,$(OWN_SCAN_FILES),$(OWN_SCAN),$(OWN_SCAN)/simulation.log)
	grep -E '^chain|^SCAN' $(OWN_SCAN)/simulation.log

# Hand-off timing models against the flat layout, one corner a session
# The views were made from the platform's copies of the cell libraries, so these are read here.
# The views are not a prerequisite, so that this check never starts the flow; make signoff
# builds them first, and a missing view fails the check.
OWN_TOP = llucmajor_trg
OWN_VIEWS ?= $(or $(FLOW_VIEWS),build/flow/views)
OWN_VIEWS_TOLERANCE ?= 0.025
OWN_VIEW_SLOW_LIBS = $(OWN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(OWN_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SRAM_SLOW_LIBS)
OWN_VIEW_FAST_LIBS = $(OWN_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(OWN_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(SRAM_FAST_LIBS)
OWN_VIEW_TYP_LIBS = $(OWN_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(OWN_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(SRAM_TYP_LIBS)

views-check: scripts/check_views.tcl $(OWN_SDC_FUNC)
	mkdir -p $(OWN_OUT)/views
	$(call check_views,slow,$(OWN_VIEW_SLOW_LIBS))
	$(call check_views,fast,$(OWN_VIEW_FAST_LIBS))
	$(call check_views,typ,$(OWN_VIEW_TYP_LIBS))

# Flat figures at corner $(1) with Liberty files $(2), then the chip's model against them; the
# model session reads the corner's cell library only for the board driver of the constraints
define check_views
rm -f $(OWN_OUT)/views/flat_$(1).txt
VIEWS_CORNER=$(1) VIEWS_SESSION=flat VIEWS_LEFS='$(OWN_LEFS)' VIEWS_LIBS='$(2)' VIEWS_SDC=$(OWN_SDC_FUNC) \
VIEWS_NETLIST=$(OWN_VIEWS)/$(OWN_TOP).v VIEWS_SPEF=$(OWN_VIEWS)/$(OWN_TOP)_$(1).spef VIEWS_OUT=$(OWN_OUT)/views \
$(call own_layout_check,scripts/check_views.tcl,$(OWN_OUT)/views/flat_$(1).log)
VIEWS_CORNER=$(1) VIEWS_SESSION=model VIEWS_LEFS='$(OWN_TECH_LEF) $(OWN_VIEWS)/$(OWN_TOP).lef' \
VIEWS_LIBS='$(firstword $(2)) $(OWN_VIEWS)/$(OWN_TOP)_$(1).lib' VIEWS_SDC=$(OWN_SDC_FUNC) \
VIEWS_REFERENCE=$(OWN_OUT)/views/flat_$(1).txt VIEWS_TOLERANCE=$(OWN_VIEWS_TOLERANCE) VIEWS_OUT=$(OWN_OUT)/views \
$(call own_layout_check,scripts/check_views.tcl,$(OWN_OUT)/views/model_$(1).log)
grep '^VIEWS' $(OWN_OUT)/views/model_$(1).log
endef

# Port timing of the delivered views against the sign-off command's, at its slow and fast
# corners: the final netlist, the delivered SPEF and the working-mode constraints in one
# session, as the board reads them, and the command's timing table of the same corner. The
# views' parasitics come from the same extraction of the final DEF as the command's, scaled to
# each corner as the command does; on run 047's layout they agreed within 0.011 ns (slow) and
# 0.004 ns (fast), and the tolerance is that of views-check.
OWN_VIEWS_SIGNOFF_TOLERANCE ?= 0.025

views-signoff: scripts/check_views_signoff.tcl $(OWN_SDC_FUNC)
	mkdir -p $(OWN_OUT)/views
	$(call check_views_signoff,slow,slow_1p08V_125C,$(OWN_VIEW_SLOW_LIBS))
	$(call check_views_signoff,fast,fast_1p32V_m40C,$(OWN_VIEW_FAST_LIBS))

define check_views_signoff
VIEWS_CORNER=$(1) VIEWS_LEFS='$(OWN_LEFS)' VIEWS_LIBS='$(3)' VIEWS_SDC=$(OWN_SDC_FUNC) \
VIEWS_NETLIST=$(OWN_VIEWS)/$(OWN_TOP).v VIEWS_SPEF=$(OWN_VIEWS)/$(OWN_TOP)_$(1).spef \
VIEWS_SIGNOFF_TABLE=$(OWN_SIGNOFF_OUT)/timing/func/$(2)/sta.tsv VIEWS_TOLERANCE=$(OWN_VIEWS_SIGNOFF_TOLERANCE) \
VIEWS_OUT=$(OWN_OUT)/views \
$(call own_layout_check,scripts/check_views_signoff.tcl,$(OWN_OUT)/views/signoff_$(1).log)
grep '^VIEWS-SIGNOFF' $(OWN_OUT)/views/signoff_$(1).log
endef

# Ring run of the testbench on the synthesized and the final netlist
OWN_LAYOUT ?= build/flow
OWN_SYNTH_NETLIST ?= $(OWN_LAYOUT)/results/ihp-sg13g2/llucmajor_trg/base/1_2_yosys.v
OWN_RING = $(OWN_OUT)/ring_netlist

ring-netlist: $(OWN_SYNTH_NETLIST) $(OWN_NETLIST) scripts/ring_netlist/ring_netlist.sh scripts/ring_netlist/cell_models.v
	mkdir -p $(OWN_RING)
	$(call own_cell_models,$(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib,$(OWN_RING)/cells.v)
	scripts/ring_netlist/ring_netlist.sh $(OWN_SYNTH_NETLIST) $(OWN_RING)/cells.v $(OWN_RING)/synth; synth=$$?; \
	scripts/ring_netlist/ring_netlist.sh $(OWN_NETLIST) $(OWN_RING)/cells.v $(OWN_RING)/final; final=$$?; \
	test $$synth -eq 0 -a $$final -eq 0

# Antenna rule with a diode counted only on the layers that join it, on the final GDS
# The kit's deck counts a diode that only a higher metal joins to the gate; the strict copy
# does not. antenna-test first runs the check on a small layout that the kit's deck passes and
# the strict copy must fail, and fails if it does not.
OWN_GDS ?= $(OWN_LAYOUT)/final/llucmajor_trg.gds
OWN_ANTENNA_THREADS = 8

antenna-test: scripts/antenna_strict/antenna_strict.sh scripts/antenna_strict/count_markers.py scripts/antenna_strict/bad_gate.py
	mkdir -p $(OWN_OUT)/antenna_test
	python3 scripts/antenna_strict/bad_gate.py $(OWN_OUT)/antenna_test/bad.gds
	if scripts/antenna_strict/antenna_strict.sh $(OWN_OUT)/antenna_test/bad.gds antenna_bad \
	  $(OWN_OUT)/antenna_test 1 > $(OWN_OUT)/antenna_test/check.log; then \
	  cat $(OWN_OUT)/antenna_test/check.log; echo "ANTENNA TEST FAIL: the bad layout passed"; exit 1; fi
	grep -E '^  Ant.b_Metal1 +1$$' $(OWN_OUT)/antenna_test/check.log
	grep '^ANTENNA FAIL' $(OWN_OUT)/antenna_test/check.log
	@echo "ANTENNA TEST PASS: the check fails on the unprotected gate"

antenna-strict: $(OWN_GDS) scripts/antenna_strict/antenna_strict.sh scripts/antenna_strict/count_markers.py
	scripts/antenna_strict/antenna_strict.sh $(OWN_GDS) llucmajor_trg $(OWN_OUT)/antenna_strict $(OWN_ANTENNA_THREADS)

# Gate-level runs of the bench on the final netlist with the cell and wire delays of the final
# layout: each run at the slow corner with the longest delays and at the fast corner with the
# shortest, three at a time at four threads each. tools/timing_sim.sh runs and judges each one.
# Every run of the bench is here. The two runs that tb/run_bench.sh starts from random register
# values (shower with seed 2 and the second resets run) start from random values here too, with
# the simulator's own draw from seeds 7 and 11; the others start from 0.
OWN_TSIM = $(OWN_OUT)/timing_sim
# The bench's first rst_n pulse starts at 1 ns and lasts 300 ns.
OWN_TSIM_START_NS = 301
# The record outputs may change up to two core periods less the board's 6.0 ns setup after a
# rising edge of rec_clk at the pins (interface: valid 6.0 ns before the next rising edge). The
# record port is judged in a core reset from 30 ns after rst_n falls: the reset reaches the pins
# through its buffer tree, the output registers' clear, their hold delay chains and the pads.
# The ring run's test-mode phase runs core_clk at the tester's 40 ns (integration notes, scan
# test), where the inputs change within 10 ns after an edge as the tester drives them.
OWN_TSIM_ARGS = +period_ns=7.407 +record_change_ns=8.814 +reset_settle_ns=30 +test_period_ns=40
# The overload run, the longest by far with its 5 ms record drop phase, starts first. It took
# 19 minutes at each corner in run 027, so each run may take an hour instead of the usual 30 minutes.
OWN_TSIM_TESTS = overload+seed=3 workload ring shower+seed=1 shower+seed=2+start=random:7 directed \
  framing reuse resets resets+seed=5+start=random:11
OWN_TSIM_JOBS = 3
OWN_TSIM_TIMEOUT_S = 3600
# The judgement allows setup and hold misses for 30 ns after a reset is asserted: rst_n reaches
# every reset synchronizer within 7.407 ns (its maximum delay in the working-mode constraints), a
# synchronizer's output reaches every register of its domain within about one period of the
# domain's clock, 10 ns at most (recovery checks), and a cleared register's output reaches every
# data input within one period, 10 ns at most (setup checks): 27.4 ns, rounded up. This is an
# estimate from the constraints; make reset-reach checks it against the layout: the longest path
# from an assertion through the clear arcs to a register input, at the slow and fast corners,
# must end within the window. Run 023 read the last such miss 10.8 ns after an assertion.
OWN_TSIM_WINDOW_NS = 30

# SDF named $(1) from Liberty files $(2), parasitics $(3) and constraints $(4) (default: working mode)
define timing_sdf
rm -f $(OWN_TSIM)/$(1).sdf
SDF_LEFS='$(OWN_LEFS)' SDF_LIBS='$(2)' SDF_DEF=$(OWN_DEF) SDF_SPEF=$(3) SDF_SDC=$(or $(4),$(OWN_SDC_FUNC)) \
SDF_OUT=$(abspath $(OWN_TSIM))/$(1).sdf $(call own_layout_check,tools/timing_sdf.tcl,$(OWN_TSIM)/sdf_$(1).log)
endef

$(OWN_TSIM)/slow.sdf: $(OWN_DEF) $(OWN_SPEF_SLOW) $(OWN_SDC_FUNC) tools/timing_sdf.tcl
	mkdir -p $(OWN_TSIM)
	$(call timing_sdf,slow,$(OWN_SLOW_LIBS),$(OWN_SPEF_SLOW))

$(OWN_TSIM)/fast.sdf: $(OWN_DEF) $(OWN_SPEF_FAST) $(OWN_SDC_FUNC) tools/timing_sdf.tcl
	mkdir -p $(OWN_TSIM)
	$(call timing_sdf,fast,$(OWN_FAST_LIBS),$(OWN_SPEF_FAST))

# Reach of each reset assertion at corner $(1), with Liberty files $(2) and parasitics $(3)
define reset_reach
REACH_LEFS='$(OWN_LEFS)' REACH_LIBS='$(2)' REACH_DEF=$(OWN_DEF) REACH_SPEF=$(3) REACH_SDC=$(OWN_SDC_FUNC) \
REACH_LIMIT_NS=$(OWN_TSIM_WINDOW_NS) $(call own_layout_check,tools/reset_reach.tcl,$(OWN_TSIM)/reach_$(1).log)
grep '^REACH' $(OWN_TSIM)/reach_$(1).log
endef

reset-reach: $(OWN_DEF) $(OWN_SPEF_SLOW) $(OWN_SPEF_FAST) $(OWN_SDC_FUNC) tools/reset_reach.tcl
	mkdir -p $(OWN_TSIM)
	$(call reset_reach,slow,$(OWN_SLOW_LIBS),$(OWN_SPEF_SLOW))
	$(call reset_reach,fast,$(OWN_FAST_LIBS),$(OWN_SPEF_FAST))

OWN_TSIM_SCRIPTS = tools/timing_sim.sh tools/timing_checks.py scripts/timing_sim/prepare_sdf.py \
  scripts/timing_sim/events.v scripts/timing_sim/bondpad.v scripts/timing_sim/run_all.sh

timing-sim: $(OWN_NETLIST) $(OWN_TSIM)/slow.sdf $(OWN_TSIM)/fast.sdf $(OWN_TSIM_SCRIPTS)
	TSIM_START_NS=$(OWN_TSIM_START_NS) TSIM_WINDOW_NS=$(OWN_TSIM_WINDOW_NS) TSIM_ARGS='$(OWN_TSIM_ARGS)' \
	  TSIM_TIMEOUT_S=$(OWN_TSIM_TIMEOUT_S) scripts/timing_sim/run_all.sh $(OWN_NETLIST) $(OWN_TSIM) $(OWN_TSIM)/runs $(OWN_TSIM_JOBS) $(OWN_TSIM_TESTS)

# The scan shift through all eight chains at 25 MHz (scripts/scan_shift/scan_shift_tb.sv, on the
# chains that make scan-shift traced) with the delays of the final layout, written from the
# scan-mode constraints, at the slow corner with the longest delays and at the fast corner with
# the shortest, side by side at four threads each. No timing check may fail after the bench
# releases rst_n at 100 ns. Then one capture edge (+capture): the bits that it takes must equal,
# unknown ones included, those of the same run without delays (tools/timing_scan.sh).
OWN_SDC_SHIFT ?= constraints/llucmajor_trg_shift.sdc
OWN_TSCAN_START_NS = 100

$(OWN_TSIM)/shift_slow.sdf: $(OWN_DEF) $(OWN_SPEF_SLOW) $(OWN_SDC_SHIFT) tools/timing_sdf.tcl
	mkdir -p $(OWN_TSIM)
	$(call timing_sdf,shift_slow,$(OWN_SLOW_LIBS),$(OWN_SPEF_SLOW),$(OWN_SDC_SHIFT))

$(OWN_TSIM)/shift_fast.sdf: $(OWN_DEF) $(OWN_SPEF_FAST) $(OWN_SDC_SHIFT) tools/timing_sdf.tcl
	mkdir -p $(OWN_TSIM)
	$(call timing_sdf,shift_fast,$(OWN_FAST_LIBS),$(OWN_SPEF_FAST),$(OWN_SDC_SHIFT))

timing-scan: $(OWN_NETLIST) $(OWN_TSIM)/shift_slow.sdf $(OWN_TSIM)/shift_fast.sdf tools/timing_scan.sh \
  tools/timing_checks.py scripts/timing_sim/prepare_sdf.py scripts/scan_shift/scan_shift_tb.sv
	status=0; \
	TSIM_START_NS=$(OWN_TSCAN_START_NS) tools/timing_scan.sh $(OWN_NETLIST) $(OWN_TSIM)/shift_slow.sdf max \
	  $(OWN_SCAN) $(OWN_TSIM)/scan-slow +capture > $(OWN_TSIM)/scan-slow.txt 2>&1 & slow=$$!; \
	TSIM_START_NS=$(OWN_TSCAN_START_NS) tools/timing_scan.sh $(OWN_NETLIST) $(OWN_TSIM)/shift_fast.sdf min \
	  $(OWN_SCAN) $(OWN_TSIM)/scan-fast +capture > $(OWN_TSIM)/scan-fast.txt 2>&1 & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	echo "== scan shift, slow corner, longest delays"; cat $(OWN_TSIM)/scan-slow.txt; \
	echo "== scan shift, fast corner, shortest delays"; cat $(OWN_TSIM)/scan-fast.txt; exit $$status

# The judgement of the scan shift must fail on a shift that misses timing: the slow corner with a
# 4 ns shift clock must show timing checks failed after the release of rst_n.
timing-scan-test: $(OWN_NETLIST) $(OWN_TSIM)/shift_slow.sdf tools/timing_scan.sh tools/timing_checks.py \
  scripts/timing_sim/prepare_sdf.py scripts/scan_shift/scan_shift_tb.sv
	if TSIM_START_NS=$(OWN_TSCAN_START_NS) tools/timing_scan.sh $(OWN_NETLIST) $(OWN_TSIM)/shift_slow.sdf max \
	  $(OWN_SCAN) $(OWN_TSIM)/scan-test +period_ns=4 > $(OWN_TSIM)/scan-test.txt 2>&1; then \
	  cat $(OWN_TSIM)/scan-test.txt; echo "TSCAN TEST FAIL: the shift with a 4 ns clock passed"; exit 1; fi
	grep -m 3 -E '^TSIM fault: \$$[a-z]+ at .* on scan_shift_tb' $(OWN_TSIM)/scan-test.txt
	@echo "TSCAN TEST PASS: the judgement fails the shift with a 4 ns clock on its timing checks"

# The judgement must fail on a run that misses timing: the slow corner with a 5 ns core clock,
# ended at 30 us, must show violations outside the synchronizers.
# The reset-assertion rule is tested on made-up inputs: a miss 10 ns after an assertion passes, one
# 31 ns after it fails, as do a recovery miss in the window and a log without the event monitor;
# and so is the comparison of the scan capture: one bit unlike the reference fails.
timing-sim-test: $(OWN_NETLIST) $(OWN_TSIM)/slow.sdf $(OWN_TSIM_SCRIPTS) scripts/timing_sim/judge_test.py
	python3 scripts/timing_sim/judge_test.py $(OWN_TSIM)/judge_test
	if TSIM_START_NS=$(OWN_TSIM_START_NS) TSIM_WINDOW_NS=$(OWN_TSIM_WINDOW_NS) TSIM_STOP_NS=30000 tools/timing_sim.sh $(OWN_NETLIST) $(OWN_TSIM)/slow.sdf \
	  max $(OWN_TSIM)/test workload +period_ns=5.0 +record_change_ns=4.0 +reset_settle_ns=30 \
	  > $(OWN_TSIM)/test.txt 2>&1; then \
	  cat $(OWN_TSIM)/test.txt; echo "TSIM TEST FAIL: the run with a 5 ns clock passed"; exit 1; fi
	grep -m 3 -E '^TSIM fault: \$$[a-z]+ at .* on llucmajor_trg_tb' $(OWN_TSIM)/test.txt
	@echo "TSIM TEST PASS: the judgement fails the run with a 5 ns clock on its timing checks"

# Scan shift timing at the fast corner from the delivered views read alone, a measurement
# outside own-checks: the final netlist, the fast SPEF and the delivered shift-mode constraints
shift-view: scripts/shift_view_hold.tcl
	mkdir -p $(OWN_OUT)
	SHIFT_VIEW_LIBS='$(OWN_VIEW_FAST_LIBS)' SHIFT_VIEW_NETLIST=$(OWN_VIEWS)/$(OWN_TOP).v \
	SHIFT_VIEW_SPEF=$(OWN_VIEWS)/$(OWN_TOP)_fast.spef SHIFT_VIEW_SDC=$(OWN_VIEWS)/$(OWN_TOP)_shift.sdc \
	$(call own_layout_check,scripts/shift_view_hold.tcl,$(OWN_OUT)/shift_view.log)
	grep '^shift view:' $(OWN_OUT)/shift_view.log

# Setup slack into the record unit's R4 register, by field, from the sign-off command's
# per-endpoint slacks at the slow corner; a measurement outside own-checks
record-stage: scripts/record_stage_slack.py
	python3 scripts/record_stage_slack.py $(OWN_SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv
