// ----------------------------------------------------------------------------
// cm_matrix.sv : coincidence matrix of twelve pivot rows
// ----------------------------------------------------------------------------

module cm_matrix #(
  parameter int WINDOW = 7                    // offsets -WINDOW to +WINDOW, 5 to 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic        scan_en,
  input  logic [11:0] pivot,
  input  logic [15:0] tmaj,
  input  logic [47:0] center,
  output logic        valid_out,
  output logic [11:0] fire,
  output logic [47:0] offset
);

  localparam int SPAN  = 2 * WINDOW + 1;
  localparam int WIDTH = 16 + 2 * WINDOW;

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  // Bit k of a row's window is triplet channel (centre + k - WINDOW), and the
  // zeros on either side stand for channels off the layer.
  logic [WIDTH-1:0]          padded;
  logic [11:0][SPAN-1:0]     window;
  logic [11:0][SPAN-1:0]     window_q;
  logic [11:0]               pivot_q;
  logic                      window_valid;

  assign padded = {{WINDOW{1'b0}}, tmaj, {WINDOW{1'b0}}};

  always_comb begin
    for (int r = 0; r < 12; r++) begin
      window[r] = SPAN'(padded >> center[4*r +: 4]);
    end
  end

  logic clk_window;

  cm_clkgate u_cg_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (clk_window)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= valid_in;
    end
  end

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      pivot_q  <= '0;
    end else begin
      window_q <= window;
      pivot_q  <= pivot;
    end
  end

  // --------------------------------------------------------------------------
  // Nearest hit per row
  // --------------------------------------------------------------------------

  // Scan from the edge of the window inwards, so that a smaller magnitude
  // overwrites a larger one and -d overwrites +d.
  logic [11:0][3:0] nearest;
  logic [11:0]      seen;

  always_comb begin
    for (int r = 0; r < 12; r++) begin
      nearest[r] = 4'd0;
      for (int d = WINDOW; d >= 1; d--) begin
        if (window_q[r][WINDOW + d]) begin
          nearest[r] = 4'(d);
        end
        if (window_q[r][WINDOW - d]) begin
          nearest[r] = 4'(-d);
        end
      end
      if (window_q[r][WINDOW]) begin
        nearest[r] = 4'd0;
      end
      seen[r] = |window_q[r];
    end
  end

  logic clk_result;

  cm_clkgate u_cg_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (window_valid),
    .scan_en (scan_en),
    .gclk    (clk_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= window_valid;
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      fire   <= '0;
      offset <= '0;
    end else begin
      fire   <= pivot_q & seen;
      offset <= nearest;
    end
  end

endmodule
