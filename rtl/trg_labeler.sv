// Column labeler: finds the runs of each column, links them to column c-1 and
// to frame f-1, gives each run the smallest linked label or a fresh one, and
// writes its entries to the op queue and its word to the frame store. Stage 0
// finds the runs, their touches and the compares among the candidate labels.
// Stage 1 decides labels, credit and fresh labels against the decisions for
// column c-1 made in the cycle before, and picks the first four
// equivalences. Stage 2 writes the queue and the frame store.
module trg_labeler
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_resync,
  input  logic        col_valid,
  input  logic [21:0] col_hits,
  input  logic        col_marker,
  output logic        fs_a_en,
  output logic [7:0]  fs_a_addr,
  input  logic [31:0] fs0_a_rdata,
  input  logic [31:0] fs1_a_rdata,
  output logic        fs_b_en,
  output logic [7:0]  fs_b_addr,
  output logic [31:0] fs0_b_wdata,
  output logic [31:0] fs1_b_wdata,
  output logic [7:0]  frame_number,
  output logic [7:0]  lookup_label [4],
  input  logic [7:0]  lookup_root [4],
  input  logic [3:0]  fresh_count,
  input  logic [7:0]  fresh_label [4],
  output logic [2:0]  fresh_take,
  output logic        oq_valid,
  output op_t         oq_entry,
  input  logic        oq_pop,
  output logic        ev_frame,
  output logic [2:0]  ev_runs_kept,
  output logic [2:0]  ev_runs_dropped,
  output logic [2:0]  ev_labels_exhausted,
  output logic [3:0]  ev_eq_dropped,
  output logic        ev_column_dropped
);

  // frame store control
  logic                  accept;
  logic [4:0]            accept_column;
  logic [7:0]            accept_frame;
  logic [7:0]            accept_address;
  logic [2:0][ROWS-1:0]  window_hits;
  logic [2:0]            window_valid;
  logic [11:0][7:0]      window_roots;

  trg_frame_store u_frame_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_resync       (link_resync),
    .col_valid         (col_valid),
    .col_marker        (col_marker),
    .accept            (accept),
    .accept_column     (accept_column),
    .accept_frame      (accept_frame),
    .accept_address    (accept_address),
    .window_hits       (window_hits),
    .window_valid      (window_valid),
    .window_roots      (window_roots),
    .frame_number      (frame_number),
    .ev_frame          (ev_frame),
    .ev_column_dropped (ev_column_dropped),
    .fs_a_en           (fs_a_en),
    .fs_a_addr         (fs_a_addr),
    .fs0_a_rdata       (fs0_a_rdata),
    .fs1_a_rdata       (fs1_a_rdata),
    .lookup_label      (lookup_label),
    .lookup_root       (lookup_root)
  );

  // stage 0 runs
  logic [3:0][ROWS-1:0] runs;
  logic [3:0]           run_valid;
  logic [3:0][4:0]      row_lo;
  logic [3:0][4:0]      row_hi;

  trg_run_finder u_runs (
    .hits (col_hits),
    .runs (runs)
  );

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [ROWS-1:0] first_row;
      logic [ROWS-1:0] last_row;
      first_row = runs[k] & ~(runs[k] << 1);
      last_row = runs[k] & ~(runs[k] >> 1);
      run_valid[k] = |runs[k];
      row_lo[k] = '0;
      row_hi[k] = '0;
      for (int r = 0; r < ROWS; r++) begin
        row_lo[k] = row_lo[k] | ({5{first_row[r]}} & 5'(r));
        row_hi[k] = row_hi[k] | ({5{last_row[r]}} & 5'(r));
      end
    end
  end

  // runs of the column before
  logic [3:0][ROWS-1:0] left_runs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_runs <= '0;
    end else if (accept) begin
      left_runs <= runs;
    end
  end

  // stage 0 links
  // Column c-1 may still be in stage 1, so its labels come straight from the
  // decision there when it is.
  logic             s1_valid;
  logic [3:0]       decide_fresh;
  logic [3:0][7:0]  decide_minimum;
  logic [3:0]       s2_fresh;
  logic [3:0][7:0]  s2_minimum;
  logic [3:0][7:0]  link_left_labels;
  logic [3:0]       link_left_fresh;
  logic [3:0][3:0]  link_touch_left;
  logic [3:0]       link_prior_touched;
  logic [3:0][11:0] link_prior_first;
  logic [3:0][11:0] link_prior_lowest;
  logic [5:0]       link_left_equal;
  logic [3:0][11:0] link_left_prior_equal;
  logic [3:0][3:0]  link_left_in_prior;

  assign link_left_labels = s1_valid ? decide_minimum : s2_minimum;
  assign link_left_fresh = s1_valid ? decide_fresh : s2_fresh;

  trg_link_candidates u_links (
    .runs             (runs),
    .column_odd       (accept_column[0]),
    .first_column     (accept_column == 5'd0),
    .left_runs        (left_runs),
    .left_labels      (link_left_labels),
    .left_fresh       (link_left_fresh),
    .prior_hits       (window_hits),
    .prior_valid      (window_valid),
    .prior_roots      (window_roots),
    .touch_left       (link_touch_left),
    .prior_touched    (link_prior_touched),
    .prior_first      (link_prior_first),
    .prior_lowest     (link_prior_lowest),
    .left_equal       (link_left_equal),
    .left_prior_equal (link_left_prior_equal),
    .left_in_prior    (link_left_in_prior)
  );

  // stage 1 registers
  // They load in every cycle, because stage 1 looks at them only with s1_valid.
  logic [4:0]       s1_column;
  logic [7:0]       s1_frame;
  logic [7:0]       s1_address;
  logic [3:0]       s1_run_valid;
  logic [3:0][4:0]  s1_row_lo;
  logic [3:0][4:0]  s1_row_hi;
  logic [3:0][3:0]  s1_touch_left;
  logic [3:0]       s1_prior_touched;
  logic [3:0][11:0] s1_prior_first;
  logic [3:0][11:0] s1_prior_lowest;
  logic [5:0]       s1_left_equal;
  logic [3:0][11:0] s1_left_prior_equal;
  logic [3:0][3:0]  s1_left_in_prior;
  logic [11:0][7:0] s1_prior_roots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_column <= '0;
      s1_frame <= '0;
      s1_address <= '0;
      s1_run_valid <= '0;
      s1_row_lo <= '0;
      s1_row_hi <= '0;
      s1_touch_left <= '0;
      s1_prior_touched <= '0;
      s1_prior_first <= '0;
      s1_prior_lowest <= '0;
      s1_left_equal <= '0;
      s1_left_prior_equal <= '0;
      s1_left_in_prior <= '0;
      s1_prior_roots <= '0;
    end else begin
      s1_valid <= accept;
      s1_column <= accept_column;
      s1_frame <= accept_frame;
      s1_address <= accept_address;
      s1_run_valid <= run_valid;
      s1_row_lo <= row_lo;
      s1_row_hi <= row_hi;
      s1_touch_left <= link_touch_left;
      s1_prior_touched <= link_prior_touched;
      s1_prior_first <= link_prior_first;
      s1_prior_lowest <= link_prior_lowest;
      s1_left_equal <= link_left_equal;
      s1_left_prior_equal <= link_left_prior_equal;
      s1_left_in_prior <= link_left_in_prior;
      s1_prior_roots <= window_roots;
    end
  end

  // stage 1 credit
  // Entries of the column in stage 2 are not in the queue yet.
  logic [4:0] queue_free;
  logic [3:0] s2_entries;
  logic [4:0] credit;

  assign credit = queue_free - 5'(s2_entries);

  // stage 1 decision
  logic [3:0]       s2_kept;
  logic [3:0][7:0]  s2_labels;
  logic [3:0]       decide_kept;
  logic [3:0][1:0]  decide_fresh_index;
  logic [2:0]       decide_fresh_take;
  logic [3:0][2:0]  decide_kept_equivalences;
  logic [3:0][2:0]  decide_equivalence_offset;
  logic [3:0][3:0]  decide_left_flags;
  logic [3:0][11:0] decide_prior_flags;
  logic [2:0]       decide_runs_kept;
  logic [2:0]       decide_runs_dropped;
  logic [2:0]       decide_labels_exhausted;
  logic [3:0]       decide_equivalences_dropped;

  trg_label_decide u_decide (
    .run_valid            (s1_run_valid),
    .touch_left           (s1_touch_left),
    .left_kept            (s2_kept),
    .left_labels          (s2_labels),
    .left_equal           (s1_left_equal),
    .left_prior_equal     (s1_left_prior_equal),
    .left_in_prior        (s1_left_in_prior),
    .prior_touched        (s1_prior_touched),
    .prior_first          (s1_prior_first),
    .prior_lowest         (s1_prior_lowest),
    .prior_roots          (s1_prior_roots),
    .credit               (credit),
    .fresh_count          (fresh_count),
    .kept                 (decide_kept),
    .fresh                (decide_fresh),
    .fresh_index          (decide_fresh_index),
    .fresh_take           (decide_fresh_take),
    .minimum_label        (decide_minimum),
    .kept_equivalences    (decide_kept_equivalences),
    .equivalence_offset   (decide_equivalence_offset),
    .left_flags           (decide_left_flags),
    .prior_flags          (decide_prior_flags),
    .runs_kept            (decide_runs_kept),
    .runs_dropped         (decide_runs_dropped),
    .labels_exhausted     (decide_labels_exhausted),
    .equivalences_dropped (decide_equivalences_dropped)
  );

  assign fresh_take = s1_valid ? decide_fresh_take : 3'd0;

  // stage 1 equivalences
  logic [3:0][7:0] pick_equivalence;

  trg_equivalence_pick u_pick (
    .left_flags  (decide_left_flags),
    .prior_flags (decide_prior_flags),
    .offset      (decide_equivalence_offset),
    .left_labels (s2_labels),
    .prior_roots (s1_prior_roots),
    .equivalence (pick_equivalence)
  );

  // stage 2 registers
  // They also hold the decisions for column c-1 while column c is in stage 1.
  logic             s2_valid;
  logic [4:0]       s2_column;
  logic [7:0]       s2_frame;
  logic [7:0]       s2_address;
  logic [3:0][4:0]  s2_row_lo;
  logic [3:0][4:0]  s2_row_hi;
  logic [3:0][1:0]  s2_fresh_index;
  logic [3:0][7:0]  s2_fresh_labels;
  logic [3:0][2:0]  s2_kept_equivalences;
  logic [3:0][7:0]  s2_equivalence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_column <= '0;
      s2_frame <= '0;
      s2_address <= '0;
      s2_row_lo <= '0;
      s2_row_hi <= '0;
      s2_kept <= '0;
      s2_fresh <= '0;
      s2_fresh_index <= '0;
      s2_fresh_labels <= '0;
      s2_minimum <= '0;
      s2_kept_equivalences <= '0;
      s2_equivalence <= '0;
      ev_runs_kept <= '0;
      ev_runs_dropped <= '0;
      ev_labels_exhausted <= '0;
      ev_eq_dropped <= '0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_column <= s1_column;
        s2_frame <= s1_frame;
        s2_address <= s1_address;
        s2_row_lo <= s1_row_lo;
        s2_row_hi <= s1_row_hi;
        s2_kept <= decide_kept;
        s2_fresh <= decide_fresh;
        s2_fresh_index <= decide_fresh_index;
        for (int i = 0; i < 4; i++) begin
          s2_fresh_labels[i] <= fresh_label[i];
        end
        s2_minimum <= decide_minimum;
        s2_kept_equivalences <= decide_kept_equivalences;
        s2_equivalence <= pick_equivalence;
      end
      ev_runs_kept <= s1_valid ? decide_runs_kept : 3'd0;
      ev_runs_dropped <= s1_valid ? decide_runs_dropped : 3'd0;
      ev_labels_exhausted <= s1_valid ? decide_labels_exhausted : 3'd0;
      ev_eq_dropped <= s1_valid ? decide_equivalences_dropped : 4'd0;
    end
  end

  // stage 2 labels
  // A fresh label is bound here, after the take, to keep the fresh labels off
  // the keep loop of stage 1.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      s2_labels[k] = s2_fresh[k] ? s2_fresh_labels[s2_fresh_index[k]] : s2_minimum[k];
    end
  end

  // stage 2 entries and stored word
  logic [2:0]      queue_bank;
  logic [3:0]      pack_count;
  op_t             pack_entry [8];
  logic [ROWS-1:0] stored_hits;
  logic [2:0]      stored_count;
  logic [3:0][7:0] stored_labels;

  trg_entry_pack u_pack (
    .kept              (s2_kept),
    .fresh             (s2_fresh & s2_kept),
    .labels            (s2_labels),
    .kept_equivalences (s2_kept_equivalences),
    .equivalence       (s2_equivalence),
    .row_lo            (s2_row_lo),
    .row_hi            (s2_row_hi),
    .column            (s2_column),
    .frame             (s2_frame),
    .first_bank        (queue_bank),
    .write_count       (pack_count),
    .write_entry       (pack_entry),
    .stored_hits       (stored_hits),
    .stored_count      (stored_count),
    .stored_labels     (stored_labels)
  );

  // Summed again as a tree, apart from the running sum of the pack, because
  // it starts the credit of stage 1.
  logic [3:0][2:0] s2_run_entries;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!s2_valid || !s2_kept[k]) begin
        s2_run_entries[k] = '0;
      end else if (s2_kept_equivalences[k] == 3'd0) begin
        s2_run_entries[k] = 3'd1;
      end else begin
        s2_run_entries[k] = s2_kept_equivalences[k];
      end
    end
    s2_entries = (4'(s2_run_entries[0]) + 4'(s2_run_entries[1]))
               + (4'(s2_run_entries[2]) + 4'(s2_run_entries[3]));
  end

  assign fs_b_en = s2_valid;
  assign fs_b_addr = s2_address;
  assign fs0_b_wdata = {7'd0, stored_count, stored_hits};
  assign fs1_b_wdata = stored_labels;

  // op queue
  trg_op_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_bank  (queue_bank),
    .write_count (s2_valid ? pack_count : 4'd0),
    .write_entry (pack_entry),
    .oq_valid    (oq_valid),
    .oq_entry    (oq_entry),
    .oq_pop      (oq_pop),
    .free        (queue_free)
  );

endmodule
