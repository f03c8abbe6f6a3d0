// Record unit. It keeps a 128-bit record per root in rc0 to rc3 and applies
// the record operations of the merge unit in four stages: R1 issues the read,
// R2 waits for the data registered at the SRAM pins, R3 takes each operand from
// the newest write of its address and combines, and R4 runs the track test and
// writes. A JOIN reads in two R1 cycles, the first FRESH queued behind it is
// written in the slot of its first cycle, and output requests take an R1 slot
// ahead of the queue.
module trg_record
  import trg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rq_valid,
  input  rec_op_t      rq_op,
  output logic         rq_ready,
  input  logic         out_req_valid,
  input  logic [7:0]   out_req_label,
  output logic         out_req_ready,
  output logic         out_done,
  output logic [7:0]   out_done_label,
  output logic         flag_set,
  output logic [7:0]   flag_label,
  output logic         rc_a_en,
  output logic [7:0]   rc_a_addr,
  input  logic [31:0]  rc_a_rdata [4],
  output logic         rc_b_en,
  output logic [7:0]   rc_b_addr,
  output logic [31:0]  rc_b_wdata [4],
  input  logic [9:0]   track_min_pixels,
  input  logic [5:0]   track_min_span,
  input  logic         trigger_enable,
  input  logic         output_enable,
  output logic         trigger_pulse,
  output logic         orec_valid,
  output logic [127:0] orec_data,
  input  logic         orec_full,
  output logic         ev_record_sent,
  output logic         ev_record_dropped
);

  // pipeline slot
  typedef struct packed {
    logic       read;
    logic       write;
    logic       fresh;
    logic       capture;
    logic       fold;
    logic       send;
    logic       has_run;
    logic [7:0] read_label;
    logic [7:0] write_label;
    logic [4:0] column;
    logic [4:0] row_lo;
    logic [4:0] row_hi;
    logic [7:0] frame;
  } slot_t;

  // R4 and the last two writes
  logic       r4_write;
  logic       r4_send;
  logic       r4_late;
  logic [7:0] r4_label;
  record_t    r4_record;
  logic       latest_valid;
  logic [7:0] latest_label;
  record_t    latest_record;
  logic       earlier_valid;
  logic [7:0] earlier_label;
  record_t    earlier_record;

  // record queue
  logic    queue_push;
  logic    head_valid;
  rec_op_t head;
  logic    fresh_valid;
  rec_op_t fresh_op;
  logic    queue_remove;
  logic    pair;

  assign queue_push = rq_valid && rq_ready;

  trg_record_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (queue_push),
    .push_op         (rq_op),
    .ready           (rq_ready),
    .head_valid      (head_valid),
    .head_op         (head),
    .fresh_valid     (fresh_valid),
    .fresh_op        (fresh_op),
    .remove          (queue_remove),
    .remove_fresh    (pair)
  );

  // R1 choice of work
  logic    join_second;
  logic    issue_fold;
  logic    issue_send;
  logic    issue_head;
  logic    issue_capture;
  logic    issue_single;

  assign issue_fold = join_second;
  assign issue_send = !join_second && out_req_valid;
  assign issue_head = !join_second && !out_req_valid && head_valid;
  assign issue_capture = issue_head && (head.kind == REC_JOIN);
  assign issue_single = issue_head && (head.kind != REC_JOIN);
  assign out_req_ready = !join_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_second <= 1'b0;
    end else begin
      join_second <= issue_capture;
    end
  end

  // FRESH paired with a JOIN
  // Any FRESH in the queue may go with the JOIN, not only a near one. In steady
  // traffic the nearest FRESH can sit seven or more operations behind a JOIN, and
  // an unpaired JOIN costs a write slot that is never made up.
  assign pair = issue_capture && fresh_valid;
  assign queue_remove = issue_fold || issue_single || pair;

  // R1 slot
  slot_t issue_slot;

  always_comb begin
    issue_slot = '0;
    if (issue_fold) begin
      issue_slot.read = 1'b1;
      issue_slot.write = 1'b1;
      issue_slot.fold = 1'b1;
      issue_slot.has_run = head.has_run;
      issue_slot.read_label = head.dead;
      issue_slot.write_label = head.root;
      issue_slot.column = head.column;
      issue_slot.row_lo = head.row_lo;
      issue_slot.row_hi = head.row_hi;
      issue_slot.frame = head.frame;
    end else if (issue_send) begin
      issue_slot.read = 1'b1;
      issue_slot.send = 1'b1;
      issue_slot.read_label = out_req_label;
      issue_slot.write_label = out_req_label;
    end else if (issue_capture) begin
      issue_slot.read = 1'b1;
      issue_slot.capture = 1'b1;
      issue_slot.read_label = head.root;
      issue_slot.write = pair;
      issue_slot.fresh = pair;
      issue_slot.has_run = pair;
      issue_slot.write_label = fresh_op.root;
      issue_slot.column = fresh_op.column;
      issue_slot.row_lo = fresh_op.row_lo;
      issue_slot.row_hi = fresh_op.row_hi;
      issue_slot.frame = fresh_op.frame;
    end else if (issue_single) begin
      issue_slot.read = (head.kind != REC_FRESH);
      issue_slot.write = 1'b1;
      issue_slot.fresh = (head.kind == REC_FRESH);
      issue_slot.has_run = head.has_run || (head.kind == REC_FRESH);
      issue_slot.read_label = head.root;
      issue_slot.write_label = head.root;
      issue_slot.column = head.column;
      issue_slot.row_lo = head.row_lo;
      issue_slot.row_hi = head.row_hi;
      issue_slot.frame = head.frame;
    end
  end

  // Port A stays off when R4 writes the same word on this edge, because the
  // SRAM does not resolve it. R3 then takes the operand from the last writes.
  logic read_collides;

  assign read_collides = r4_write && (r4_label == issue_slot.read_label);
  assign rc_a_en = issue_slot.read && !read_collides;
  assign rc_a_addr = issue_slot.read_label;

  // R2
  slot_t r2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_slot <= '0;
    end else begin
      r2_slot <= issue_slot;
    end
  end

  // The forwarding matches are made in R2 against the writes as they will
  // stand in R3, so that R3 sees only registered selects.
  slot_t      r3_slot;
  logic       next_latest_valid;
  logic [7:0] next_latest_label;
  logic       next_earlier_valid;
  logic [7:0] next_earlier_label;
  logic       match_r4;
  logic       match_latest;
  logic       match_earlier;

  assign next_latest_valid = r4_write || latest_valid;
  assign next_latest_label = r4_write ? r4_label : latest_label;
  assign next_earlier_valid = r4_write ? latest_valid : earlier_valid;
  assign next_earlier_label = r4_write ? latest_label : earlier_label;

  assign match_r4 = r3_slot.write && (r3_slot.write_label == r2_slot.read_label);
  assign match_latest = next_latest_valid && (next_latest_label == r2_slot.read_label);
  assign match_earlier = next_earlier_valid && (next_earlier_label == r2_slot.read_label);

  // One-hot operand selects. A fold combines its held survivor with the read
  // record, and every other slot combines the read record alone.
  logic from_r4;
  logic from_latest;
  logic from_earlier;
  logic from_memory;
  logic oldest_from_r4;
  logic oldest_from_latest;
  logic oldest_from_earlier;
  logic oldest_from_memory;
  logic oldest_from_survivor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_slot <= '0;
      from_r4 <= 1'b0;
      from_latest <= 1'b0;
      from_earlier <= 1'b0;
      from_memory <= 1'b0;
      oldest_from_r4 <= 1'b0;
      oldest_from_latest <= 1'b0;
      oldest_from_earlier <= 1'b0;
      oldest_from_memory <= 1'b0;
      oldest_from_survivor <= 1'b0;
    end else begin
      r3_slot <= r2_slot;
      from_r4 <= r2_slot.read && match_r4;
      from_latest <= r2_slot.read && !match_r4 && match_latest;
      from_earlier <= r2_slot.read && !match_r4 && !match_latest && match_earlier;
      from_memory <= r2_slot.read && !match_r4 && !match_latest && !match_earlier;
      oldest_from_r4 <= !r2_slot.fold && r2_slot.read && match_r4;
      oldest_from_latest <= !r2_slot.fold && r2_slot.read && !match_r4 && match_latest;
      oldest_from_earlier <= !r2_slot.fold && r2_slot.read && !match_r4 && !match_latest && match_earlier;
      oldest_from_memory <= !r2_slot.fold && r2_slot.read && !match_r4 && !match_latest && !match_earlier;
      oldest_from_survivor <= r2_slot.fold;
    end
  end

  // R3 operands
  record_t memory_record;
  record_t operand;
  record_t survivor;
  record_t oldest;

  assign memory_record = {rc_a_rdata[3], rc_a_rdata[2], rc_a_rdata[1], rc_a_rdata[0]};
  assign operand = ({128{from_r4}} & r4_record)
                 | ({128{from_latest}} & latest_record)
                 | ({128{from_earlier}} & earlier_record)
                 | ({128{from_memory}} & memory_record);
  assign oldest = ({128{oldest_from_r4}} & r4_record)
                | ({128{oldest_from_latest}} & latest_record)
                | ({128{oldest_from_earlier}} & earlier_record)
                | ({128{oldest_from_memory}} & memory_record)
                | ({128{oldest_from_survivor}} & survivor);

  // R3 run record
  logic [3:0] half_column;
  logic [4:0] rounded_half_column;
  record_t    run_record;

  assign half_column = r3_slot.column[4:1];
  assign rounded_half_column = {1'b0, half_column} + {4'b0000, r3_slot.column[0]};

  always_comb begin
    run_record = '0;
    run_record.count = 10'(r3_slot.row_hi - r3_slot.row_lo) + 10'd1;
    run_record.first = r3_slot.frame;
    run_record.last = r3_slot.frame;
    run_record.lo0 = {1'b0, r3_slot.column};
    run_record.hi0 = {1'b0, r3_slot.column};
    run_record.lo1 = {1'b0, r3_slot.row_lo} - {2'b00, half_column} + 6'd10;
    run_record.hi1 = {1'b0, r3_slot.row_hi} - {2'b00, half_column} + 6'd10;
    run_record.lo2 = {1'b0, r3_slot.row_lo} + {1'b0, rounded_half_column} + 6'd10;
    run_record.hi2 = {1'b0, r3_slot.row_hi} + {1'b0, rounded_half_column} + 6'd10;
    run_record.tlo0 = r3_slot.frame;
    run_record.thi0 = r3_slot.frame;
    run_record.tlo1 = r3_slot.frame;
    run_record.thi1 = r3_slot.frame;
    run_record.tlo2 = r3_slot.frame;
    run_record.thi2 = r3_slot.frame;
  end

  // The held survivor may come from a write that was still in R4 and had no
  // final fired bit yet. That write is the latest one a cycle later, so its
  // fired bit is added then.
  logic    survivor_clock;
  record_t join_survivor;
  logic    survivor_late;

  trg_clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      (r3_slot.capture),
    .test_enable (scan_en),
    .gclk        (survivor_clock)
  );

  always_ff @(posedge survivor_clock or negedge rst_n) begin
    if (!rst_n) begin
      join_survivor <= '0;
      survivor_late <= 1'b0;
    end else begin
      join_survivor <= operand;
      survivor_late <= from_r4;
    end
  end

  always_comb begin
    survivor = join_survivor;
    survivor.fired = join_survivor.fired || (survivor_late && latest_record.fired);
  end

  // R3 combine
  record_t combined;
  record_t result;

  trg_record_combine u_combine (
    .now          (r3_slot.frame),
    .oldest       (oldest),
    .middle       (operand),
    .middle_valid (r3_slot.fold),
    .newest       (run_record),
    .newest_valid (r3_slot.has_run),
    .combined     (combined)
  );

  always_comb begin
    if (r3_slot.fresh) begin
      result = run_record;
    end else begin
      result = combined;
    end
    if (r3_slot.write) begin
      result.root = r3_slot.write_label;
    end
  end

  // R4 registers
  logic stage_clock;

  trg_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (r3_slot.write || r3_slot.send),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      r4_record <= '0;
    end else begin
      r4_record <= result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r4_write <= 1'b0;
      r4_send <= 1'b0;
      r4_late <= 1'b0;
      r4_label <= '0;
    end else begin
      r4_write <= r3_slot.write;
      r4_send <= r3_slot.send;
      r4_late <= from_r4 && !r3_slot.fresh;
      r4_label <= r3_slot.write_label;
    end
  end

  // An operand taken from R4 gets its final fired bit from the latest write,
  // because R4 sets that bit only after the track test.
  logic    inputs_fired;
  logic    track_holds;
  record_t written;

  assign inputs_fired = r4_record.fired || (r4_late && latest_record.fired);

  trg_track_test u_track_test (
    .record     (r4_record),
    .min_pixels (track_min_pixels),
    .min_span   (track_min_span),
    .holds      (track_holds)
  );

  // order bits per axis
  logic [5:0] order;

  assign order[0] = r4_record.tlo0 == r4_record.first;
  assign order[1] = r4_record.thi0 == r4_record.first;
  assign order[2] = r4_record.tlo1 == r4_record.first;
  assign order[3] = r4_record.thi1 == r4_record.first;
  assign order[4] = r4_record.tlo2 == r4_record.first;
  assign order[5] = r4_record.thi2 == r4_record.first;

  always_comb begin
    written = r4_record;
    written.fired = inputs_fired || track_holds;
    written.order = order;
  end

  assign rc_b_en = r4_write;
  assign rc_b_addr = r4_label;

  for (genvar i = 0; i < 4; i++) begin : g_write_data
    assign rc_b_wdata[i] = written[32 * i +: 32];
  end

  assign trigger_pulse = r4_write && track_holds && !inputs_fired && trigger_enable;
  assign flag_set = r4_write && written.fired;
  assign flag_label = r4_label;

  // R4 output
  record_t sent;

  always_comb begin
    sent = r4_record;
    sent.fired = inputs_fired;
    sent.order = order;
  end

  assign orec_data = sent;
  assign orec_valid = r4_send && output_enable && !orec_full;
  assign ev_record_sent = orec_valid;
  assign ev_record_dropped = r4_send && output_enable && orec_full;
  assign out_done = r4_send;
  assign out_done_label = r4_label;

  // These hold the last two writes, not the writes of the last two cycles.
  // The newest write of a word always holds its current record, so a match
  // with an older write is still correct.
  logic written_clock;

  trg_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (r4_write),
    .test_enable (scan_en),
    .gclk        (written_clock)
  );

  always_ff @(posedge written_clock or negedge rst_n) begin
    if (!rst_n) begin
      latest_record <= '0;
      earlier_record <= '0;
    end else begin
      latest_record <= written;
      earlier_record <= latest_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_valid <= 1'b0;
      latest_label <= '0;
      earlier_valid <= 1'b0;
      earlier_label <= '0;
    end else begin
      latest_valid <= next_latest_valid;
      latest_label <= next_latest_label;
      earlier_valid <= next_earlier_valid;
      earlier_label <= next_earlier_label;
    end
  end

  // checks
  no_read_of_written_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(rc_a_en && rc_b_en && (rc_a_addr == rc_b_addr)));

endmodule
