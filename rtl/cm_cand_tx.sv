// ----------------------------------------------------------------------------
// cm_cand_tx.sv : candidate beats to the north pads
// ----------------------------------------------------------------------------

module cm_cand_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cand,
  input  logic        cand_toggle,
  input  logic        train,
  input  logic        paired,
  output logic [7:0]  cand_d
);

  localparam logic [7:0] IDLE   = 8'hF0;
  localparam logic [7:0] TRAIN0 = 8'hA5;
  localparam logic [7:0] TRAIN1 = 8'h5A;

  // --------------------------------------------------------------------------
  // Crossing arrival
  // --------------------------------------------------------------------------

  // cand and cand_toggle come from clk_core registers. clk_rd is clk_core
  // divided by two, so they are sampled directly.
  logic toggle_seen;
  logic arrival;

  assign arrival = paired & (cand_toggle ^ toggle_seen);

  // --------------------------------------------------------------------------
  // Beat phase
  // --------------------------------------------------------------------------

  // The phase runs free and is set by every arrival, so that the training
  // pattern keeps the beat 0 slot of the candidates.
  logic beat_one;
  logic pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      beat_one    <= 1'b0;
      pending     <= 1'b0;
    end else begin
      toggle_seen <= cand_toggle;
      beat_one    <= arrival | ~beat_one;
      pending     <= arrival;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // Beat 1 is read from cand one edge after beat 0, without a copy. The
  // select station holds cand for four core cycles and the arrival edge comes
  // at most two core cycles after it loads, so beat 1 has not changed yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_d <= IDLE;
    end else if (train) begin
      cand_d <= (beat_one & ~arrival) ? TRAIN1 : TRAIN0;
    end else if (arrival) begin
      cand_d <= cand[7:0];
    end else if (pending & paired) begin
      cand_d <= cand[15:8];
    end else begin
      cand_d <= IDLE;
    end
  end

endmodule
