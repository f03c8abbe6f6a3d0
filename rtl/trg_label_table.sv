// Label table of the merge unit. It keeps the state, root, last frame and flag
// of every label in flip-flops, prefetches fresh labels and sweeps the parent
// table for expired labels. Each root entry points straight at its cluster's
// root, so a link rewrites every entry that named the dead root in the cycle it
// is made. The sweep reads two parent words a cycle in ascending order, frees
// expired roots and children, and holds a flagged root until the record unit
// has taken its record.
module trg_label_table
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  frame_number,
  input  logic [7:0]  lookup_label [6],
  output logic [7:0]  lookup_root [6],
  output logic        lookup_dead [2],
  output logic [3:0]  fresh_count,
  output logic [7:0]  fresh_label [4],
  input  logic [2:0]  fresh_take,
  input  logic        promote_valid,
  input  logic [7:0]  promote_label,
  input  logic        touch_valid,
  input  logic [7:0]  touch_label,
  input  logic [4:0]  touch_frame,
  input  logic        link_valid,
  input  logic [7:0]  link_dead,
  input  logic [7:0]  link_survivor,
  output logic        pt_a_en,
  output logic [7:0]  pt0_a_addr,
  output logic [7:0]  pt1_a_addr,
  // The sweep needs only the link frame, bits 15:8, of a parent word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] pt0_a_rdata,
  input  logic [15:0] pt1_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pt_b_en,
  output logic [7:0]  pt_b_addr,
  output logic [15:0] pt_b_wdata,
  output logic        out_req_valid,
  output logic [7:0]  out_req_label,
  input  logic        out_req_ready,
  input  logic        out_done,
  input  logic [7:0]  out_done_label,
  input  logic        flag_set,
  input  logic [7:0]  flag_label,
  output logic [8:0]  free_count
);

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    RESERVED = 2'd1,
    ROOT     = 2'd2,
    CHILD    = 2'd3
  } label_state_t;

  label_state_t      state [LABELS];
  logic [7:0]        root [LABELS];
  logic [4:0]        last [LABELS];
  logic [LABELS-1:0] flag;

  // look-up ports
  // Ports 4 and 5 also report whether their root is being linked away now,
  // selected from the compares that the rewrite makes anyway.
  logic [LABELS-1:0] dead_match;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      dead_match[i] = root[i] == link_dead;
    end
    for (int k = 0; k < 6; k++) begin
      lookup_root[k] = root[lookup_label[k]];
    end
    for (int k = 0; k < 2; k++) begin
      lookup_dead[k] = dead_match[lookup_label[k+4]];
    end
  end

  // flag requests
  // The record unit raises flag_set late in its cycle, so the request is
  // registered first. A flag that lands on a root linked away in the meantime
  // is not lost, because the record unit flags again when it writes the
  // survivor's record.
  logic       flag_pending;
  logic [7:0] flag_pending_label;
  logic       flag_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pending <= 1'b0;
      flag_pending_label <= '0;
    end else begin
      flag_pending <= flag_set;
      flag_pending_label <= flag_label;
    end
  end

  assign flag_carry = flag[link_dead] | (flag_pending & (flag_pending_label == link_dead));

  // lowest free label
  // A found label is written RESERVED one cycle later from the staging
  // register, so the search leaves it out of the map for that cycle.
  logic [LABELS-1:0] free_map;
  logic              free_found;
  logic [7:0]        free_index;
  logic              staged_valid;
  logic              staged_new;
  logic [7:0]        staged_label;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      free_map[i] = state[i] == FREE && !(staged_new && staged_label == 8'(i));
    end
  end

  trg_find_lowest u_find (
    .bits  (free_map),
    .found (free_found),
    .index (free_index)
  );

  // prefetch staging
  logic [7:0] buffer_label [8];
  logic [3:0] buffer_count;
  logic       insert;
  logic       claim;

  assign insert = staged_valid & ~buffer_count[3];
  assign claim = free_found & (~staged_valid | insert);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_new <= 1'b0;
      staged_label <= '0;
    end else begin
      staged_new <= claim;
      if (claim) begin
        staged_valid <= 1'b1;
        staged_label <= free_index;
      end else if (insert) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // take, then sorted insert
  // The labeler has already used the labels it takes, so they leave before the
  // staged label goes in, even when that label is lower.
  logic [7:0] below;
  logic [7:0] kept_label [8];
  logic [7:0] kept_below;
  logic [7:0] buffer_next [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      below[j] = (4'(j) < buffer_count) && (buffer_label[j] < staged_label);
    end

    for (int j = 0; j < 8; j++) begin
      kept_label[j] = '0;
      kept_below[j] = 1'b0;
      for (int t = 0; t <= 4; t++) begin
        if (fresh_take == 3'(t) && j + t < 8) begin
          kept_label[j] = buffer_label[j+t];
          kept_below[j] = below[j+t];
        end
      end
    end

    buffer_next[0] = (insert && !kept_below[0]) ? staged_label : kept_label[0];
    for (int j = 1; j < 8; j++) begin
      if (!insert || kept_below[j]) begin
        buffer_next[j] = kept_label[j];
      end else if (kept_below[j-1]) begin
        buffer_next[j] = staged_label;
      end else begin
        buffer_next[j] = kept_label[j-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      for (int j = 0; j < 8; j++) begin
        buffer_label[j] <= '0;
      end
    end else begin
      buffer_count <= buffer_count + 4'(insert) - 4'(fresh_take);
      for (int j = 0; j < 8; j++) begin
        buffer_label[j] <= buffer_next[j];
      end
    end
  end

  assign fresh_count = buffer_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fresh_label[k] = buffer_label[k];
    end
  end

  // parent table writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_b_en <= 1'b0;
      pt_b_addr <= '0;
      pt_b_wdata <= '0;
    end else begin
      pt_b_en <= link_valid;
      if (link_valid) begin
        pt_b_addr <= link_dead;
        pt_b_wdata <= {frame_number, link_survivor};
      end
    end
  end

  // sweep issue
  // The even label of a pair is read on pt0 and the odd one on pt1. When port B
  // writes one of the two words in this cycle, that copy reads the other word of
  // the pair instead, because the SRAM gives no defined data for a read and a
  // write of one word on the same edge.
  logic [6:0] sweep_pair;
  logic [1:0] issue_written;
  logic [1:0] read_written;
  logic [1:0] judge_written;
  logic       read_valid;
  logic [6:0] read_pair;
  logic [1:0] read_clean;
  logic       judge_valid;
  logic [6:0] judge_pair;
  logic [1:0] judge_clean;
  logic       rewind;

  function automatic logic [1:0] words_written(input logic [6:0] pair, input logic write_en,
                                               input logic [7:0] write_addr);
    logic hit;
    hit = write_en && write_addr[7:1] == pair;
    return {hit & write_addr[0], hit & ~write_addr[0]};
  endfunction

  assign issue_written = words_written(sweep_pair, pt_b_en, pt_b_addr);
  assign read_written = words_written(read_pair, pt_b_en, pt_b_addr);
  assign judge_written = words_written(judge_pair, pt_b_en, pt_b_addr);

  assign pt_a_en = 1'b1;
  assign pt0_a_addr = {sweep_pair, issue_written[0]};
  assign pt1_a_addr = {sweep_pair, ~issue_written[1]};

  // sweep pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pair <= '0;
      read_valid <= 1'b0;
      read_pair <= '0;
      read_clean <= '0;
      judge_valid <= 1'b0;
      judge_pair <= '0;
      judge_clean <= '0;
    end else begin
      sweep_pair <= rewind ? judge_pair : sweep_pair + 7'd1;
      read_valid <= ~rewind;
      read_pair <= sweep_pair;
      read_clean <= ~issue_written;
      judge_valid <= read_valid & ~rewind;
      judge_pair <= read_pair;
      judge_clean <= read_clean & ~read_written;
    end
  end

  // sweep judgement
  // A parent word written anywhere between its read and now is stale, so that
  // label waits for the next pass.
  logic [7:0]   judge_label [2];
  label_state_t judge_state [2];
  logic [4:0]   root_age [2];
  logic [7:0]   child_age [2];
  logic [1:0]   word_usable;
  logic [1:0]   root_expired;
  logic [1:0]   child_expired;
  logic [1:0]   sweep_free;
  logic [1:0]   wants_output;
  logic         output_busy;
  logic         output_waiting;
  logic         output_start;
  logic [7:0]   output_start_label;

  assign output_busy = out_req_valid | output_waiting;

  always_comb begin
    word_usable = judge_clean & ~judge_written;
    child_age[0] = frame_number - pt0_a_rdata[15:8];
    child_age[1] = frame_number - pt1_a_rdata[15:8];
    for (int k = 0; k < 2; k++) begin
      judge_label[k] = {judge_pair, 1'(k)};
      judge_state[k] = state[judge_label[k]];
      root_age[k] = frame_number[4:0] - last[judge_label[k]];
      root_expired[k] = judge_valid && judge_state[k] == ROOT && root_age[k] >= 5'(EXPIRY_FRAMES);
      child_expired[k] = judge_valid && judge_state[k] == CHILD && word_usable[k]
                         && child_age[k] >= 8'(EXPIRY_FRAMES);
      sweep_free[k] = child_expired[k] || (root_expired[k] && !flag[judge_label[k]]);
      wants_output[k] = root_expired[k] && flag[judge_label[k]]
                        && !(output_busy && out_req_label == judge_label[k]);
    end
  end

  // output requests
  // Only one flagged root is out at a time. A second one found meanwhile makes
  // the sweep go back to its pair, so records leave in sweep order.
  assign output_start = ~output_busy & (wants_output[0] | wants_output[1]);
  assign output_start_label = wants_output[0] ? judge_label[0] : judge_label[1];
  assign rewind = (wants_output[0] & output_busy) | (wants_output[1] & (output_busy | wants_output[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_req_valid <= 1'b0;
      out_req_label <= '0;
      output_waiting <= 1'b0;
    end else if (out_done) begin
      out_req_valid <= 1'b0;
      output_waiting <= 1'b0;
    end else if (output_start) begin
      out_req_valid <= 1'b1;
      out_req_label <= output_start_label;
    end else if (out_req_valid && out_req_ready) begin
      out_req_valid <= 1'b0;
      output_waiting <= 1'b1;
    end
  end

  // free count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 9'(LABELS);
    end else begin
      free_count <= free_count + 9'(sweep_free[0]) + 9'(sweep_free[1]) + 9'(out_done) - 9'(claim);
    end
  end

  // per-label updates
  logic [LABELS-1:0] claim_hit;
  logic [LABELS-1:0] kill_hit;
  logic [LABELS-1:0] redirect_hit;
  logic [LABELS-1:0] promote_hit;
  logic [LABELS-1:0] release_hit;
  logic [LABELS-1:0] touch_hit;
  logic [LABELS-1:0] flag_hit;

  always_comb begin
    for (int i = 0; i < LABELS; i++) begin
      claim_hit[i] = staged_new && staged_label == 8'(i);
      kill_hit[i] = link_valid && link_dead == 8'(i);
      redirect_hit[i] = link_valid && dead_match[i];
      promote_hit[i] = promote_valid && promote_label == 8'(i);
      release_hit[i] = (sweep_free[0] && judge_label[0] == 8'(i))
                       || (sweep_free[1] && judge_label[1] == 8'(i))
                       || (out_done && out_done_label == 8'(i));
      touch_hit[i] = touch_valid && touch_label == 8'(i);
      flag_hit[i] = (flag_pending && flag_pending_label == 8'(i))
                    || (link_valid && flag_carry && link_survivor == 8'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= '0;
      for (int i = 0; i < LABELS; i++) begin
        state[i] <= FREE;
        root[i] <= '0;
        last[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LABELS; i++) begin
        // state
        if (claim_hit[i]) begin
          state[i] <= RESERVED;
        end else if (kill_hit[i]) begin
          state[i] <= CHILD;
        end else if (promote_hit[i]) begin
          state[i] <= ROOT;
        end else if (release_hit[i]) begin
          state[i] <= FREE;
        end

        // root
        if (claim_hit[i]) begin
          root[i] <= 8'(i);
        end else if (redirect_hit[i]) begin
          root[i] <= link_survivor;
        end

        // last frame
        if (claim_hit[i]) begin
          last[i] <= frame_number[4:0];
        end else if (touch_hit[i]) begin
          last[i] <= touch_frame;
        end

        // flag
        if (claim_hit[i]) begin
          flag[i] <= 1'b0;
        end else if (flag_hit[i]) begin
          flag[i] <= 1'b1;
        end
      end
    end
  end

  // protocol checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) 4'(fresh_take) <= fresh_count);

  assert property (@(posedge clk) disable iff (!rst_n)
                   !touch_valid || state[touch_label] == ROOT || state[touch_label] == RESERVED);

  assert property (@(posedge clk) disable iff (!rst_n)
                   !link_valid || (state[link_dead] == ROOT && state[link_survivor] == ROOT));

  assert property (@(posedge clk) disable iff (!rst_n)
                   !out_done || (output_busy && out_done_label == out_req_label));

  for (genvar k = 0; k < 2; k++) begin : g_sweep_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !sweep_free[k] || !((touch_valid && touch_label == judge_label[k])
                                         || (link_valid && link_dead == judge_label[k])));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
