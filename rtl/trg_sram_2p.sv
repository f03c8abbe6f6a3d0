// Two-port SRAM of 256 words, read on port A and written on port B, with the
// read data registered at the macro pins.
module trg_sram_2p #(
  parameter int BITS = 32
) (
  input  logic            clk,
  input  logic            a_en,
  input  logic [7:0]      a_addr,
  output logic [BITS-1:0] a_rdata,
  input  logic            b_en,
  input  logic [7:0]      b_addr,
  input  logic [BITS-1:0] b_wdata
);

  logic [BITS-1:0] macro_rdata;
  logic [BITS-1:0] unused_port_b_data;

  // macro
  if (BITS == 32) begin : g_word_32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_en),
      .A_WEN       (1'b0),
      .A_REN       (a_en),
      .A_ADDR      (a_addr),
      .A_DIN       ('0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        ('0),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (b_en),
      .B_WEN       (b_en),
      .B_REN       (1'b0),
      .B_ADDR      (b_addr),
      .B_DIN       (b_wdata),
      .B_DLY       (1'b1),
      .B_DOUT      (unused_port_b_data),
      .B_BM        ('1),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else begin : g_word_16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_en),
      .A_WEN       (1'b0),
      .A_REN       (a_en),
      .A_ADDR      (a_addr),
      .A_DIN       ('0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_rdata),
      .A_BM        ('0),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (b_en),
      .B_WEN       (b_en),
      .B_REN       (1'b0),
      .B_ADDR      (b_addr),
      .B_DIN       (b_wdata),
      .B_DLY       (1'b1),
      .B_DOUT      (unused_port_b_data),
      .B_BM        ('1),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end

  // The macro holds its output from one read to the next, so the register
  // takes it every cycle. It has no reset because every user reads a_rdata
  // only two cycles after its own read.
  always_ff @(posedge clk) begin
    a_rdata <= macro_rdata;
  end

endmodule
