// Behavioural model of the kit's tie-high cell for RTL simulation.
module TIEHIx1_ASAP7_75t_R (
  output H
);

  assign H = 1'b1;

endmodule
