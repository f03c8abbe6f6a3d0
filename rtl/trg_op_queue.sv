// Op queue between labeler and merge unit: sixteen entries in flip-flops,
// written up to eight at a time in order and read one a cycle. The writer
// presents each entry at the bank (place modulo eight) where it will stand, so
// a place only chooses between writing and holding.
module trg_op_queue
  import trg_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int WRITES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  output logic [$clog2(WRITES)-1:0]    write_bank,
  input  logic [$clog2(WRITES+1)-1:0]  write_count,
  input  op_t                          write_entry [WRITES],
  output logic                         oq_valid,
  output op_t                          oq_entry,
  input  logic                         oq_pop,
  output logic [$clog2(DEPTH+1)-1:0]   free
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  op_t                     entries [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;

  assign pop = oq_pop & oq_valid;

  // The head is read straight from the entries, so an entry written into an
  // empty queue is at the output in the next cycle.
  assign oq_valid = count != '0;
  assign oq_entry = entries[head];
  assign free = COUNT_BITS'(DEPTH) - count;
  assign write_bank = tail[$clog2(WRITES)-1:0];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_BITS'(pop);
      tail <= tail + POINTER_BITS'(write_count);
      count <= count + COUNT_BITS'(write_count) - COUNT_BITS'(pop);
    end
  end

  // entries
  logic [POINTER_BITS-1:0] offset [DEPTH];

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      offset[s] = POINTER_BITS'(s) - tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        entries[s] <= '0;
      end
    end else begin
      for (int s = 0; s < DEPTH; s++) begin
        if (offset[s] < POINTER_BITS'(write_count)) begin
          entries[s] <= write_entry[s % WRITES];
        end
      end
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    COUNT_BITS'(write_count) <= free);

endmodule
