{
  "top": "llucmajor_trg",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/llucmajor_trg.sv",
    "rtl/trg_async_fifo.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_clock_mux.sv",
    "rtl/trg_core.sv",
    "rtl/trg_entry_pack.sv",
    "rtl/trg_equivalence_pick.sv",
    "rtl/trg_event_counter.sv",
    "rtl/trg_find_lowest.sv",
    "rtl/trg_frame_store.sv",
    "rtl/trg_label_decide.sv",
    "rtl/trg_label_table.sv",
    "rtl/trg_labeler.sv",
    "rtl/trg_link_candidates.sv",
    "rtl/trg_merge.sv",
    "rtl/trg_op_queue.sv",
    "rtl/trg_output.sv",
    "rtl/trg_pixel_capture.sv",
    "rtl/trg_prefix_count.sv",
    "rtl/trg_record.sv",
    "rtl/trg_record_combine.sv",
    "rtl/trg_record_queue.sv",
    "rtl/trg_registers.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_resets.sv",
    "rtl/trg_ring.sv",
    "rtl/trg_run_finder.sv",
    "rtl/trg_scan_mux.sv",
    "rtl/trg_sram_2p.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_track_test.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "llucmajor_trg_tb",
    "files": [
      "tb/trg_model.sv",
      "tb/llucmajor_trg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shower +seed=1",
      "+test=shower +seed=2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=directed",
      "+test=overload +seed=3",
      "+test=framing",
      "+test=reuse",
      "+test=ring",
      "+test=resets",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/trg_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/llucmajor_trg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}