// Scan-out multiplexer cell: scan_data in test mode, functional_data otherwise.
module trg_scan_mux (
  input  logic functional_data,
  input  logic scan_data,
  input  logic test_mode,
  output logic data_out
);

  (* keep *)
  sg13g2_mux2_1 u_mux (
    .A0 (functional_data),
    .A1 (scan_data),
    .S  (test_mode),
    .X  (data_out)
  );

endmodule
