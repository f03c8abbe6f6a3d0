// Llucmajor-TRG chip top: pads, test clock and scan-out multiplexers, core.
module llucmajor_trg (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        pix_clk,
  // Lint takes the bits of a bus on inout pad pins for unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [21:0] pix_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        pix_frame,
  output wire        rec_clk,
  output wire [7:0]  rec_data,
  output wire        rec_valid,
  output wire        rec_trigger,
  input  wire        ring_clk,
  input  wire        ring_din,
  input  wire        ring_latch,
  output wire        ring_dout,
  input  wire        scan_en,
  input  wire        test_mode
);

  wire        core_clk_in;
  wire        rst_n_in;
  wire        pix_clk_in;
  wire [21:0] pix_data_in;
  wire        pix_frame_in;
  wire        ring_clk_in;
  wire        ring_din_in;
  wire        ring_latch_in;
  wire        scan_en_in;
  wire        test_mode_in;
  wire        pix_clock;
  wire        ring_clock;
  wire        rec_clk_out;
  wire [7:0]  rec_data_core;
  wire [7:0]  rec_data_out;
  wire [7:0]  scan_chain_end;
  wire        rec_valid_out;
  wire        rec_trigger_out;
  wire        ring_dout_out;

  // input pads
  // Every pad's supply pins stay open in the netlist, because the layout joins
  // them to the pad ring's supply rails. The kit declares each pad pin inout,
  // which lint would take for a second driver of an input port.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */
  (* keep *) sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  (* keep *) sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn pad_pix_clk (.pad(pix_clk), .p2c(pix_clk_in));
  (* keep *) sg13g2_IOPadIn pad_pix_data_0 (.pad(pix_data[0]), .p2c(pix_data_in[0]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_1 (.pad(pix_data[1]), .p2c(pix_data_in[1]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_2 (.pad(pix_data[2]), .p2c(pix_data_in[2]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_3 (.pad(pix_data[3]), .p2c(pix_data_in[3]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_4 (.pad(pix_data[4]), .p2c(pix_data_in[4]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_5 (.pad(pix_data[5]), .p2c(pix_data_in[5]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_6 (.pad(pix_data[6]), .p2c(pix_data_in[6]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_7 (.pad(pix_data[7]), .p2c(pix_data_in[7]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_8 (.pad(pix_data[8]), .p2c(pix_data_in[8]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_9 (.pad(pix_data[9]), .p2c(pix_data_in[9]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_10 (.pad(pix_data[10]), .p2c(pix_data_in[10]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_11 (.pad(pix_data[11]), .p2c(pix_data_in[11]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_12 (.pad(pix_data[12]), .p2c(pix_data_in[12]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_13 (.pad(pix_data[13]), .p2c(pix_data_in[13]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_14 (.pad(pix_data[14]), .p2c(pix_data_in[14]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_15 (.pad(pix_data[15]), .p2c(pix_data_in[15]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_16 (.pad(pix_data[16]), .p2c(pix_data_in[16]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_17 (.pad(pix_data[17]), .p2c(pix_data_in[17]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_18 (.pad(pix_data[18]), .p2c(pix_data_in[18]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_19 (.pad(pix_data[19]), .p2c(pix_data_in[19]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_20 (.pad(pix_data[20]), .p2c(pix_data_in[20]));
  (* keep *) sg13g2_IOPadIn pad_pix_data_21 (.pad(pix_data[21]), .p2c(pix_data_in[21]));
  (* keep *) sg13g2_IOPadIn pad_pix_frame (.pad(pix_frame), .p2c(pix_frame_in));
  (* keep *) sg13g2_IOPadIn pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_in));
  (* keep *) sg13g2_IOPadIn pad_ring_din (.pad(ring_din), .p2c(ring_din_in));
  (* keep *) sg13g2_IOPadIn pad_ring_latch (.pad(ring_latch), .p2c(ring_latch_in));
  (* keep *) sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_in));

  // output pads
  (* keep *) sg13g2_IOPadOut16mA pad_rec_clk (.pad(rec_clk), .c2p(rec_clk_out));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_0 (.pad(rec_data[0]), .c2p(rec_data_out[0]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_1 (.pad(rec_data[1]), .c2p(rec_data_out[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_2 (.pad(rec_data[2]), .c2p(rec_data_out[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_3 (.pad(rec_data[3]), .c2p(rec_data_out[3]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_4 (.pad(rec_data[4]), .c2p(rec_data_out[4]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_5 (.pad(rec_data[5]), .c2p(rec_data_out[5]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_6 (.pad(rec_data[6]), .c2p(rec_data_out[6]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_data_7 (.pad(rec_data[7]), .c2p(rec_data_out[7]));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_valid (.pad(rec_valid), .c2p(rec_valid_out));
  (* keep *) sg13g2_IOPadOut16mA pad_rec_trigger (.pad(rec_trigger), .c2p(rec_trigger_out));
  (* keep *) sg13g2_IOPadOut4mA pad_ring_dout (.pad(ring_dout), .c2p(ring_dout_out));

  // core supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e1 ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e ();
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // test clocks
  trg_clock_mux u_pix_clock_mux (
    .functional_clk (pix_clk_in),
    .test_clk       (core_clk_in),
    .test_mode      (test_mode_in),
    .clk            (pix_clock)
  );

  trg_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk_in),
    .test_clk       (core_clk_in),
    .test_mode      (test_mode_in),
    .clk            (ring_clock)
  );

  // core
  trg_core #(.OUT_QUEUE_DEPTH(8)) u_core (
    .core_clk    (core_clk_in),
    .pix_clk     (pix_clock),
    .ring_clk    (ring_clock),
    .rst_n       (rst_n_in),
    .scan_en     (scan_en_in),
    .test_mode   (test_mode_in),
    .pix_data    (pix_data_in),
    .pix_frame   (pix_frame_in),
    .rec_clk     (rec_clk_out),
    .rec_data    (rec_data_core),
    .rec_valid   (rec_valid_out),
    .rec_trigger (rec_trigger_out),
    .ring_din    (ring_din_in),
    .ring_latch  (ring_latch_in),
    .ring_dout   (ring_dout_out)
  );

  // scan outputs
  // Each tie cell stands for the end of one scan chain until the chains are
  // stitched, which replaces it.
  (* keep *) sg13g2_tielo u_scan_tie_0 (.L_LO(scan_chain_end[0]));

  trg_scan_mux u_scan_mux_0 (
    .functional_data (rec_data_core[0]),
    .scan_data       (scan_chain_end[0]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[0])
  );

  (* keep *) sg13g2_tielo u_scan_tie_1 (.L_LO(scan_chain_end[1]));

  trg_scan_mux u_scan_mux_1 (
    .functional_data (rec_data_core[1]),
    .scan_data       (scan_chain_end[1]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[1])
  );

  (* keep *) sg13g2_tielo u_scan_tie_2 (.L_LO(scan_chain_end[2]));

  trg_scan_mux u_scan_mux_2 (
    .functional_data (rec_data_core[2]),
    .scan_data       (scan_chain_end[2]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[2])
  );

  (* keep *) sg13g2_tielo u_scan_tie_3 (.L_LO(scan_chain_end[3]));

  trg_scan_mux u_scan_mux_3 (
    .functional_data (rec_data_core[3]),
    .scan_data       (scan_chain_end[3]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[3])
  );

  (* keep *) sg13g2_tielo u_scan_tie_4 (.L_LO(scan_chain_end[4]));

  trg_scan_mux u_scan_mux_4 (
    .functional_data (rec_data_core[4]),
    .scan_data       (scan_chain_end[4]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[4])
  );

  (* keep *) sg13g2_tielo u_scan_tie_5 (.L_LO(scan_chain_end[5]));

  trg_scan_mux u_scan_mux_5 (
    .functional_data (rec_data_core[5]),
    .scan_data       (scan_chain_end[5]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[5])
  );

  (* keep *) sg13g2_tielo u_scan_tie_6 (.L_LO(scan_chain_end[6]));

  trg_scan_mux u_scan_mux_6 (
    .functional_data (rec_data_core[6]),
    .scan_data       (scan_chain_end[6]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[6])
  );

  (* keep *) sg13g2_tielo u_scan_tie_7 (.L_LO(scan_chain_end[7]));

  trg_scan_mux u_scan_mux_7 (
    .functional_data (rec_data_core[7]),
    .scan_data       (scan_chain_end[7]),
    .test_mode       (test_mode_in),
    .data_out        (rec_data_out[7])
  );

endmodule
