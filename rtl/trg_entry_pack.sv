// Op-queue entries and frame-store word of a labeled column.
module trg_entry_pack
  import trg_pkg::*;
(
  input  logic [3:0]          kept,
  input  logic [3:0]          fresh,
  input  logic [3:0][7:0]     labels,
  input  logic [3:0][2:0]     kept_equivalences,
  input  logic [3:0][7:0]     equivalence,
  input  logic [3:0][4:0]     row_lo,
  input  logic [3:0][4:0]     row_hi,
  input  logic [4:0]          column,
  input  logic [7:0]          frame,
  input  logic [2:0]          first_bank,
  output logic [3:0]          write_count,
  output op_t                 write_entry [8],
  output logic [ROWS-1:0]     stored_hits,
  output logic [2:0]          stored_count,
  output logic [3:0][7:0]     stored_labels
);

  // entries and places of each run
  // The four equivalence places were given out before the credit check, so a
  // run dropped for credit leaves its places empty.
  logic [3:0][2:0] entries;
  logic [3:0][3:0] position;
  logic [3:0][2:0] offset;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!kept[k]) begin
        entries[k] = '0;
      end else if (kept_equivalences[k] == 3'd0) begin
        entries[k] = 3'd1;
      end else begin
        entries[k] = kept_equivalences[k];
      end
    end

    write_count = '0;
    for (int k = 0; k < 4; k++) begin
      position[k] = write_count;
      write_count = write_count + 4'(entries[k]);
    end
  end

  always_comb begin
    logic [2:0] running;
    running = '0;
    for (int k = 0; k < 4; k++) begin
      offset[k] = running;
      running = running + kept_equivalences[k];
    end
  end

  // entries in run order, each at the bank where it will stand
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [3:0] i;
      i = {1'b0, 3'(b) - first_bank};
      write_entry[b] = '0;
      for (int k = 0; k < 4; k++) begin
        logic [3:0] step;
        logic [1:0] place;
        step = i - position[k];
        place = offset[k][1:0] + step[1:0];
        if (i >= position[k] && step < 4'(entries[k])) begin
          write_entry[b].has_run = step == 4'd0;
          write_entry[b].fresh = fresh[k] && step == 4'd0;
          write_entry[b].label = labels[k];
          write_entry[b].has_eq = step < 4'(kept_equivalences[k]);
          write_entry[b].eq_label = (step < 4'(kept_equivalences[k])) ? equivalence[place] : '0;
          write_entry[b].column = column;
          write_entry[b].row_lo = row_lo[k];
          write_entry[b].row_hi = row_hi[k];
          write_entry[b].frame = frame;
        end
      end
    end
  end

  // stored word
  // Dropped runs leave no hits, so the stored runs match the stored labels.
  always_comb begin
    stored_hits = '0;
    stored_count = '0;
    stored_labels = '0;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (kept[k] && 5'(r) >= row_lo[k] && 5'(r) <= row_hi[k]) begin
          stored_hits[r] = 1'b1;
        end
      end
      if (kept[k]) begin
        stored_labels[stored_count[1:0]] = labels[k];
        stored_count = stored_count + 3'd1;
      end
    end
  end

endmodule
