// Asynchronous FIFO with Gray-coded pointers and clock-gated flip-flop words.
// The write side stores a word and advances its Gray pointer on write_clk, and
// ignores a write into a full FIFO. The read side compares the synchronized
// write pointer with its own and pops one word a cycle while the FIFO is not
// empty. After a write-side reset the read side holds its pointer at zero until
// the synchronized reset has ended, so both pointers restart together.
module trg_async_fifo #(
  parameter int WIDTH        = 23,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic                  write_accept;
  logic                  write_running;
  logic                  write_side_running;
  logic                  empty;
  logic                  pop;
  logic [WIDTH-1:0]      words [DEPTH];

  // write pointer
  assign full = write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};
  assign write_accept = write_enable & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_running <= 1'b0;
    end else begin
      write_running <= 1'b1;
    end
  end

  trg_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // storage words
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    trg_clock_gate u_clock_gate (
      .clk         (write_clk),
      .enable      (write_accept && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    // No reset: the read side only takes words that were written.
    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[i] = word;
  end

  // read pointer
  trg_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  trg_sync u_write_reset_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_running),
    .q     (write_side_running)
  );

  // A write-side reset jumps the write pointer to zero without Gray steps, so
  // the pops of the few cycles before write_side_running falls may return
  // stale words, which the user must discard. A reset of the read side alone
  // is not supported.
  assign empty = read_gray == write_gray_synced;
  assign pop = write_side_running & ~empty;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!write_side_running) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // read data
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= pop;
      if (pop) begin
        read_data <= words[read_binary[ADDRESS_BITS-1:0]];
      end
    end
  end

endmodule
