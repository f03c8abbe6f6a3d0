// Bond pad over each pad cell, with no function, for the gate-level run with delays
module bondpad_70x70 (
  inout wire pad
);

endmodule
