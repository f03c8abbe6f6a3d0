// Index of the lowest set bit of a 256-bit vector
module trg_find_lowest (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index
);

  // Bit 3 of a quad is the answer whenever bits 2:0 are clear, so it is not an input.
  function automatic logic [1:0] lowest_of_four(input logic [2:0] value);
    logic [1:0] result;
    result[0] = ~value[0] & (value[1] | ~value[2]);
    result[1] = ~value[0] & ~value[1];
    return result;
  endfunction

  function automatic logic [3:0] lowest_of_sixteen(input logic [14:0] value);
    logic [2:0] quad_any;
    logic [1:0] quad_index [4];
    logic [1:0] quad;
    for (int q = 0; q < 4; q++) begin
      quad_index[q] = lowest_of_four(value[4*q +: 3]);
    end
    for (int q = 0; q < 3; q++) begin
      quad_any[q] = |value[4*q +: 4];
    end
    quad = lowest_of_four(quad_any);
    return {quad, quad_index[quad]};
  endfunction

  // all groups in parallel
  logic [15:0] group_any;
  logic [3:0]  group_index [16];
  logic [3:0]  group;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_index[g] = lowest_of_sixteen(bits[16*g +: 15]);
    end
  end

  // lowest group with a set bit
  assign group = lowest_of_sixteen(group_any[14:0]);
  assign found = |group_any;
  assign index = {group, group_index[group]};

endmodule
