// ----------------------------------------------------------------------------
// cm_decluster.sv : cluster centres of the seven hit layers
// ----------------------------------------------------------------------------

module cm_decluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic        scan_en,
  input  logic [47:0] dhits,
  input  logic [47:0] thits,
  input  logic [2:0]  max_cluster,
  output logic        valid_out,
  output logic [47:0] dhits_c,
  output logic [47:0] thits_c
);

  // Layers D0 to D3 and T0 to T2 in one vector
  localparam int BASE     [7] = '{0, 12, 24, 36, 48, 64, 80};
  localparam int CHANNELS [7] = '{12, 12, 12, 12, 16, 16, 16};

  logic [95:0] hits;
  logic [95:0] centres;
  logic [6:0]  allowed;

  assign hits = {thits, dhits};

  // Widths kept
  always_comb begin
    for (int w = 1; w <= 7; w++) begin
      allowed[w-1] = max_cluster >= 3'(w);
    end
  end

  // --------------------------------------------------------------------------
  // Cluster centres
  // --------------------------------------------------------------------------

  // Channel i is a centre when a cluster of width w starts at
  // i - floor((w - 1) / 2). The cluster must be bounded by an empty channel
  // or the layer edge on both sides, which the zero padding provides.
  for (genvar layer = 0; layer < 7; layer++) begin : g_layer
    localparam int N = CHANNELS[layer];

    logic [N+1:0] bounded;

    assign bounded = {1'b0, hits[BASE[layer] +: N], 1'b0};

    for (genvar i = 0; i < N; i++) begin : g_channel
      logic [6:0] cluster;

      for (genvar w = 1; w <= 7; w++) begin : g_width
        localparam int START = i - (w - 1) / 2;

        if (START >= 0 && START + w <= N) begin : g_run
          assign cluster[w-1] = ~bounded[START] & (&bounded[START + 1 +: w]) & ~bounded[START + w + 1];
        end else begin : g_edge
          assign cluster[w-1] = 1'b0;
        end
      end

      assign centres[BASE[layer] + i] = |(cluster & allowed);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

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
      dhits_c <= '0;
      thits_c <= '0;
    end else if (max_cluster == 3'd0) begin
      dhits_c <= dhits;
      thits_c <= thits;
    end else begin
      dhits_c <= centres[47:0];
      thits_c <= centres[95:48];
    end
  end

endmodule
