// Resets of the core, pixel and ring domains, with the two soft resets.
module trg_resets (
  input  logic core_clk,
  input  logic pix_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic soft_core_reset,
  input  logic soft_link_reset,
  output logic core_chip_rst_n,
  output logic core_rst_n,
  output logic pix_rst_n,
  output logic ring_rst_n,
  output logic link_resync
);

  // core domain
  trg_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_chip_rst_n)
  );

  // soft_core_reset is a core register, already forced off in test mode, so
  // this reset also starts and ends on core_clk.
  assign core_rst_n = core_chip_rst_n & ~soft_core_reset;

  // pixel domain
  logic pix_reset_request_n;

  assign pix_reset_request_n = rst_n & ~soft_core_reset & ~soft_link_reset;

  trg_reset_sync u_pix_sync (
    .clk        (pix_clk),
    .rst_n      (pix_reset_request_n),
    .test_mode  (test_mode),
    .sync_rst_n (pix_rst_n)
  );

  // ring domain
  trg_reset_sync u_ring_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_rst_n)
  );

  // pixel link state in the core
  logic pix_running;
  logic pix_running_synced;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_running <= 1'b0;
    end else begin
      pix_running <= 1'b1;
    end
  end

  trg_sync u_pix_running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (pix_running),
    .q     (pix_running_synced)
  );

  // The soft bit raises link_resync in the cycle after the link reset starts,
  // before any stale word can leave the FIFO, and the synchronized pixel state
  // holds it until the pixel domain runs again.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_resync <= 1'b1;
    end else begin
      link_resync <= soft_link_reset | ~pix_running_synced;
    end
  end

endmodule
