# Layout of llucmajor_trg in the OpenROAD flow

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(flow_dir)/macros.mk

export DESIGN_NAME = llucmajor_trg
export DESIGN_NICKNAME = llucmajor_trg
export PLATFORM = ihp-sg13g2

# Netlist, constraints and views
export SYNTH_NETLIST_FILES ?= $(flow_dir)/../build/flow/synth/llucmajor_trg.v
export SDC_FILE ?= $(flow_dir)/../constraints/llucmajor_trg_func.sdc
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS = $(SRAM_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_TYP_LIBS)
export DONT_USE_CELLS = sg13g2_IOPad*
export LAYER_PARASITICS_FILE = $(flow_dir)/layer_rc.tcl

# Floorplan
# The core is sized in PRE_FLOORPLAN_TCL from the cell area with scan flip-flops, so neither
# CORE_UTILIZATION nor DIE_AREA is set here.
export PRE_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 53
export DIE_SIDE_MIN = 2000
export CORE_RING_SPACE = 40
export MAKE_TRACKS = $(flow_dir)/tracks.tcl
export FASTROUTE_TCL = $(flow_dir)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pad ring, north and south from west to east, east and west from south to north
export FOOTPRINT_TCL = $(flow_dir)/pad_ring.tcl
export IO_WEST_PINS = pad_pix_frame pad_pix_data_8 pad_vss_w1 pad_vdd_w1 pad_pix_data_9 pad_pix_data_10 \
  pad_pix_data_11 pad_iovss_w pad_pix_clk pad_iovdd_w pad_pix_data_12 pad_pix_data_13 pad_pix_data_14 \
  pad_vss_w0 pad_vdd_w0 pad_pix_data_15 pad_pix_data_16
export IO_NORTH_PINS = pad_pix_data_17 pad_pix_data_18 pad_vdd_n0 pad_vss_n0 pad_pix_data_19 pad_pix_data_20 \
  pad_pix_data_21 pad_iovdd_n pad_iovss_n pad_test_mode pad_scan_en pad_vdd_n1 pad_vss_n1 pad_ring_clk \
  pad_ring_din pad_ring_latch pad_ring_dout
export IO_SOUTH_PINS = pad_core_clk pad_rst_n pad_vdd_s0 pad_vss_s0 pad_pix_data_7 pad_pix_data_6 \
  pad_pix_data_5 pad_iovdd_s pad_iovss_s pad_pix_data_4 pad_pix_data_3 pad_vdd_s1 pad_vss_s1 \
  pad_pix_data_2 pad_pix_data_1 pad_pix_data_0
export IO_EAST_PINS = pad_rec_data_0 pad_rec_data_1 pad_vdd_e0 pad_vss_e0 pad_rec_data_2 pad_rec_data_3 \
  pad_rec_data_4 pad_iovdd_e pad_rec_clk pad_iovss_e pad_rec_data_5 pad_rec_data_6 pad_rec_data_7 \
  pad_vdd_e1 pad_vss_e1 pad_rec_valid pad_rec_trigger

# Scan flip-flops
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_replace.tcl

# SRAMs and grid
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_CHANNEL = 180
export TAPCELL_TCL = $(flow_dir)/rows.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_PDN_TCL = $(flow_dir)/pdn_hotspot.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/scan_stitch.tcl
export POST_RESIZE_TCL = $(flow_dir)/place_repair.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too. The tree is built for the flip-flops; the
# SRAM clock pins and the record-port registers are hung on it afterwards, and repair then
# runs on the layout constraints with the tree in place.
export PRE_CTS_TCL = $(flow_dir)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25 -max_sink_slew 0.22 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/cts_repair.tcl
export LAYOUT_SDC = $(flow_dir)/../constraints/llucmajor_trg_func.sdc
export SHIFT_SDC = $(flow_dir)/../constraints/llucmajor_trg_shift.sdc
# With the layer values of LAYER_PARASITICS_FILE, global-route estimates read the hundred
# worst paths 0.05 to 0.2 ns better than sign-off on average, where their nets go round in
# detailed routing. The SRAMs' input hold needs 0.1 ns.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1
# Setup repair may otherwise delay clock branches for near misses, which moved a gated
# branch of the output queue 0.3 ns behind the other flip-flops, past the skew target.
export SKIP_LAST_GASP = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/route_limits.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
