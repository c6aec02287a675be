// ----------------------------------------------------------------------------
// cm_clkgate.sv : clock gate on the kit's latch-based cell
// ----------------------------------------------------------------------------

module cm_clkgate (
  input  wire clk,
  input  wire rst_n,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  // The gate stays open while its domain is in reset, so the registers
  // behind it see clock edges in reset as the free-running ones do, and a
  // simulation clears them even where the domain reset starts low and never
  // falls. The reset reaches the gate through a register of its own, so
  // that the enable path starts at the gate's clock and not at the reset
  // tree. scan_en opens the gate, so that every chain shifts.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~running),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
