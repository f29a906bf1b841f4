// One metal revision bit, read from one of two tie cells of opposite value.
module wou_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both ties stay in the netlist and the layout, side by side, so that a
  // metal-only change can flip the bit by moving its load to the other net.
  /* verilator lint_off UNUSEDSIGNAL */
  logic tie_high;
  logic tie_low;
  /* verilator lint_on UNUSEDSIGNAL */

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
