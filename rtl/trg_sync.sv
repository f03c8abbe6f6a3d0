// Two-flop synchronizer into the domain of clk.
module trg_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bus wider than one bit must be Gray-coded, so that at most one bit
  // changes between two samples.
  logic [WIDTH-1:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      sample <= d;
      q <= sample;
    end
  end

endmodule
