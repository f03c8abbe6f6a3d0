// Track-trigger core: pixel capture, labeler, merge and record units, output
// queue and register ring, with the eight SRAMs behind their wrappers.
module trg_core
  import trg_pkg::*;
#(
  parameter int OUT_QUEUE_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        pix_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [21:0] pix_data,
  input  logic        pix_frame,
  output logic        rec_clk,
  output logic [7:0]  rec_data,
  output logic        rec_valid,
  output logic        rec_trigger,
  input  logic        ring_din,
  input  logic        ring_latch,
  output logic        ring_dout
);

  // resets
  logic core_chip_rst_n;
  logic core_rst_n;
  logic pix_rst_n;
  logic ring_rst_n;
  logic soft_core_reset;
  logic soft_link_reset;
  logic link_resync;

  trg_resets u_resets (
    .core_clk        (core_clk),
    .pix_clk         (pix_clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .soft_core_reset (soft_core_reset),
    .soft_link_reset (soft_link_reset),
    .core_chip_rst_n (core_chip_rst_n),
    .core_rst_n      (core_rst_n),
    .pix_rst_n       (pix_rst_n),
    .ring_rst_n      (ring_rst_n),
    .link_resync     (link_resync)
  );

  // pixel capture and FIFO
  logic        col_valid;
  logic [21:0] col_hits;
  logic        col_marker;
  logic        fifo_overflow;

  trg_pixel_capture u_pixel (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .pix_data      (pix_data),
    .pix_frame     (pix_frame),
    .col_valid     (col_valid),
    .col_hits      (col_hits),
    .col_marker    (col_marker),
    .fifo_overflow (fifo_overflow)
  );

  // frame store SRAMs
  logic        fs_a_en;
  logic [7:0]  fs_a_addr;
  logic [31:0] fs0_a_rdata;
  logic [31:0] fs1_a_rdata;
  logic        fs_b_en;
  logic [7:0]  fs_b_addr;
  logic [31:0] fs0_b_wdata;
  logic [31:0] fs1_b_wdata;

  trg_sram_2p #(.BITS(32)) fs0 (
    .clk     (core_clk),
    .a_en    (fs_a_en),
    .a_addr  (fs_a_addr),
    .a_rdata (fs0_a_rdata),
    .b_en    (fs_b_en),
    .b_addr  (fs_b_addr),
    .b_wdata (fs0_b_wdata)
  );

  trg_sram_2p #(.BITS(32)) fs1 (
    .clk     (core_clk),
    .a_en    (fs_a_en),
    .a_addr  (fs_a_addr),
    .a_rdata (fs1_a_rdata),
    .b_en    (fs_b_en),
    .b_addr  (fs_b_addr),
    .b_wdata (fs1_b_wdata)
  );

  // labeler, frame store control and op queue
  logic [7:0] frame_number;
  logic [7:0] lookup_label [4];
  logic [7:0] lookup_root [4];
  logic [3:0] fresh_count;
  logic [7:0] fresh_label [4];
  logic [2:0] fresh_take;
  logic       oq_valid;
  op_t        oq_entry;
  logic       oq_pop;
  logic       ev_frame;
  logic [2:0] ev_runs_kept;
  logic [2:0] ev_runs_dropped;
  logic [2:0] ev_labels_exhausted;
  logic [3:0] ev_eq_dropped;
  logic       ev_column_dropped;

  trg_labeler u_labeler (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .link_resync         (link_resync),
    .col_valid           (col_valid),
    .col_hits            (col_hits),
    .col_marker          (col_marker),
    .fs_a_en             (fs_a_en),
    .fs_a_addr           (fs_a_addr),
    .fs0_a_rdata         (fs0_a_rdata),
    .fs1_a_rdata         (fs1_a_rdata),
    .fs_b_en             (fs_b_en),
    .fs_b_addr           (fs_b_addr),
    .fs0_b_wdata         (fs0_b_wdata),
    .fs1_b_wdata         (fs1_b_wdata),
    .frame_number        (frame_number),
    .lookup_label        (lookup_label),
    .lookup_root         (lookup_root),
    .fresh_count         (fresh_count),
    .fresh_label         (fresh_label),
    .fresh_take          (fresh_take),
    .oq_valid            (oq_valid),
    .oq_entry            (oq_entry),
    .oq_pop              (oq_pop),
    .ev_frame            (ev_frame),
    .ev_runs_kept        (ev_runs_kept),
    .ev_runs_dropped     (ev_runs_dropped),
    .ev_labels_exhausted (ev_labels_exhausted),
    .ev_eq_dropped       (ev_eq_dropped),
    .ev_column_dropped   (ev_column_dropped)
  );

  // parent table SRAMs
  logic        pt_a_en;
  logic [7:0]  pt0_a_addr;
  logic [7:0]  pt1_a_addr;
  logic [15:0] pt0_a_rdata;
  logic [15:0] pt1_a_rdata;
  logic        pt_b_en;
  logic [7:0]  pt_b_addr;
  logic [15:0] pt_b_wdata;

  trg_sram_2p #(.BITS(16)) pt0 (
    .clk     (core_clk),
    .a_en    (pt_a_en),
    .a_addr  (pt0_a_addr),
    .a_rdata (pt0_a_rdata),
    .b_en    (pt_b_en),
    .b_addr  (pt_b_addr),
    .b_wdata (pt_b_wdata)
  );

  trg_sram_2p #(.BITS(16)) pt1 (
    .clk     (core_clk),
    .a_en    (pt_a_en),
    .a_addr  (pt1_a_addr),
    .a_rdata (pt1_a_rdata),
    .b_en    (pt_b_en),
    .b_addr  (pt_b_addr),
    .b_wdata (pt_b_wdata)
  );

  // label table and merge unit
  logic       rq_valid;
  rec_op_t    rq_op;
  logic       rq_ready;
  logic       out_req_valid;
  logic [7:0] out_req_label;
  logic       out_req_ready;
  logic       out_done;
  logic [7:0] out_done_label;
  logic       flag_set;
  logic [7:0] flag_label;
  logic [8:0] free_count;
  logic       ev_entry_retired;

  trg_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .frame_number   (frame_number),
    .lookup_label   (lookup_label),
    .lookup_root    (lookup_root),
    .fresh_count    (fresh_count),
    .fresh_label    (fresh_label),
    .fresh_take     (fresh_take),
    .oq_valid       (oq_valid),
    .oq_entry       (oq_entry),
    .oq_pop         (oq_pop),
    .pt_a_en        (pt_a_en),
    .pt0_a_addr     (pt0_a_addr),
    .pt1_a_addr     (pt1_a_addr),
    .pt0_a_rdata    (pt0_a_rdata),
    .pt1_a_rdata    (pt1_a_rdata),
    .pt_b_en        (pt_b_en),
    .pt_b_addr      (pt_b_addr),
    .pt_b_wdata     (pt_b_wdata),
    .rq_valid       (rq_valid),
    .rq_op          (rq_op),
    .rq_ready       (rq_ready),
    .out_req_valid  (out_req_valid),
    .out_req_label  (out_req_label),
    .out_req_ready  (out_req_ready),
    .out_done       (out_done),
    .out_done_label (out_done_label),
    .flag_set       (flag_set),
    .flag_label     (flag_label),
    .free_count     (free_count),
    .ev_entry_retired (ev_entry_retired)
  );

  // record SRAMs
  logic        rc_a_en;
  logic [7:0]  rc_a_addr;
  logic [31:0] rc_a_rdata [4];
  logic        rc_b_en;
  logic [7:0]  rc_b_addr;
  logic [31:0] rc_b_wdata [4];

  trg_sram_2p #(.BITS(32)) rc0 (
    .clk     (core_clk),
    .a_en    (rc_a_en),
    .a_addr  (rc_a_addr),
    .a_rdata (rc_a_rdata[0]),
    .b_en    (rc_b_en),
    .b_addr  (rc_b_addr),
    .b_wdata (rc_b_wdata[0])
  );

  trg_sram_2p #(.BITS(32)) rc1 (
    .clk     (core_clk),
    .a_en    (rc_a_en),
    .a_addr  (rc_a_addr),
    .a_rdata (rc_a_rdata[1]),
    .b_en    (rc_b_en),
    .b_addr  (rc_b_addr),
    .b_wdata (rc_b_wdata[1])
  );

  trg_sram_2p #(.BITS(32)) rc2 (
    .clk     (core_clk),
    .a_en    (rc_a_en),
    .a_addr  (rc_a_addr),
    .a_rdata (rc_a_rdata[2]),
    .b_en    (rc_b_en),
    .b_addr  (rc_b_addr),
    .b_wdata (rc_b_wdata[2])
  );

  trg_sram_2p #(.BITS(32)) rc3 (
    .clk     (core_clk),
    .a_en    (rc_a_en),
    .a_addr  (rc_a_addr),
    .a_rdata (rc_a_rdata[3]),
    .b_en    (rc_b_en),
    .b_addr  (rc_b_addr),
    .b_wdata (rc_b_wdata[3])
  );

  // record queue and record unit
  logic         trigger_enable;
  logic         output_enable;
  logic [9:0]   track_min_pixels;
  logic [5:0]   track_min_span;
  logic         trigger_pulse;
  logic         orec_valid;
  logic [127:0] orec_data;
  logic         orec_full;
  logic         ev_record_sent;
  logic         ev_record_dropped;

  trg_record u_record (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rq_valid          (rq_valid),
    .rq_op             (rq_op),
    .rq_ready          (rq_ready),
    .out_req_valid     (out_req_valid),
    .out_req_label     (out_req_label),
    .out_req_ready     (out_req_ready),
    .out_done          (out_done),
    .out_done_label    (out_done_label),
    .flag_set          (flag_set),
    .flag_label        (flag_label),
    .rc_a_en           (rc_a_en),
    .rc_a_addr         (rc_a_addr),
    .rc_a_rdata        (rc_a_rdata),
    .rc_b_en           (rc_b_en),
    .rc_b_addr         (rc_b_addr),
    .rc_b_wdata        (rc_b_wdata),
    .track_min_pixels  (track_min_pixels),
    .track_min_span    (track_min_span),
    .trigger_enable    (trigger_enable),
    .output_enable     (output_enable),
    .trigger_pulse     (trigger_pulse),
    .orec_valid        (orec_valid),
    .orec_data         (orec_data),
    .orec_full         (orec_full),
    .ev_record_sent    (ev_record_sent),
    .ev_record_dropped (ev_record_dropped)
  );

  // output queue and record port
  trg_output #(.DEPTH(OUT_QUEUE_DEPTH)) u_output (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .orec_valid    (orec_valid),
    .orec_data     (orec_data),
    .orec_full     (orec_full),
    .trigger_pulse (trigger_pulse),
    .rec_clk       (rec_clk),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_trigger   (rec_trigger)
  );

  // register ring and registers
  trg_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .core_clk            (core_clk),
    .core_chip_rst_n     (core_chip_rst_n),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .ring_din            (ring_din),
    .ring_latch          (ring_latch),
    .ring_dout           (ring_dout),
    .soft_core_reset     (soft_core_reset),
    .soft_link_reset     (soft_link_reset),
    .trigger_enable      (trigger_enable),
    .output_enable       (output_enable),
    .track_min_pixels    (track_min_pixels),
    .track_min_span      (track_min_span),
    .free_count          (free_count),
    .fifo_overflow       (fifo_overflow),
    .ev_frame            (ev_frame),
    .ev_runs_kept        (ev_runs_kept),
    .ev_runs_dropped     (ev_runs_dropped),
    .ev_labels_exhausted (ev_labels_exhausted),
    .ev_eq_dropped       (ev_eq_dropped),
    .ev_column_dropped   (ev_column_dropped),
    .ev_trigger          (trigger_pulse),
    .ev_record_sent      (ev_record_sent),
    .ev_record_dropped   (ev_record_dropped),
    .ev_entry_retired    (ev_entry_retired)
  );

endmodule
