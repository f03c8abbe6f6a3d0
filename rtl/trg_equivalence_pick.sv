// The first four equivalences of a column, in run order and within a run in
// the order in which its candidates were collected.
module trg_equivalence_pick (
  input  logic [3:0][3:0]  left_flags,
  input  logic [3:0][11:0] prior_flags,
  input  logic [3:0][2:0]  offset,
  input  logic [3:0][7:0]  left_labels,
  input  logic [11:0][7:0] prior_roots,
  output logic [3:0][7:0]  equivalence
);

  // rank of each candidate among the equivalences of its run
  logic [3:0][15:0]      flags;
  logic [3:0][15:0][3:0] counted;

  for (genvar k = 0; k < 4; k++) begin : g_rank
    assign flags[k] = {prior_flags[k], left_flags[k]};

    trg_prefix_count #(.WIDTH(16), .LIMIT(4)) u_count (
      .bits     (flags[k]),
      .at_least (counted[k])
    );
  end

  // place in the column
  // Equivalence j of run k goes to place offset + j, where the offset counts
  // the kept equivalences of the runs before. Ranks beyond a run's kept ones
  // land at place four or later and are not used.
  logic [3:0][15:0] source;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      source[s] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 16; p++) begin
        logic [4:0] earlier;
        earlier = (p == 0) ? 5'b00001 : {counted[k][p-1], 1'b1};
        for (int j = 0; j < 4; j++) begin
          for (int s = 0; s < 4; s++) begin
            if (flags[k][p] && earlier[j] && !earlier[j+1] && 32'(offset[k]) + j == s) begin
              source[s][p] = 1'b1;
            end
          end
        end
      end
    end
  end

  // values
  logic [15:0][7:0] value;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      value[i] = left_labels[i];
    end
    for (int q = 0; q < 12; q++) begin
      value[4+q] = prior_roots[q];
    end

    for (int s = 0; s < 4; s++) begin
      equivalence[s] = '0;
      for (int i = 0; i < 16; i++) begin
        equivalence[s] = equivalence[s] | ({8{source[s][i]}} & value[i]);
      end
    end
  end

endmodule
