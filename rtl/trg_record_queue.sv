// Record operations waiting for the record unit, oldest in entry 0
module trg_record_queue
  import trg_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    push,
  input  rec_op_t push_op,
  output logic    ready,
  output logic    head_valid,
  output rec_op_t head_op,
  output logic    fresh_valid,
  output rec_op_t fresh_op,
  input  logic    remove,
  input  logic    remove_fresh
);

  localparam int DEPTH = 16;

  rec_op_t    entry [DEPTH];
  logic [4:0] count;
  logic [4:0] count_after_remove;

  // occupancy
  assign count_after_remove = count - 5'(remove);
  assign ready = (count != 5'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_after_remove + 5'(push);
    end
  end

  // first FRESH behind the head
  logic [DEPTH-1:1] fresh_here;
  logic [DEPTH-1:1] fresh_at_or_before;
  logic [DEPTH-1:1] fresh_first;

  for (genvar i = 1; i < DEPTH; i++) begin : g_fresh
    assign fresh_here[i] = (count > 5'(i)) && (entry[i].kind == REC_FRESH);
    assign fresh_at_or_before[i] = |fresh_here[i:1];
    if (i == 1) begin : g_first
      assign fresh_first[i] = fresh_here[i];
    end else begin : g_later
      assign fresh_first[i] = fresh_here[i] && !fresh_at_or_before[i-1];
    end
  end

  always_comb begin
    fresh_op = '0;
    for (int i = 1; i < DEPTH; i++) begin
      fresh_op = fresh_op | ({$bits(rec_op_t){fresh_first[i]}} & entry[i]);
    end
  end

  assign fresh_valid = fresh_at_or_before[DEPTH-1];

  // Entries close up behind a removed one, and a push lands behind the last
  // entry left. An operation pushed into an empty queue is therefore at the
  // head in the next cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rec_op_t following;
    logic    shift;
    logic    load;

    if (i == DEPTH - 1) begin : g_last
      assign following = '0;
    end else begin : g_inner
      assign following = entry[i + 1];
    end

    if (i == 0) begin : g_head
      assign shift = remove && !remove_fresh;
    end else begin : g_behind
      assign shift = remove && (!remove_fresh || fresh_at_or_before[i]);
    end
    assign load = push && (count_after_remove == 5'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (load) begin
        entry[i] <= push_op;
      end else if (shift) begin
        entry[i] <= following;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_op = entry[0];

  // checks
  no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !push || ready);
  no_remove_of_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !remove || (remove_fresh ? fresh_valid : head_valid));

endmodule
