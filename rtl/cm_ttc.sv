// ----------------------------------------------------------------------------
// cm_ttc.sv : bus pairing, read phase, slip check and BCID
// ----------------------------------------------------------------------------

module cm_ttc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        d_new_valid,
  input  logic [1:0]  d_new_idx,
  input  logic        d_new_mark,
  input  logic        d_locked,
  input  logic        d_frame_err,
  input  logic        t_new_valid,
  input  logic [1:0]  t_new_idx,
  input  logic        t_new_mark,
  input  logic        t_locked,
  input  logic [1:0]  read_delay,
  input  logic        rd_phase,
  input  logic        d_rd_valid,
  input  logic        d_rd_l1a,
  input  logic        d_rd_bcr,
  output logic        d_rd_en,
  output logic [1:0]  d_rd_idx,
  output logic        t_rd_en,
  output logic [1:0]  t_rd_idx,
  output logic        paired,
  output logic        paired_rd,
  output logic        d_slip,
  output logic        t_slip,
  output logic [11:0] bcid,
  output logic        l1a
);

  localparam int DOUBLET = 0;
  localparam int TRIPLET = 1;

  logic       paired_q;
  logic       pair_now;
  logic       unpair_now;
  logic       unpaired_q;
  logic       lost;

  // A frame error or a lost lock ends pairing by itself and is not a slip
  assign lost = d_frame_err | ~d_locked | ~t_locked;

  // --------------------------------------------------------------------------
  // Crossing phase
  // --------------------------------------------------------------------------

  logic [1:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Arrivals per bus
  // --------------------------------------------------------------------------

  logic [1:0]      arrival;
  logic [1:0][1:0] arrival_idx;
  logic [1:0]      arrival_mark;

  assign arrival      = {t_new_valid, d_new_valid};
  assign arrival_idx  = {t_new_idx, d_new_idx};
  assign arrival_mark = {t_new_mark, d_new_mark};

  // Each bus keeps the phase and index of its last arrival. While paired the
  // phase is held, and every arrival must come within one cycle of it, once a
  // crossing and with the next index.
  logic [1:0][1:0] last_phase_q;
  logic [1:0][1:0] last_idx_q;
  logic [1:0]      got_q;
  logic [1:0]      slip_now;

  // Marked entry of each bus, live for the 7 cycles after its arrival
  logic [1:0]      mark_live_q;
  logic [1:0][2:0] mark_age_q;
  logic [1:0][1:0] mark_idx_q;

  for (genvar b = 0; b < 2; b++) begin : g_bus

    logic [1:0] offset;
    logic       window_end;
    logic       window_out;
    logic       bad_arrival;
    logic       missing;

    assign offset      = phase_q - last_phase_q[b];
    assign window_end  = offset == 2'd1;
    assign window_out  = offset == 2'd2;
    assign bad_arrival = window_out | got_q[b] | (arrival_idx[b] != last_idx_q[b] + 2'd1);
    assign missing     = window_end & ~got_q[b];
    assign slip_now[b] = paired_q & ~lost & (arrival[b] ? bad_arrival : missing);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_phase_q[b] <= 2'd0;
        last_idx_q[b]   <= 2'd0;
        got_q[b]        <= 1'b0;
      end else begin
        if (arrival[b]) begin
          last_idx_q[b] <= arrival_idx[b];
        end
        if (arrival[b] && !paired_q) begin
          last_phase_q[b] <= phase_q;
        end
        if (arrival[b]) begin
          got_q[b] <= 1'b1;
        end else if (window_out) begin
          got_q[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mark_live_q[b] <= 1'b0;
        mark_age_q[b]  <= 3'd0;
        mark_idx_q[b]  <= 2'd0;
      end else if (arrival[b] && arrival_mark[b]) begin
        mark_live_q[b] <= 1'b1;
        mark_age_q[b]  <= 3'd1;
        mark_idx_q[b]  <= arrival_idx[b];
      end else if (mark_live_q[b]) begin
        mark_live_q[b] <= mark_age_q[b] != 3'd7;
        mark_age_q[b]  <= mark_age_q[b] + 3'd1;
      end
    end

  end

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  // The BCR entry and the marker entry must arrive within 8 cycles of each
  // other, so that the earlier one is read before its slot is written again.
  logic       d_mark_now;
  logic       t_mark_now;
  logic [1:0] d_pair_idx;
  logic [1:0] t_pair_idx;

  assign d_mark_now = d_new_valid & d_new_mark;
  assign t_mark_now = t_new_valid & t_new_mark;
  assign pair_now   = ~paired_q & ~lost & ~unpaired_q
                    & ((d_mark_now & (t_mark_now | mark_live_q[TRIPLET]))
                    |  (t_mark_now & mark_live_q[DOUBLET]));
  assign d_pair_idx = d_mark_now ? d_new_idx : mark_idx_q[DOUBLET];
  assign t_pair_idx = t_mark_now ? t_new_idx : mark_idx_q[TRIPLET];
  assign unpair_now = paired_q & (lost | (|slip_now));

  // Pairing stays off for at least two core cycles, so that every loss is
  // seen at a clk_rd edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_q   <= 1'b0;
      unpaired_q <= 1'b0;
    end else begin
      paired_q   <= pair_now | (paired_q & ~unpair_now);
      unpaired_q <= unpair_now;
    end
  end

  assign paired = paired_q;

  // Copy for the clk_rd domain, changed only on falling clk_rd edges so that
  // simulation and timing agree on which rising edge takes it
  logic paired_rd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_rd_q <= 1'b0;
    end else if (rd_phase) begin
      paired_rd_q <= paired_q;
    end
  end

  assign paired_rd = paired_rd_q;

  // --------------------------------------------------------------------------
  // Read sequencing
  // --------------------------------------------------------------------------

  // The later marked entry arrived in this cycle. Both are read one cycle
  // later plus the read delay, and every four cycles after that. The read is
  // kept in the core cycles in which clk_rd is high, and moves one cycle later
  // where needed: the selection output then changes on a falling edge of
  // clk_rd and is taken by the next rising one, with no race between the two
  // clocks in simulation. The enable is registered one cycle ahead, so it
  // reaches both captures from a flop.
  logic       rd_en_q;
  logic [1:0] read_count_q;
  logic [1:0] d_rd_idx_q;
  logic [1:0] t_rd_idx_q;
  logic       phase_fix;
  logic [2:0] first_delay;
  logic       rd_en_d;

  assign phase_fix   = rd_phase ^ read_delay[0];
  assign first_delay = 3'd1 + 3'(read_delay) + 3'(phase_fix);
  assign rd_en_d     = pair_now ? (first_delay == 3'd1)
                                : paired_q & ~unpair_now & (read_count_q == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q      <= 1'b0;
      read_count_q <= 2'd0;
      d_rd_idx_q   <= 2'd0;
      t_rd_idx_q   <= 2'd0;
    end else begin
      rd_en_q <= rd_en_d;
      if (pair_now) begin
        read_count_q <= 2'(first_delay - 3'd2);
      end else begin
        read_count_q <= read_count_q - 2'd1;
      end
      if (pair_now) begin
        d_rd_idx_q <= d_pair_idx;
        t_rd_idx_q <= t_pair_idx;
      end else if (rd_en_q) begin
        d_rd_idx_q <= d_rd_idx_q + 2'd1;
        t_rd_idx_q <= t_rd_idx_q + 2'd1;
      end
    end
  end

  assign d_rd_en  = rd_en_q;
  assign t_rd_en  = rd_en_q;
  assign d_rd_idx = d_rd_idx_q;
  assign t_rd_idx = t_rd_idx_q;

  // --------------------------------------------------------------------------
  // Slip pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_slip <= 1'b0;
      t_slip <= 1'b0;
    end else begin
      d_slip <= slip_now[DOUBLET];
      t_slip <= slip_now[TRIPLET];
    end
  end

  // --------------------------------------------------------------------------
  // BCID and L1A
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcid <= 12'd0;
      l1a  <= 1'b0;
    end else if (d_rd_valid) begin
      bcid <= d_rd_bcr ? 12'd0 : bcid + 12'd1;
      l1a  <= d_rd_l1a;
    end
  end

endmodule
