// ----------------------------------------------------------------------------
// cm_align.sv : channel masks and per-layer crossing delay
// ----------------------------------------------------------------------------

module cm_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic        paired,
  input  logic        scan_en,
  input  logic [47:0] dhits,
  input  logic [47:0] thits,
  input  logic [47:0] mask_d,
  input  logic [47:0] mask_t,
  input  logic [13:0] align,
  output logic        valid_out,
  output logic [47:0] dhits_a,
  output logic [47:0] thits_a
);

  // Layers D0 to D3 and T0 to T2 in one vector
  localparam int BASE     [7] = '{0, 12, 24, 36, 48, 64, 80};
  localparam int CHANNELS [7] = '{12, 12, 12, 12, 16, 16, 16};

  // --------------------------------------------------------------------------
  // Masks
  // --------------------------------------------------------------------------

  logic [95:0] masked;

  assign masked = {thits & ~mask_t, dhits & ~mask_d};

  // --------------------------------------------------------------------------
  // History of the last three crossings
  // --------------------------------------------------------------------------

  // The history is cleared while unpaired, so that crossings from before
  // pairing read as empty.
  logic [2:0][95:0] history;
  logic             clk_history;

  cm_clkgate u_cg_history (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_in | ~paired),
    .scan_en (scan_en),
    .gclk    (clk_history)
  );

  always_ff @(posedge clk_history or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (!paired) begin
      history <= '0;
    end else begin
      history <= {history[1:0], masked};
    end
  end

  // --------------------------------------------------------------------------
  // Delay select
  // --------------------------------------------------------------------------

  logic [95:0] aligned;

  for (genvar layer = 0; layer < 7; layer++) begin : g_layer
    localparam int LOW = BASE[layer];
    localparam int N   = CHANNELS[layer];

    logic [3:0][N-1:0] choice;

    assign choice = {history[2][LOW +: N], history[1][LOW +: N], history[0][LOW +: N], masked[LOW +: N]};
    assign aligned[LOW +: N] = choice[align[2*layer +: 2]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  logic clk_load;

  cm_clkgate u_cg_load (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (clk_load)
  );

  always_ff @(posedge clk_load or negedge rst_n) begin
    if (!rst_n) begin
      dhits_a <= '0;
      thits_a <= '0;
    end else begin
      dhits_a <= aligned[47:0];
      thits_a <= aligned[95:48];
    end
  end

endmodule
