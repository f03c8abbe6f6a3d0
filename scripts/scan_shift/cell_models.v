// Kit cells that the models written from Liberty leave out

// Clock gate with test enable
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// Bond pad over each pad cell, with no function
module bondpad_70x70 (
  inout wire pad
);

endmodule
