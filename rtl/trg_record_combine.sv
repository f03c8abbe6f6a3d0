// Combination of up to three records, oldest first
module trg_record_combine
  import trg_pkg::*;
(
  input  logic [7:0] now,
  input  record_t oldest,
  input  record_t middle,
  input  logic    middle_valid,
  input  record_t newest,
  input  logic    newest_valid,
  output record_t combined
);

  // Frame order by age, (now - x) mod 256, the larger age being earlier. Every
  // frame in an operand lies at or before now, the operation's frame. A frame
  // above now was reached before the frame number last wrapped, so it is
  // older than any frame at or below now; within each side the smaller number
  // is the older.
  function automatic logic earlier(input logic [7:0] x, input logic [7:0] y);
    logic x_wrapped;
    logic y_wrapped;
    x_wrapped = x > now;
    y_wrapped = y > now;
    return (x_wrapped == y_wrapped) ? (x < y) : x_wrapped;
  endfunction

  // new low end wins
  function automatic logic lower(input logic [5:0] a, input logic [7:0] a_time,
                                 input logic [5:0] b, input logic [7:0] b_time);
    return (b < a) || ((b == a) && earlier(b_time, a_time));
  endfunction

  // new high end wins
  function automatic logic higher(input logic [5:0] a, input logic [7:0] a_time,
                                  input logic [5:0] b, input logic [7:0] b_time);
    return (b > a) || ((b == a) && earlier(b_time, a_time));
  endfunction

  // The result equals combine(combine(oldest, middle), newest), but the three
  // pairwise comparisons of each field are made side by side and the winner is
  // chosen after them, so a late operand meets only one compare.
  function automatic logic [1:0] winner(input logic middle_beats_oldest,
                                        input logic newest_beats_oldest,
                                        input logic newest_beats_middle);
    logic take_middle;
    logic take_newest;
    take_middle = middle_valid && middle_beats_oldest;
    take_newest = newest_valid && (take_middle ? newest_beats_middle : newest_beats_oldest);
    if (take_newest) begin
      return 2'd2;
    end else if (take_middle) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  // axis fields as arrays
  logic [5:0] lo [3][3];
  logic [5:0] hi [3][3];
  logic [7:0] tlo [3][3];
  logic [7:0] thi [3][3];

  assign lo[0] = '{oldest.lo0, oldest.lo1, oldest.lo2};
  assign lo[1] = '{middle.lo0, middle.lo1, middle.lo2};
  assign lo[2] = '{newest.lo0, newest.lo1, newest.lo2};
  assign hi[0] = '{oldest.hi0, oldest.hi1, oldest.hi2};
  assign hi[1] = '{middle.hi0, middle.hi1, middle.hi2};
  assign hi[2] = '{newest.hi0, newest.hi1, newest.hi2};
  assign tlo[0] = '{oldest.tlo0, oldest.tlo1, oldest.tlo2};
  assign tlo[1] = '{middle.tlo0, middle.tlo1, middle.tlo2};
  assign tlo[2] = '{newest.tlo0, newest.tlo1, newest.tlo2};
  assign thi[0] = '{oldest.thi0, oldest.thi1, oldest.thi2};
  assign thi[1] = '{middle.thi0, middle.thi1, middle.thi2};
  assign thi[2] = '{newest.thi0, newest.thi1, newest.thi2};

  // extents and the frames that reached them
  logic [5:0] lo_out [3];
  logic [5:0] hi_out [3];
  logic [7:0] tlo_out [3];
  logic [7:0] thi_out [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] low_winner;
      logic [1:0] high_winner;
      low_winner = winner(lower(lo[0][k], tlo[0][k], lo[1][k], tlo[1][k]),
                          lower(lo[0][k], tlo[0][k], lo[2][k], tlo[2][k]),
                          lower(lo[1][k], tlo[1][k], lo[2][k], tlo[2][k]));
      high_winner = winner(higher(hi[0][k], thi[0][k], hi[1][k], thi[1][k]),
                           higher(hi[0][k], thi[0][k], hi[2][k], thi[2][k]),
                           higher(hi[1][k], thi[1][k], hi[2][k], thi[2][k]));
      lo_out[k] = lo[low_winner][k];
      tlo_out[k] = tlo[low_winner][k];
      hi_out[k] = hi[high_winner][k];
      thi_out[k] = thi[high_winner][k];
    end
  end

  // first and last frame
  logic [7:0] first_frame [3];
  logic [7:0] last_frame [3];
  logic [1:0] first_winner;
  logic [1:0] last_winner;

  assign first_frame = '{oldest.first, middle.first, newest.first};
  assign last_frame = '{oldest.last, middle.last, newest.last};
  assign first_winner = winner(earlier(middle.first, oldest.first),
                               earlier(newest.first, oldest.first),
                               earlier(newest.first, middle.first));
  assign last_winner = winner(earlier(oldest.last, middle.last),
                              earlier(oldest.last, newest.last),
                              earlier(middle.last, newest.last));

  // saturating pixel count
  logic [11:0] count_sum;

  assign count_sum = {2'b00, oldest.count}
                   + (middle_valid ? {2'b00, middle.count} : 12'd0)
                   + (newest_valid ? {2'b00, newest.count} : 12'd0);

  always_comb begin
    combined = oldest;
    combined.zero = '0;
    combined.count = (count_sum[11:10] != 2'b00) ? 10'd1023 : count_sum[9:0];
    combined.first = first_frame[first_winner];
    combined.last = last_frame[last_winner];
    combined.lo0 = lo_out[0];
    combined.hi0 = hi_out[0];
    combined.lo1 = lo_out[1];
    combined.hi1 = hi_out[1];
    combined.lo2 = lo_out[2];
    combined.hi2 = hi_out[2];
    combined.tlo0 = tlo_out[0];
    combined.thi0 = thi_out[0];
    combined.tlo1 = tlo_out[1];
    combined.thi1 = thi_out[1];
    combined.tlo2 = tlo_out[2];
    combined.thi2 = thi_out[2];
    combined.fired = oldest.fired || (middle_valid && middle.fired) || (newest_valid && newest.fired);
  end

endmodule
