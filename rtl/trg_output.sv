// Output queue of finished records and the record port serializer.
// Records are written in arrival order into DEPTH clock-gated entries of 128
// bits. The serializer sends the oldest entry as 16 bytes, byte 0 first, one
// byte per rec_clk cycle, and frees the entry after its last byte. rec_clk is
// core_clk divided by two, every port output is launched on the core edge that
// raises it, and triggers bypass the queue through a counter of pending pulses.
module trg_output #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         orec_valid,
  input  logic [127:0] orec_data,
  output logic         orec_full,
  input  logic         trigger_pulse,
  output logic         rec_clk,
  output logic [7:0]   rec_data,
  output logic         rec_valid,
  output logic         rec_trigger
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                  rec_clk_div;
  logic                  launch;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic                  write_entry;
  logic                  sending;
  logic                  pop;
  logic [3:0]            byte_index;
  logic [127:0]          head;
  logic [7:0]            head_byte;
  logic [127:0]          entries [DEPTH];
  logic [3:0]            triggers_pending;
  logic                  trigger_due;

  // record clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_clk_div <= 1'b0;
    end else begin
      rec_clk_div <= ~rec_clk_div;
    end
  end

  assign rec_clk = rec_clk_div;
  assign launch = ~rec_clk_div;

  // queue entries
  assign orec_full = count == COUNT_BITS'(DEPTH);
  assign write_entry = orec_valid & ~orec_full;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] record;

    trg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_entry && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // No reset: the serializer only reads entries that were written.
    always_ff @(posedge entry_clk) begin
      record <= orec_data;
    end

    assign entries[i] = record;
  end

  // queue pointers
  assign sending = count != '0;
  assign pop = launch & sending & (byte_index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (write_entry) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (write_entry && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !write_entry) begin
        count <= count - 1'b1;
      end
    end
  end

  // serializer
  assign head = entries[read_index];
  assign head_byte = head[byte_index*8 +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else if (launch) begin
      rec_valid <= sending;
      rec_data <= sending ? head_byte : 8'h00;
      if (sending) begin
        byte_index <= byte_index + 1'b1;
      end
    end
  end

  // trigger
  // The counter stops at 15 pending pulses and drops any further one, which
  // the TRIGGERS counter still counts.
  assign trigger_due = trigger_pulse | (triggers_pending != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggers_pending <= '0;
      rec_trigger <= 1'b0;
    end else begin
      if (launch) begin
        rec_trigger <= trigger_due;
      end
      if (launch && !trigger_pulse && triggers_pending != '0) begin
        triggers_pending <= triggers_pending - 1'b1;
      end else if (!launch && trigger_pulse && triggers_pending != 4'd15) begin
        triggers_pending <= triggers_pending + 1'b1;
      end
    end
  end

endmodule
