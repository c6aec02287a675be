// ----------------------------------------------------------------------------
// cm_revcode.sv : metal-programmable revision code
// ----------------------------------------------------------------------------

module cm_revcode #(
  parameter logic [7:0] VALUE = 8'h10
) (
  output logic [7:0] revision
);

  wire [7:0] high;
  wire [7:0] low;

  // Each bit has a tie-high and a tie-low cell placed side by side, and its
  // net joins one of them. A metal revision turns a bit by moving the net to
  // the other cell, so neither may be merged or optimized away.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    (* keep *) sg13g2_tiehi u_hi (
      .L_HI (high[i])
    );

    (* keep *) sg13g2_tielo u_lo (
      .L_LO (low[i])
    );

    assign revision[i] = VALUE[i] ? high[i] : low[i];
  end

endmodule
