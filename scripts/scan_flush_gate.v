// ----------------------------------------------------------------------------
// scan_flush_gate.v : clock gate model for the scan flush
// ----------------------------------------------------------------------------

// The kit's Liberty gives the latch-based gate no function, so reading it
// leaves no model. The latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
