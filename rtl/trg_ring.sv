// Register ring: the ring_clk shift register and its handshake with the core.
// Between latches the 32-bit shift register moves towards bit 31 on each
// ring_clk edge. A latch edge copies the request into a holding register,
// toggles the request flag and loads the response to the previous request. The
// core executes a request when the synchronized toggle changes, writing in one
// cycle and reading back in the next, and answers with a toggle of its own.
module trg_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_clk,
  input  logic       core_chip_rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       ring_din,
  input  logic       ring_latch,
  output logic       ring_dout,
  output logic       soft_core_reset,
  output logic       soft_link_reset,
  output logic       trigger_enable,
  output logic       output_enable,
  output logic [9:0] track_min_pixels,
  output logic [5:0] track_min_span,
  input  logic [8:0] free_count,
  input  logic       fifo_overflow,
  input  logic       ev_frame,
  input  logic [2:0] ev_runs_kept,
  input  logic [2:0] ev_runs_dropped,
  input  logic [2:0] ev_labels_exhausted,
  input  logic [3:0] ev_eq_dropped,
  input  logic       ev_column_dropped,
  input  logic       ev_trigger,
  input  logic       ev_record_sent,
  input  logic       ev_record_dropped,
  input  logic       ev_entry_retired
);

  logic [31:0] shift;
  logic        request_write;
  logic [6:0]  request_address;
  logic [9:0]  request_data;
  logic        request_toggle;
  logic        request_toggle_synced;
  logic        request_seen;
  logic        execute;
  logic        respond;
  logic        response_toggle;
  logic        response_toggle_synced;
  logic        response_ready;
  logic        response_write;
  logic [6:0]  response_address;
  logic [15:0] response_data;
  logic [15:0] read_data;

  // shift register and request
  // The response crosses from the core without a synchronizer of its own. It
  // is loaded only once the response toggle has come through two stages, and
  // the core holds it until the next request. A latch that comes earlier loads
  // zero.
  assign response_ready = response_toggle_synced == request_toggle;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_toggle <= 1'b0;
    end else if (ring_latch) begin
      request_write <= shift[31];
      request_address <= shift[30:24];
      request_data <= shift[9:0];
      request_toggle <= ~request_toggle;
      shift <= response_ready ? {response_write, response_address, 8'h00, response_data} : 32'h0;
    end else begin
      shift <= {shift[30:0], ring_din};
    end
  end

  assign ring_dout = shift[31];

  trg_sync u_response_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (response_toggle),
    .q     (response_toggle_synced)
  );

  // request in the core
  // The core reads the request registers of the ring domain directly. They
  // hold still from one latch to the next, and the core only looks at them
  // after the request toggle has come through two stages.
  trg_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_chip_rst_n),
    .d     (request_toggle),
    .q     (request_toggle_synced)
  );

  assign execute = request_toggle_synced != request_seen;

  always_ff @(posedge core_clk or negedge core_chip_rst_n) begin
    if (!core_chip_rst_n) begin
      request_seen <= 1'b0;
      respond <= 1'b0;
      response_toggle <= 1'b0;
      response_write <= 1'b0;
      response_address <= '0;
      response_data <= '0;
    end else begin
      request_seen <= request_toggle_synced;
      respond <= execute;
      if (respond) begin
        response_toggle <= ~response_toggle;
        response_write <= request_write;
        response_address <= request_address;
        response_data <= read_data;
      end
    end
  end

  // registers
  trg_registers u_registers (
    .clk                 (core_clk),
    .chip_rst_n          (core_chip_rst_n),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .write_enable        (execute & request_write),
    .address             (request_address),
    .write_data          (request_data),
    .read_data           (read_data),
    .soft_core_reset     (soft_core_reset),
    .soft_link_reset     (soft_link_reset),
    .trigger_enable      (trigger_enable),
    .output_enable       (output_enable),
    .track_min_pixels    (track_min_pixels),
    .track_min_span      (track_min_span),
    .free_count          (free_count),
    .fifo_overflow       (fifo_overflow),
    .ev_frame            (ev_frame),
    .ev_runs_kept        (ev_runs_kept),
    .ev_runs_dropped     (ev_runs_dropped),
    .ev_labels_exhausted (ev_labels_exhausted),
    .ev_eq_dropped       (ev_eq_dropped),
    .ev_column_dropped   (ev_column_dropped),
    .ev_trigger          (ev_trigger),
    .ev_record_sent      (ev_record_sent),
    .ev_record_dropped   (ev_record_dropped),
    .ev_entry_retired    (ev_entry_retired)
  );

endmodule
