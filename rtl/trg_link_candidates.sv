// Touches of a column's runs, and the compares among their candidate labels
// that do not wait for the keep decisions of the column before. "Left" is
// column c-1 of the same frame, "prior" the twelve runs of frame f-1 in columns
// c-1, c and c+1, in the order in which their labels are collected.
module trg_link_candidates
  import trg_pkg::*;
(
  input  logic [3:0][ROWS-1:0]  runs,
  input  logic                  column_odd,
  input  logic                  first_column,
  input  logic [3:0][ROWS-1:0]  left_runs,
  input  logic [3:0][7:0]       left_labels,
  input  logic [3:0]            left_fresh,
  input  logic [2:0][ROWS-1:0]  prior_hits,
  input  logic [2:0]            prior_valid,
  input  logic [11:0][7:0]      prior_roots,
  output logic [3:0][3:0]       touch_left,
  output logic [3:0]            prior_touched,
  output logic [3:0][11:0]      prior_first,
  output logic [3:0][11:0]      prior_lowest,
  output logic [5:0]            left_equal,
  output logic [3:0][11:0]      left_prior_equal,
  output logic [3:0][3:0]       left_in_prior
);

  // runs of frame f-1
  logic [11:0][ROWS-1:0] prior_runs;

  for (genvar w = 0; w < 3; w++) begin : g_prior
    trg_run_finder u_runs (
      .hits (prior_hits[w]),
      .runs (prior_runs[4*w +: 4])
    );
  end

  // reach of each run
  // A run reaches its own rows and one row further in the direction s of its
  // column in the columns beside it, and one row either way in its own column.
  logic [3:0][ROWS-1:0] reach_side;
  logic [3:0][ROWS-1:0] reach_same;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      reach_side[k] = column_odd ? runs[k] | (runs[k] << 1) : runs[k] | (runs[k] >> 1);
      reach_same[k] = runs[k] | (runs[k] << 1) | (runs[k] >> 1);
    end
  end

  // touches
  logic [3:0][11:0] touch_prior;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        touch_left[k][j] = ~first_column & |(reach_side[k] & left_runs[j]);
      end
      for (int q = 0; q < 12; q++) begin
        if (q >= 4 && q < 8) begin
          touch_prior[k][q] = prior_valid[q/4] & |(reach_same[k] & prior_runs[q]);
        end else begin
          touch_prior[k][q] = prior_valid[q/4] & |(reach_side[k] & prior_runs[q]);
        end
      end
      prior_touched[k] = |touch_prior[k];
    end
  end

  // prior roots against each other
  logic [11:0][11:0] prior_equal;
  logic [11:0][11:0] prior_below;

  always_comb begin
    for (int p = 0; p < 12; p++) begin
      prior_equal[p][p] = 1'b1;
      prior_below[p][p] = 1'b0;
      for (int q = p + 1; q < 12; q++) begin
        prior_equal[p][q] = prior_roots[p] == prior_roots[q];
        prior_below[p][q] = prior_roots[p] < prior_roots[q];
        prior_equal[q][p] = prior_equal[p][q];
        prior_below[q][p] = ~prior_below[p][q] & ~prior_equal[p][q];
      end
    end
  end

  // first appearance of each prior root, and the smallest
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 12; q++) begin
        prior_first[k][q] = touch_prior[k][q];
        for (int p = 0; p < q; p++) begin
          if (touch_prior[k][p] && prior_equal[p][q]) begin
            prior_first[k][q] = 1'b0;
          end
        end
      end
    end

    // Any touched root below this one rules it out, first appearance or not,
    // which keeps prior_first off this path.
    for (int k = 0; k < 4; k++) begin
      for (int q = 0; q < 12; q++) begin
        prior_lowest[k][q] = prior_first[k][q];
        for (int p = 0; p < 12; p++) begin
          if (touch_prior[k][p] && prior_below[p][q]) begin
            prior_lowest[k][q] = 1'b0;
          end
        end
      end
    end
  end

  // left labels against each other and the prior roots
  // A fresh label equals no other label, so it is left out of every compare.
  always_comb begin
    // one bit for each pair i < j: 01, 02, 03, 12, 13, 23
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        left_equal[i * (7 - i) / 2 + j - i - 1] = ~left_fresh[i] & ~left_fresh[j]
                                                & (left_labels[i] == left_labels[j]);
      end
      for (int q = 0; q < 12; q++) begin
        left_prior_equal[i][q] = ~left_fresh[i] & (left_labels[i] == prior_roots[q]);
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        left_in_prior[k][j] = |(touch_prior[k] & left_prior_equal[j]);
      end
    end
  end

endmodule
