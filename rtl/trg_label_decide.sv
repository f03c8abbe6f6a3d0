// Label, equivalences and keep decision of each run of a column, from the
// compares of the stage before and the labels and keep decisions of column
// c-1, made in the cycle before. The keep decisions and the fresh-label take
// form the tight loop between columns. The label takes the smallest candidate,
// and a fresh label is bound only in the next stage.
module trg_label_decide (
  input  logic [3:0]       run_valid,
  input  logic [3:0][3:0]  touch_left,
  input  logic [3:0]       left_kept,
  input  logic [3:0][7:0]  left_labels,
  input  logic [5:0]       left_equal,
  input  logic [3:0][11:0] left_prior_equal,
  input  logic [3:0][3:0]  left_in_prior,
  input  logic [3:0]       prior_touched,
  input  logic [3:0][11:0] prior_first,
  input  logic [3:0][11:0] prior_lowest,
  input  logic [11:0][7:0] prior_roots,
  input  logic [4:0]       credit,
  input  logic [3:0]       fresh_count,
  output logic [3:0]       kept,
  output logic [3:0]       fresh,
  output logic [3:0][1:0]  fresh_index,
  output logic [2:0]       fresh_take,
  output logic [3:0][7:0]  minimum_label,
  output logic [3:0][2:0]  kept_equivalences,
  output logic [3:0][2:0]  equivalence_offset,
  output logic [3:0][3:0]  left_flags,
  output logic [3:0][11:0] prior_flags,
  output logic [2:0]       runs_kept,
  output logic [2:0]       runs_dropped,
  output logic [2:0]       labels_exhausted,
  output logic [3:0]       equivalences_dropped
);

  // prior roots of each run
  logic [3:0][3:0] prior_count;
  logic [3:0][7:0] prior_minimum;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] part [3];
      for (int g = 0; g < 3; g++) begin
        part[g] = 3'(prior_first[k][4*g]) + 3'(prior_first[k][4*g+1])
                + 3'(prior_first[k][4*g+2]) + 3'(prior_first[k][4*g+3]);
      end
      prior_count[k] = 4'(part[0]) + 4'(part[1]) + 4'(part[2]);
      prior_minimum[k] = '0;
      for (int q = 0; q < 12; q++) begin
        prior_minimum[k] = prior_minimum[k] | ({8{prior_lowest[k][q]}} & prior_roots[q]);
      end
    end
  end

  // left candidates
  logic [3:0][3:0] candidate;
  logic [3:0][3:0] left_first;
  logic [3:0]      has_label;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate[k] = touch_left[k] & left_kept;
      for (int j = 0; j < 4; j++) begin
        left_first[k][j] = candidate[k][j];
        for (int i = 0; i < j; i++) begin
          if (candidate[k][i] && left_equal[i * (7 - i) / 2 + j - i - 1]) begin
            left_first[k][j] = 1'b0;
          end
        end
      end
      has_label[k] = |candidate[k] | prior_touched[k];
      fresh[k] = run_valid[k] & ~has_label[k];
    end
  end

  // equivalences of each run
  // The distinct labels are the left ones not among the prior roots plus the
  // distinct prior roots; all but the run's own label are equivalences.
  logic [3:0][2:0] left_only;
  logic [3:0][3:0] equivalences;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      left_only[k] = '0;
      for (int j = 0; j < 4; j++) begin
        left_only[k] = left_only[k] + {2'b00, left_first[k][j] & ~left_in_prior[k][j]};
      end
      if (has_label[k]) begin
        equivalences[k] = 4'(5'(left_only[k]) + 5'(prior_count[k]) - 5'd1);
      end else begin
        equivalences[k] = '0;
      end
    end
  end

  // four equivalences per column
  logic [2:0] placed [5];
  logic [5:0] total;

  always_comb begin
    placed[0] = '0;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      if (5'(placed[k]) + 5'(equivalences[k]) >= 5'd4) begin
        placed[k+1] = 3'd4;
      end else begin
        placed[k+1] = placed[k] + equivalences[k][2:0];
      end
      kept_equivalences[k] = placed[k+1] - placed[k];
      equivalence_offset[k] = placed[k];
      total = total + 6'(equivalences[k]);
    end
    if (total - 6'(placed[4]) > 6'd15) begin
      equivalences_dropped = 4'd15;
    end else begin
      equivalences_dropped = 4'(total - 6'(placed[4]));
    end
  end

  // credit and fresh labels
  // In run order, a run whose entries do not fit in what is left of the credit
  // is dropped, and so is a run that needs a fresh label after all are taken.
  logic [4:0] room;
  logic [2:0] available;
  logic [2:0] entries;

  always_comb begin
    room = credit;
    available = (fresh_count > 4'd4) ? 3'd4 : fresh_count[2:0];
    fresh_take = '0;
    runs_kept = '0;
    runs_dropped = '0;
    labels_exhausted = '0;
    for (int k = 0; k < 4; k++) begin
      kept[k] = 1'b0;
      fresh_index[k] = fresh_take[1:0];
      entries = (kept_equivalences[k] == 3'd0) ? 3'd1 : kept_equivalences[k];
      if (run_valid[k]) begin
        if (5'(entries) > room) begin
          runs_dropped = runs_dropped + 3'd1;
        end else if (fresh[k] && fresh_take == available) begin
          labels_exhausted = labels_exhausted + 3'd1;
        end else begin
          kept[k] = 1'b1;
          room = room - 5'(entries);
          fresh_take = fresh_take + 3'(fresh[k]);
          runs_kept = runs_kept + 3'd1;
        end
      end
    end
  end

  // smallest candidate
  logic [3:0][3:0] left_below;
  logic [3:0][3:0] left_not_above;
  logic [3:0][3:0] left_lowest;
  logic [3:0]      prior_wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        left_below[i][j] = left_labels[i] < left_labels[j];
      end
      for (int k = 0; k < 4; k++) begin
        left_not_above[k][i] = left_labels[i] <= prior_minimum[k];
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        left_lowest[k][j] = left_first[k][j] & (~prior_touched[k] | left_not_above[k][j]);
        for (int i = 0; i < 4; i++) begin
          if (i != j && left_first[k][i] && left_below[i][j]) begin
            left_lowest[k][j] = 1'b0;
          end
        end
      end
      prior_wins[k] = prior_touched[k] & ~|left_lowest[k];
    end

    for (int k = 0; k < 4; k++) begin
      minimum_label[k] = {8{prior_wins[k]}} & prior_minimum[k];
      for (int j = 0; j < 4; j++) begin
        minimum_label[k] = minimum_label[k] | ({8{left_lowest[k][j]}} & left_labels[j]);
      end
    end
  end

  // equivalence positions
  // A prior root that equals a left label was counted at the left label, which
  // comes first in the collection order.
  logic [3:0][11:0] prior_in_left;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      prior_in_left[k] = '0;
      for (int j = 0; j < 4; j++) begin
        if (candidate[k][j]) begin
          prior_in_left[k] = prior_in_left[k] | left_prior_equal[j];
        end
      end
      left_flags[k] = left_first[k] & ~left_lowest[k];
      prior_flags[k] = prior_first[k] & ~prior_in_left[k] & ~({12{prior_wins[k]}} & prior_lowest[k]);
    end
  end

endmodule
