// The merge unit runs streaming union-find over the label table, one op-queue
// entry a cycle in two stages. M1 looks up the roots of the entry's two labels
// and corrects them for the link that M2 makes in the same cycle. M2 links the
// larger root under the smaller, updates the label table and hands the record
// unit one operation, holding the entry while the record queue is full.
module trg_merge
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  frame_number,
  input  logic [7:0]  lookup_label [4],
  output logic [7:0]  lookup_root [4],
  output logic [3:0]  fresh_count,
  output logic [7:0]  fresh_label [4],
  input  logic [2:0]  fresh_take,
  input  logic        oq_valid,
  input  op_t         oq_entry,
  output logic        oq_pop,
  output logic        pt_a_en,
  output logic [7:0]  pt0_a_addr,
  output logic [7:0]  pt1_a_addr,
  input  logic [15:0] pt0_a_rdata,
  input  logic [15:0] pt1_a_rdata,
  output logic        pt_b_en,
  output logic [7:0]  pt_b_addr,
  output logic [15:0] pt_b_wdata,
  output logic        rq_valid,
  output rec_op_t     rq_op,
  input  logic        rq_ready,
  output logic        out_req_valid,
  output logic [7:0]  out_req_label,
  input  logic        out_req_ready,
  input  logic        out_done,
  input  logic [7:0]  out_done_label,
  input  logic        flag_set,
  input  logic [7:0]  flag_label,
  output logic [8:0]  free_count,
  output logic        ev_entry_retired
);

  // merge stage registers
  typedef struct packed {
    logic       has_run;
    logic       fresh;
    logic [7:0] label;
    logic       has_eq;
    logic [4:0] column;
    logic [4:0] row_lo;
    logic [4:0] row_hi;
    logic [7:0] frame;
  } stage_t;

  logic       m2_valid;
  stage_t     m2_entry;
  logic [7:0] m2_root;
  logic [7:0] m2_eq_root;
  logic       m2_link;
  logic       m2_needs_record;
  logic       m2_fire;
  logic [7:0] m1_root;
  logic [7:0] m1_eq_root;

  // label table
  logic [7:0] table_label [6];
  logic [7:0] table_root [6];
  logic       table_dead [2];
  logic       promote_valid;
  logic       touch_valid;
  logic [7:0] touch_label;
  logic       link_valid;
  logic [7:0] survivor;
  logic [7:0] dead;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      table_label[k] = lookup_label[k];
      lookup_root[k] = table_root[k];
    end
    table_label[4] = oq_entry.label;
    table_label[5] = oq_entry.eq_label;
  end

  trg_label_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_number   (frame_number),
    .lookup_label   (table_label),
    .lookup_root    (table_root),
    .lookup_dead    (table_dead),
    .fresh_count    (fresh_count),
    .fresh_label    (fresh_label),
    .fresh_take     (fresh_take),
    .promote_valid  (promote_valid),
    .promote_label  (m2_entry.label),
    .touch_valid    (touch_valid),
    .touch_label    (touch_label),
    .touch_frame    (m2_entry.frame[4:0]),
    .link_valid     (link_valid),
    .link_dead      (dead),
    .link_survivor  (survivor),
    .pt_a_en        (pt_a_en),
    .pt0_a_addr     (pt0_a_addr),
    .pt1_a_addr     (pt1_a_addr),
    .pt0_a_rdata    (pt0_a_rdata),
    .pt1_a_rdata    (pt1_a_rdata),
    .pt_b_en        (pt_b_en),
    .pt_b_addr      (pt_b_addr),
    .pt_b_wdata     (pt_b_wdata),
    .out_req_valid  (out_req_valid),
    .out_req_label  (out_req_label),
    .out_req_ready  (out_req_ready),
    .out_done       (out_done),
    .out_done_label (out_done_label),
    .flag_set       (flag_set),
    .flag_label     (flag_label),
    .free_count     (free_count)
  );

  // M1 roots
  // The correction ignores rq_ready because M1 loads nothing while M2 stalls.
  assign m1_root = (m2_link && table_dead[0]) ? survivor : table_root[4];
  assign m1_eq_root = (m2_link && table_dead[1]) ? survivor : table_root[5];
  assign oq_pop = oq_valid & (~m2_valid | m2_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_entry <= '0;
      m2_root <= '0;
      m2_eq_root <= '0;
    end else if (oq_pop) begin
      m2_valid <= 1'b1;
      m2_entry.has_run <= oq_entry.has_run;
      m2_entry.fresh <= oq_entry.fresh;
      m2_entry.label <= oq_entry.label;
      m2_entry.has_eq <= oq_entry.has_eq;
      m2_entry.column <= oq_entry.column;
      m2_entry.row_lo <= oq_entry.row_lo;
      m2_entry.row_hi <= oq_entry.row_hi;
      m2_entry.frame <= oq_entry.frame;
      m2_root <= m1_root;
      m2_eq_root <= m1_eq_root;
    end else if (m2_fire) begin
      m2_valid <= 1'b0;
    end
  end

  // M2 union
  assign m2_link = m2_valid && m2_entry.has_eq && m2_root != m2_eq_root;
  assign survivor = (m2_root < m2_eq_root) ? m2_root : m2_eq_root;
  assign dead = (m2_root < m2_eq_root) ? m2_eq_root : m2_root;
  assign m2_needs_record = m2_entry.has_run | m2_link;
  assign m2_fire = m2_valid & (rq_ready | ~m2_needs_record);

  assign link_valid = m2_fire & m2_link;
  assign promote_valid = m2_fire & m2_entry.has_run & m2_entry.fresh;
  assign touch_valid = m2_fire & m2_needs_record;
  assign touch_label = m2_link ? survivor : m2_root;

  // record operation
  always_comb begin
    rq_valid = m2_valid & m2_needs_record;
    if (m2_link) begin
      rq_op.kind = REC_JOIN;
    end else if (m2_entry.fresh) begin
      rq_op.kind = REC_FRESH;
    end else begin
      rq_op.kind = REC_ADD;
    end
    rq_op.has_run = m2_entry.has_run;
    rq_op.root = touch_label;
    rq_op.dead = dead;
    rq_op.column = m2_entry.column;
    rq_op.row_lo = m2_entry.row_lo;
    rq_op.row_hi = m2_entry.row_hi;
    rq_op.frame = m2_entry.frame;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_entry_retired <= 1'b0;
    end else begin
      ev_entry_retired <= m2_fire;
    end
  end

endmodule
