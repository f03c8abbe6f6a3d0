# Synthesis, floorplan and placement of llucmajor_trg

include tools/tools.mk
include flow/macros.mk

FLOW_TOP = llucmajor_trg
FLOW_THREADS = 8
FLOW_WORK = build/flow
FLOW_SDC ?= constraints/llucmajor_trg_func.sdc
FLOW_RTL = rtl/trg_pkg.sv $(filter-out rtl/trg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_NETLIST = $(FLOW_WORK)/synth/$(FLOW_TOP).v
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(FLOW_TOP)/base
SIGNOFF_SDC_DIR = /opt/signoff

# Kit views
FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_TECH_LEF = $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_LEFS = $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_PLATFORM)/lef/sg13g2_io.lef \
  $(KIT_PLATFORM)/lef/bondpad_70x70.lef $(SRAM_LEFS)
KIT_SLOW_LIBS = $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SRAM_SLOW_LIBS)

# Stages of the OpenROAD flow, each run unconditionally once make has found it due
flow_stages = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
  SDC_FILE=$(abspath $(FLOW_SDC)) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) $(LAYOUT_HOOKS)

# Placement checks, slow-corner timing and views of the database $(1), in folder $(2)
define check_placement
mkdir -p $(2)
CHECK_STAGE=$(notdir $(2)) CHECK_LIBS='$(KIT_SLOW_LIBS)' CHECK_DB=$(1) CHECK_SDC=$(FLOW_SDC) \
CHECK_REPORTS=$(2) CHECK_DEF=$(2)/$(FLOW_TOP).def CHECK_NETLIST=$(2)/$(FLOW_TOP).v \
PLATFORM_DIR=$(KIT_PLATFORM) $(call run_layout,flow/check_place.tcl,$(2)/check.log.tmp)
mv $(2)/check.log.tmp $(2)/check.log
grep -E '^(worst slack|tns)' $(2)/check.log
endef

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/tracks.tcl flow/route_layers.tcl flow/pad_ring.tcl \
  flow/scan_replace.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_hotspot.tcl

.PHONY: synth floorplan global-place place place-picture floorplan-check equivalence

# Synthesis
synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk flow/macros.mk
	$(call synthesize,$(FLOW_WORK)/synth,$(FLOW_SDC))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk flow/macros.mk
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(flow_stages) do-1_synth

# Floorplan, pad ring, scan flip-flops, SRAMs and grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(flow_stages) do-floorplan
	DEF_DB=$@ DEF_FILE=$(FLOW_RESULTS)/2_floorplan.def $(call run_layout,flow/write_def.tcl,$(FLOW_RESULTS)/2_floorplan_def.log)

# Global placement and scan chains, with the checks that CI holds them to
global-place: $(FLOW_WORK)/global_place/check.log

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(flow_stages) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_WORK)/global_place/check.log: $(FLOW_RESULTS)/3_3_place_gp.odb flow/check_place.tcl $(FLOW_SDC)
	$(call check_placement,$<,$(@D))

# Resizing, setup repair and detailed placement
place: $(FLOW_WORK)/place/check.log

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/global_place/check.log flow/place_repair.tcl
	$(flow_stages) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_WORK)/place/check.log: $(FLOW_RESULTS)/3_place.odb flow/check_place.tcl $(FLOW_SDC)
	$(call check_placement,$<,$(@D))

# Picture of the placed layout
place-picture: $(FLOW_WORK)/place/$(FLOW_TOP).png

$(FLOW_WORK)/place/$(FLOW_TOP).png: $(FLOW_WORK)/place/check.log flow/picture.py
	PICTURE_LEFS='$(KIT_TECH_LEF) $(KIT_LEFS)' PICTURE_DEF=$(FLOW_WORK)/place/$(FLOW_TOP).def \
	PICTURE_PNG=$@ klayout -zz -r flow/picture.py

# Placed design against the floorplan and scan targets
floorplan-check: $(FLOW_WORK)/place/check.log scripts/check_floorplan.tcl
	CHECK_LEFS='$(KIT_TECH_LEF) $(KIT_LEFS)' CHECK_DEF=$(FLOW_WORK)/place/$(FLOW_TOP).def \
	CHECK_FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def CHECK_CONFIG=flow/config.mk \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Netlist after global placement against the RTL
equivalence: $(FLOW_WORK)/global_place/check.log
	$(call check_equivalence,$(FLOW_WORK)/equivalence,$(FLOW_WORK)/global_place/$(FLOW_TOP).v)

FLOW_FINAL = $(FLOW_WORK)/final
FLOW_VIEWS = $(FLOW_WORK)/views
FLOW_GDS = $(FLOW_FINAL)/$(FLOW_TOP).gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: cts route gds views layout-picture

# Clock tree and repair, then hold repair in the shift mode
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_prepare.tcl flow/cts_repair.tcl flow/shift_hold.tcl \
  $(FLOW_SDC) constraints/llucmajor_trg_shift.sdc
	$(flow_stages) do-4_1_cts
	$(flow_stages) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold

# Global routing with repair and antenna diodes, detailed routing, fill cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/route_prepare.tcl flow/route_limits.tcl
	$(flow_stages) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb tools/route_repair.tcl constraints/llucmajor_trg_shift.sdc
	$(flow_stages) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF (written before extraction), netlist and parasitics
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb
	$(flow_stages) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS of the cells and wires, then seal ring and fill in the top cell
gds: $(FLOW_GDS) $(FLOW_FINAL)/$(FLOW_TOP).odb

$(FLOW_RESULTS)/6_1_merged.gds: $(FLOW_RESULTS)/6_final.def
	$(flow_stages) do-gds

$(FLOW_GDS): $(FLOW_RESULTS)/6_1_merged.gds flow/fill.py
	mkdir -p $(FLOW_FINAL)
	set -- $$(awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(FLOW_RESULTS)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$1 -rd height=$$2 -rd output=$(abspath $(FLOW_FINAL))/sealring.gds > $(FLOW_FINAL)/sealring.log 2>&1
	FILL_INPUT=$< FILL_TOP=$(FLOW_TOP) FILL_SEAL=$(FLOW_FINAL)/sealring.gds FILL_EDGE=45 FILL_OUTPUT=$(basename $@).partial.gds \
	  klayout -zz -r flow/fill.py > $(FLOW_FINAL)/fill.log 2>&1 || { tail -20 $(FLOW_FINAL)/fill.log; exit 1; }
	mv $(basename $@).partial.gds $@
	grep '^Fill:' $(FLOW_FINAL)/fill.log

# Database of the final DEF for the sign-off command, which reads the pad and bond-pad views
# from it
$(FLOW_FINAL)/$(FLOW_TOP).odb: $(FLOW_RESULTS)/6_final.def flow/def_database.tcl
	mkdir -p $(FLOW_FINAL)
	DATABASE_LEFS='$(KIT_TECH_LEF) $(KIT_LEFS)' DATABASE_DEF=$< DATABASE_ODB=$@ \
	  openroad -no_init -no_splash -exit flow/def_database.tcl > $(FLOW_FINAL)/database.log 2>&1

# Hand-off views from the routed database: GDS, LEF, Liberty at each corner, netlist,
# parasitics and constraints
views: $(FLOW_VIEWS)/$(FLOW_TOP)_typ.lib

$(FLOW_VIEWS)/$(FLOW_TOP)_typ.lib: $(FLOW_GDS) $(FLOW_FINAL)/$(FLOW_TOP).odb flow/views.tcl flow/views_spef.tcl \
  flow/spef_views.py constraints/llucmajor_trg_shift.sdc
	mkdir -p $(FLOW_VIEWS)
	VIEWS_DATABASE=$(FLOW_FINAL)/$(FLOW_TOP).odb VIEWS_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	  VIEWS_EXTRACTED=$(FLOW_FINAL)/$(FLOW_TOP)_extracted.spef \
	  openroad -no_init -no_splash -threads 4 -exit flow/views_spef.tcl > $(FLOW_FINAL)/views_spef.log 2>&1 \
	  || { tail -20 $(FLOW_FINAL)/views_spef.log; exit 1; }
	python3 flow/spef_views.py $(FLOW_FINAL)/$(FLOW_TOP)_extracted.spef $(FLOW_VIEWS)/$(FLOW_TOP)_slow.spef 1.12
	python3 flow/spef_views.py $(FLOW_FINAL)/$(FLOW_TOP)_extracted.spef $(FLOW_VIEWS)/$(FLOW_TOP)_fast.spef 0.88
	python3 flow/spef_views.py $(FLOW_FINAL)/$(FLOW_TOP)_extracted.spef $(FLOW_VIEWS)/$(FLOW_TOP)_typ.spef 1.00
	for corner in slow fast typ; do \
	  $(flow_stages) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner VIEW_CORNER=$$corner \
	    VIEW_DIR=$(abspath $(FLOW_VIEWS)) VIEW_SDC=$(abspath $(FLOW_SDC)) > /dev/null || exit 1; \
	done
	$(flow_stages) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_shift VIEW_CORNER=typ \
	  VIEW_DIR=$(abspath $(FLOW_VIEWS)) VIEW_SHIFT_SDC=$(abspath constraints/llucmajor_trg_shift.sdc) > /dev/null
	grep -q '^set_propagated_clock' $(FLOW_VIEWS)/$(FLOW_TOP)_shift.sdc
	cp $(FLOW_GDS) $(FLOW_VIEWS)/$(FLOW_TOP).gds
	ls $(FLOW_VIEWS)

# Picture of the final GDS
layout-picture: $(FLOW_FINAL)/$(FLOW_TOP).png

$(FLOW_FINAL)/$(FLOW_TOP).png: $(FLOW_GDS) flow/layout_picture.py
	rm -f $@
	PICTURE_GDS=$< PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(abspath $@) PICTURE_SIZE=600 \
	  klayout -zz -r flow/layout_picture.py
	test -s $@
