// ----------------------------------------------------------------------------
// cm_select.sv : two candidates of smallest offset magnitude
// ----------------------------------------------------------------------------

module cm_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic        scan_en,
  input  logic [11:0] fire,
  input  logic [47:0] offset,
  output logic        valid_out,
  output logic [15:0] cand,
  output logic        cand_toggle
);

  localparam int          PAIRS = 66;
  localparam logic [7:0]  NONE  = 8'hF0;

  // Position of the pair (lower, upper) in the upper triangle of the order
  function automatic int pair(input int lower, input int upper);
    return lower * (23 - lower) / 2 + upper - lower - 1;
  endfunction

  // Bit [i][j] is 1 when row j comes before row i
  function automatic logic [11:0][11:0] precedence(input logic [PAIRS-1:0] ahead_of, input logic [11:0] fired);
    logic [11:0][11:0] result;
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 12; j++) begin
        if (j < i) begin
          result[i][j] = ahead_of[pair(j, i)];
        end else if (j > i) begin
          result[i][j] = fired[j] & ~ahead_of[pair(i, j)];
        end else begin
          result[i][j] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Pairwise order and first row
  // --------------------------------------------------------------------------

  // A fired row comes before every row that did not fire. Between two fired
  // rows the smaller magnitude comes first, and the lower row on a tie. Only
  // the pairs with i < j are kept, because the other half follows from them.
  logic [11:0][2:0]  magnitude;
  logic [PAIRS-1:0]  ahead;
  logic [11:0][11:0] preceded;
  logic [11:0]       first;
  logic [PAIRS-1:0]  ahead_q;
  logic [11:0]       first_q;
  logic [11:0]       fire_q;
  logic [47:0]       offset_q;
  logic              order_valid;

  always_comb begin
    for (int r = 0; r < 12; r++) begin
      if (offset[4*r + 3]) begin
        magnitude[r] = 3'(-offset[4*r +: 3]);
      end else begin
        magnitude[r] = offset[4*r +: 3];
      end
    end

    for (int i = 0; i < 12; i++) begin
      for (int j = i + 1; j < 12; j++) begin
        ahead[pair(i, j)] = fire[i] & (~fire[j] | (magnitude[i] <= magnitude[j]));
      end
    end

    preceded = precedence(ahead, fire);

    for (int i = 0; i < 12; i++) begin
      first[i] = fire[i] & ~|preceded[i];
    end
  end

  logic clk_order;

  cm_clkgate u_cg_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_in),
    .scan_en (scan_en),
    .gclk    (clk_order)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= valid_in;
    end
  end

  always_ff @(posedge clk_order or negedge rst_n) begin
    if (!rst_n) begin
      ahead_q  <= '0;
      first_q  <= '0;
      fire_q   <= '0;
      offset_q <= '0;
    end else begin
      ahead_q  <= ahead;
      first_q  <= first;
      fire_q   <= fire;
      offset_q <= offset;
    end
  end

  // --------------------------------------------------------------------------
  // Second row and beats
  // --------------------------------------------------------------------------

  // The second row is the fired row whose only predecessor is the first row.
  logic [11:0][11:0] preceded_held;
  logic [11:0]       second;
  logic [7:0]        beat0;
  logic [7:0]        beat1;
  logic [15:0]       ranked;
  logic [15:0]       ranked_q;
  logic              rank_valid;

  always_comb begin
    preceded_held = precedence(ahead_q, fire_q);

    for (int i = 0; i < 12; i++) begin
      second[i] = fire_q[i] & ~first_q[i] & ~|(preceded_held[i] & ~first_q);
    end

    beat0 = 8'd0;
    beat1 = 8'd0;
    for (int i = 0; i < 12; i++) begin
      beat0 = beat0 | ({8{first_q[i]}} & {4'(i), offset_q[4*i +: 4]});
      beat1 = beat1 | ({8{second[i]}} & {4'(i), offset_q[4*i +: 4]});
    end

    ranked[7:0]  = |fire_q ? beat0 : NONE;
    ranked[15:8] = |second ? beat1 : NONE;
  end

  logic clk_rank;

  cm_clkgate u_cg_rank (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (order_valid),
    .scan_en (scan_en),
    .gclk    (clk_rank)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= order_valid;
    end
  end

  always_ff @(posedge clk_rank or negedge rst_n) begin
    if (!rst_n) begin
      ranked_q <= {NONE, NONE};
    end else begin
      ranked_q <= ranked;
    end
  end

  // --------------------------------------------------------------------------
  // Output station toward the north pads
  // --------------------------------------------------------------------------

  logic clk_cand;

  cm_clkgate u_cg_cand (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rank_valid),
    .scan_en (scan_en),
    .gclk    (clk_cand)
  );

  // The toggle runs free with its own enable: the gate passes the first edge
  // after a reset whatever its enable, and a toggle must change once per
  // candidate pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out   <= 1'b0;
      cand_toggle <= 1'b0;
    end else begin
      valid_out <= rank_valid;
      if (rank_valid)
        cand_toggle <= ~cand_toggle;
    end
  end

  always_ff @(posedge clk_cand or negedge rst_n) begin
    if (!rst_n) begin
      cand <= {NONE, NONE};
    end else begin
      cand <= ranked_q;
    end
  end

endmodule
