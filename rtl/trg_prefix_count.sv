// Set bits at or below each position, as thermometer codes saturated at LIMIT.
module trg_prefix_count #(
  parameter int WIDTH = 22,
  parameter int LIMIT = 5
) (
  input  logic [WIDTH-1:0]            bits,
  output logic [WIDTH-1:0][LIMIT-1:0] at_least
);

  localparam int LEVELS = $clog2(WIDTH);

  typedef logic [LIMIT-1:0] count_t;

  // Bit n-1 of a code says that at least n bits are set.
  function automatic count_t merge(input count_t low, input count_t high);
    logic [LIMIT:0] l;
    logic [LIMIT:0] h;
    count_t         sum;
    l = {low, 1'b1};
    h = {high, 1'b1};
    for (int n = 1; n <= LIMIT; n++) begin
      sum[n-1] = 1'b0;
      for (int a = 0; a <= n; a++) begin
        sum[n-1] = sum[n-1] | (l[a] & h[n-a]);
      end
    end
    return sum;
  endfunction

  count_t count [LEVELS+1][WIDTH];

  // Sklansky prefix
  always_comb begin
    for (int r = 0; r < WIDTH; r++) begin
      count[0][r] = count_t'(bits[r]);
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int r = 0; r < WIDTH; r++) begin
        if (((r >> l) & 1) == 1) begin
          count[l+1][r] = merge(count[l][((r >> l) << l) - 1], count[l][r]);
        end else begin
          count[l+1][r] = count[l][r];
        end
      end
    end
    for (int r = 0; r < WIDTH; r++) begin
      at_least[r] = count[LEVELS][r];
    end
  end

endmodule
