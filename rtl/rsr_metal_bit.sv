// One bit of the metal revision, taken from a tie-high and tie-low pair.
module rsr_metal_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells stay in the layout and only one drives the bit, so a later
  // revision flips the bit by moving its wire to the other cell in metal.
  sg13g2_tiehi u_tie_high (
    .L_HI (high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
