// Track condition on one record
module trg_track_test
  import trg_pkg::*;
(
  input  record_t    record,
  input  logic [9:0] min_pixels,
  input  logic [5:0] min_span,
  output logic       holds
);

  logic [5:0] lo [3];
  logic [5:0] hi [3];
  logic [7:0] tlo [3];
  logic [7:0] thi [3];

  assign lo = '{record.lo0, record.lo1, record.lo2};
  assign hi = '{record.hi0, record.hi1, record.hi2};
  assign tlo = '{record.tlo0, record.tlo1, record.tlo2};
  assign thi = '{record.thi0, record.thi1, record.thi2};

  // Each axis is judged before the long axis is known, to keep the path short.
  logic [5:0] span [3];
  logic [2:0] axis_passes;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      span[k] = hi[k] - lo[k];
      axis_passes[k] = ({1'b0, span[k]} + 7'd1 >= {1'b0, min_span})
                    && ((tlo[k] == record.first) || (thi[k] == record.first));
    end
  end

  // long axis, lowest index on a tie
  logic axis0_longest;
  logic axis1_longer_than_axis2;
  logic long_axis_passes;

  assign axis0_longest = (span[0] >= span[1]) && (span[0] >= span[2]);
  assign axis1_longer_than_axis2 = span[1] >= span[2];

  always_comb begin
    if (axis0_longest) begin
      long_axis_passes = axis_passes[0];
    end else if (axis1_longer_than_axis2) begin
      long_axis_passes = axis_passes[1];
    end else begin
      long_axis_passes = axis_passes[2];
    end
  end

  assign holds = (record.count >= min_pixels) && long_axis_passes;

endmodule
