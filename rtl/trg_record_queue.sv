// Record operations waiting for the record unit, oldest in entry 0
module trg_record_queue
  import trg_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  rec_op_t    push_op,
  output logic       ready,
  output logic [3:0] head_valid,
  output rec_op_t    head_op [4],
  input  logic       remove,
  input  logic [1:0] remove_position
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

    if (i >= 3) begin : g_behind
      assign shift = remove;
    end else begin : g_window
      assign shift = remove && (2'(i) >= remove_position);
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

  // head window
  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head_valid[k] = count > 5'(k);
    assign head_op[k] = entry[k];
  end

  // checks
  no_push_when_full : assert property (@(posedge clk) disable iff (!rst_n) !push || ready);
  no_remove_of_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !remove || head_valid[remove_position]);

endmodule
