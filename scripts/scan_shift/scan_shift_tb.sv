// Shift through the eight scan chains of the stitched netlist
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  // The shift clock's period in ns: 40 (25 MHz), or +period_ns=N for the test of the judgement
  // of the run with delays.
  real period_ns = 40.0;
  initial void'($value$plusargs("period_ns=%f", period_ns));
  localparam int PATTERN_BITS = 200;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [21:0] pix_data = '0;
  wire         rec_clk;
  wire  [7:0]  rec_data;
  wire         rec_valid;
  wire         rec_trigger;
  wire         ring_dout;

  // Pixel and ring clocks stay low, because test mode takes every domain onto core_clk.
  llucmajor_trg dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .pix_clk     (1'b0),
    .pix_data    (pix_data),
    .pix_frame   (1'b0),
    .rec_clk     (rec_clk),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_trigger (rec_trigger),
    .ring_clk    (1'b0),
    .ring_din    (1'b0),
    .ring_latch  (1'b0),
    .ring_dout   (ring_dout),
    .scan_en     (scan_en),
    .test_mode   (1'b1)
  );

  always #(period_ns * 0.5ns) core_clk = ~core_clk;

  int longest;
  bit pattern [CHAINS][PATTERN_BITS];
  int shifted [CHAINS];
  int errors [CHAINS];
  int failed_chains;
  int unknown_bits;
  bit capture;
  string captured [CHAINS];

  initial begin
    // patterns
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      shifted[chain] = -1;
      errors[chain] = 0;
      pattern[chain][0] = 1'b1;
      for (int i = 1; i < PATTERN_BITS; i++) begin
        pattern[chain][i] = 1'($urandom);
      end
    end

    // reset
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;

    // Zeros first flush the flip-flops that have no reset, and any longer chain.
    repeat (2 * longest + 8) @(negedge core_clk);

    // Each chain's pattern starts with a single one, whose first appearance at the
    // output gives the shifted length. Bit k of the pattern shows after the edge that
    // follows its length plus k edges.
    for (int edges = 1; edges <= 2 * longest + PATTERN_BITS; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pix_data[chain] = edges <= PATTERN_BITS ? pattern[chain][edges - 1] : 1'b0;
      end
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = rec_data[chain] ^ CHAIN_INVERTED[chain];
        if (shifted[chain] < 0) begin
          if (seen === 1'b1) begin
            shifted[chain] = edges;
          end else if (seen !== 1'b0) begin
            errors[chain]++;
          end
        end else if (edges - shifted[chain] < PATTERN_BITS && seen !== pattern[chain][edges - shifted[chain]]) begin
          errors[chain]++;
        end
      end
    end

    // +capture: random bits fill every chain, one capture edge with scan_en low takes the
    // working-mode logic's next state, and the shift out prints each chain's captured bits,
    // last flip-flop first, for a comparison with another run of the same netlist.
    capture = $test$plusargs("capture");
    unknown_bits = 0;
    if (capture) begin
      for (int edges = 0; edges < longest; edges++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          pix_data[chain] = 1'($urandom);
        end
        @(negedge core_clk);
      end
      scan_en = 1'b0;
      @(negedge core_clk);
      for (int edges = 0; edges < longest; edges++) begin
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (edges < CHAIN_LENGTH[chain]) begin
            case (rec_data[chain] ^ CHAIN_INVERTED[chain])
              1'b0: captured[chain] = {captured[chain], "0"};
              1'b1: captured[chain] = {captured[chain], "1"};
              default: begin
                captured[chain] = {captured[chain], "x"};
                unknown_bits++;
              end
            endcase
          end
          pix_data[chain] = 1'b0;
        end
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("capture chain %0d: %s", chain, captured[chain]);
      end
      $display("capture: %0d unknown bits shifted out", unknown_bits);
    end

    // results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifted[chain] != CHAIN_LENGTH[chain] || errors[chain] != 0) begin
        failed_chains++;
      end
      $display("chain %0d  traced %0d  shifted %0d  wrong bits %0d  %s", chain, CHAIN_LENGTH[chain],
               shifted[chain], errors[chain],
               shifted[chain] == CHAIN_LENGTH[chain] && errors[chain] == 0 ? "PASS" : "FAIL");
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
