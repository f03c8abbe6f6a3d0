// Simulation model of the kit's 256x32 two-port SRAM, which fails on a read
// and a write of one word on one edge.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  // BIST pins, ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  // BIST pins, ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
  /* verilator lint_on UNUSEDSIGNAL */
);

  reg  [31:0] memory [0:255];
  reg  [31:0] a_data;
  reg  [31:0] b_data;
  wire [31:0] a_written;
  wire [31:0] b_written;
  wire        a_collision;
  wire        b_collision;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

  // masked write words
  assign a_written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  assign b_written = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);

  // The other port's pins are taken as its access on this edge, which is exact
  // when both clock pins are one net, as in the wrapper.
  assign a_collision = A_MEN && A_REN && B_CLK && B_MEN && B_WEN && A_ADDR == B_ADDR;
  assign b_collision = B_MEN && B_REN && A_CLK && A_MEN && A_WEN && A_ADDR == B_ADDR;

  // port A
  always @(posedge A_CLK) begin
    if (A_MEN) begin
      a_dly_tied: assert (A_DLY === 1'b1);
    end
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= a_written;
    end
    if (A_MEN && A_REN) begin
      a_read_written: assert (!a_collision);
      if (a_collision) begin
        a_data <= {32{1'bx}};
      end else if (A_WEN) begin
        a_data <= a_written;
      end else begin
        a_data <= memory[A_ADDR];
      end
    end
  end

  // port B
  always @(posedge B_CLK) begin
    if (B_MEN) begin
      b_dly_tied: assert (B_DLY === 1'b1);
    end
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= b_written;
    end
    if (B_MEN && B_REN) begin
      b_read_written: assert (!b_collision);
      if (b_collision) begin
        b_data <= {32{1'bx}};
      end else if (B_WEN) begin
        b_data <= b_written;
      end else begin
        b_data <= memory[B_ADDR];
      end
    end
  end

endmodule
