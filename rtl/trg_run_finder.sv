// First four runs of a column, as row masks from the lowest row up.
module trg_run_finder
  import trg_pkg::*;
(
  input  logic [ROWS-1:0]      hits,
  output logic [3:0][ROWS-1:0] runs
);

  logic [ROWS-1:0]      starts;
  logic [ROWS-1:0][4:0] started;

  assign starts = hits & ~(hits << 1);

  trg_prefix_count #(.WIDTH(ROWS), .LIMIT(5)) u_count (
    .bits     (starts),
    .at_least (started)
  );

  // Run k holds the hit rows with exactly k+1 starts at or below them.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        runs[k][r] = hits[r] & started[r][k] & ~started[r][k+1];
      end
    end
  end

endmodule
