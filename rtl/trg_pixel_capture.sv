// Pixel port capture into the FIFO towards the core clock.
module trg_pixel_capture (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [21:0] pix_data,
  input  logic        pix_frame,
  output logic        col_valid,
  output logic [21:0] col_hits,
  output logic        col_marker,
  output logic        fifo_overflow
);

  logic [22:0] beat;
  logic        beat_valid;
  logic        fifo_full;
  logic [22:0] column;
  logic        overflow;

  // pad registers
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      beat <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat <= {pix_frame, pix_data};
      beat_valid <= 1'b1;
    end
  end

  // column FIFO
  trg_async_fifo #(.WIDTH(23), .ADDRESS_BITS(3)) u_fifo (
    .write_clk    (pix_clk),
    .write_rst_n  (pix_rst_n),
    .scan_en      (scan_en),
    .write_enable (beat_valid),
    .write_data   (beat),
    .full         (fifo_full),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_valid   (col_valid),
    .read_data    (column)
  );

  assign col_hits = column[21:0];
  assign col_marker = column[22];

  // overflow flag
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      overflow <= 1'b0;
    end else if (beat_valid && fifo_full) begin
      overflow <= 1'b1;
    end
  end

  trg_sync u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow),
    .q     (fifo_overflow)
  );

endmodule
