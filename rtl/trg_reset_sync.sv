// Reset synchronizer: asserts at once and releases two clock edges later.
module trg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The two stages sit on the scan chains, so in test mode the reset input
  // passes straight through and shifting cannot reset anything. test_mode is
  // static, so plain logic is enough here.
  assign sync_rst_n = test_mode ? rst_n : stages[1];

endmodule
