// Clock multiplexer cell: test_clk in test mode, functional_clk otherwise.
module trg_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk)
  );

endmodule
