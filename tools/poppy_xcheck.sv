`timescale 1ns / 1ps

// Four-state check: no control output unknown after reset
module trg_xcheck;

  logic core_clk = 1'b0;
  logic rst_n;
  logic pix_clk = 1'b0;
  logic [21:0] pix_data = '0;
  logic pix_frame = 1'b0;
  wire rec_clk;
  wire [7:0] rec_data;
  wire rec_valid;
  wire rec_trigger;
  logic ring_clk = 1'b0;
  logic ring_din = 1'b0;
  logic ring_latch = 1'b0;
  wire ring_dout;

  llucmajor_trg dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .pix_clk    (pix_clk),
    .pix_data   (pix_data),
    .pix_frame  (pix_frame),
    .rec_clk    (rec_clk),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_trigger(rec_trigger),
    .ring_clk   (ring_clk),
    .ring_din   (ring_din),
    .ring_latch (ring_latch),
    .ring_dout  (ring_dout),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // clocks
  always #3.7035 core_clk = ~core_clk;
  always #5.0 pix_clk = ~pix_clk;
  always #50.0 ring_clk = ~ring_clk;

  // checks from 100 ns into the first reset
  bit judging = 0;
  int checked = 0;
  int unknown = 0;
  int bytes = 0;
  int triggers = 0;

  always @(negedge core_clk) begin
    if (judging) begin
      checked++;
      if ($isunknown({rec_valid, rec_trigger, rec_clk, ring_dout})) begin
        unknown++;
        $error("unknown control output: rec_valid %b rec_trigger %b rec_clk %b ring_dout %b",
               rec_valid, rec_trigger, rec_clk, ring_dout);
      end
      if (rec_valid === 1'b1 && $isunknown(rec_data)) begin
        unknown++;
        $error("unknown rec_data %b while rec_valid", rec_data);
      end
    end
  end

  // the run must have sent a record and a trigger, or the check above proves little
  always @(negedge rec_clk) begin
    if (rec_valid === 1'b1)
      bytes++;
    if (rec_trigger === 1'b1)
      triggers++;
  end

  // one frame of 20 beats, driven 2 ns after each pix_clk edge
  task automatic frame(logic [19:0][21:0] columns);
    for (int c = 0; c < 20; c++) begin
      @(posedge pix_clk);
      #2.0;
      pix_frame = c == 0;
      pix_data = columns[c];
    end
  endtask

  // one ring request, most significant bit first, then the latch
  task automatic ring_request(logic [31:0] request);
    for (int b = 31; b >= 0; b--) begin
      @(posedge ring_clk);
      #20.0;
      ring_din = request[b];
      ring_latch = 1'b0;
    end
    @(posedge ring_clk);
    #20.0;
    ring_din = 1'b0;
    ring_latch = 1'b1;
    @(posedge ring_clk);
    #20.0;
    ring_latch = 1'b0;
  endtask

  logic [19:0][21:0] track;
  logic [19:0][21:0] empty;

  initial begin
    track = '0;
    empty = '0;
    for (int r = 3; r <= 9; r++)
      track[4][r] = 1'b1;
    for (int c = 8; c <= 13; c++)
      track[c][15] = 1'b1;

    // reset with every clock running; rst_n falls from unknown so that every asynchronous reset acts
    #1.0;
    rst_n = 1'b0;
    #100.0;
    judging = 1;
    #200.0;
    rst_n = 1'b1;

    // tracks, their records after expiry, and register reads while they run
    fork
      begin
        frame(track);
        frame(empty);
        frame(track);
        for (int i = 0; i < 22; i++)
          frame(empty);
      end
      begin
        ring_request({1'b0, 7'h7f, 24'h0});
        ring_request({1'b0, 7'h10, 24'h0});
        ring_request({1'b1, 7'h01, 24'h0006});
      end
    join

    // a core soft reset held from one latch to the next, then more traffic
    ring_request({1'b1, 7'h00, 24'h0103});
    ring_request({1'b1, 7'h00, 24'h0003});
    repeat (3) frame(track);
    repeat (16) frame(empty);
    #500.0;

    $display("%0d samples checked, %0d unknown, %0d record bytes, %0d triggers", checked, unknown, bytes, triggers);
    if (bytes < 16 || triggers == 0)
      $error("the run sent no record or no trigger");
    if (unknown == 0 && bytes >= 16 && triggers > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
