// ----------------------------------------------------------------------------
// cm_majority.sv : OR masks and doublet and triplet majorities
// ----------------------------------------------------------------------------

module cm_majority (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic        scan_en,
  input  logic [47:0] dhits,
  input  logic [47:0] thits,
  input  logic [47:0] ormask_d,
  input  logic [47:0] ormask_t,
  output logic        valid_out,
  output logic [11:0] pivot,
  output logic [15:0] tmaj
);

  // --------------------------------------------------------------------------
  // OR masks
  // --------------------------------------------------------------------------

  // The top channel of a layer sees a zero above it, so its mask bit has no
  // effect.
  logic [3:0][11:0] doublet;
  logic [2:0][15:0] triplet;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      doublet[k] = dhits[12*k +: 12] | (ormask_d[12*k +: 12] & {1'b0, dhits[12*k + 1 +: 11]});
    end
    for (int k = 0; k < 3; k++) begin
      triplet[k] = thits[16*k +: 16] | (ormask_t[16*k +: 16] & {1'b0, thits[16*k + 1 +: 15]});
    end
  end

  // --------------------------------------------------------------------------
  // Majorities
  // --------------------------------------------------------------------------

  logic [11:0] three_of_four;
  logic [15:0] two_of_three;

  assign three_of_four = (doublet[0] & doublet[1] & doublet[2])
                       | (doublet[0] & doublet[1] & doublet[3])
                       | (doublet[0] & doublet[2] & doublet[3])
                       | (doublet[1] & doublet[2] & doublet[3]);

  assign two_of_three = (triplet[0] & triplet[1])
                      | (triplet[0] & triplet[2])
                      | (triplet[1] & triplet[2]);

  logic clk_load;

  cm_clkgate u_cg_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (clk_load)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk_load or negedge rst_n) begin
    if (!rst_n) begin
      pivot <= '0;
      tmaj  <= '0;
    end else begin
      pivot <= three_of_four;
      tmaj  <= two_of_three;
    end
  end

endmodule
