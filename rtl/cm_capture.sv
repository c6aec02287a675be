// ----------------------------------------------------------------------------
// cm_capture.sv : hit bus framing and elastic buffer
// ----------------------------------------------------------------------------

module cm_capture #(
  parameter int TRIPLET = 0
) (
  input  logic        bus_clk,
  input  logic        bus_rst_n,
  input  logic [23:0] bus_d,
  // Tied to 0 and not read in the triplet capture, which has no control lines
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  bus_ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [1:0]  rd_idx,
  input  logic        drop_lock,
  output logic        rd_valid,
  output logic [47:0] rd_hits,
  output logic        rd_l1a,
  output logic        rd_bcr,
  output logic        new_valid,
  output logic [1:0]  new_idx,
  output logic        new_mark,
  output logic        locked,
  output logic        frame_err
);

  // Triplet training beats
  localparam logic [23:0] PATTERN_P0 = 24'h5AF0C3;
  localparam logic [23:0] PATTERN_P1 = 24'hA50F3C;
  localparam logic [23:0] PATTERN_PM = 24'h3CA50F;

  // ==========================================================================
  // Bus side
  // ==========================================================================

  logic [23:0] beat_q;
  logic        beat1_q;
  logic        framed_q;
  logic        drop_bus;

  logic        write;
  logic        entry_flag_in;
  logic        entry_mark_in;
  logic        framed_d;
  logic        beat1_d;

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      beat_q <= '0;
    end else begin
      beat_q <= bus_d;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // beat1_q is set when the next edge captures beat 1. The entry is written
  // on that edge straight from the bus, with beat 0 from beat_q. Both buses
  // frame at least one beat before their first write, so the synchronized
  // lock is never later than the first entry.
  generate
    if (TRIPLET != 0) begin : g_triplet

      logic training;
      logic marker;

      assign training      = (beat_q == PATTERN_P0) & ((bus_d == PATTERN_P1) | (bus_d == PATTERN_PM));
      assign marker        = (beat_q == PATTERN_P0) & (bus_d == PATTERN_PM);
      assign write         = framed_q & beat1_q;
      assign framed_d      = ~drop_bus & (framed_q | training);
      assign beat1_d       = framed_q & ~beat1_q;
      assign entry_flag_in = training;
      assign entry_mark_in = marker;
      assign frame_err     = 1'b0;

    end else begin : g_doublet

      // The BCR seen at the previous beat resets to 1, so that a BCR crossing
      // already under way when the reset ends is not taken as a frame.
      logic [1:0] ctl_q;
      logic       bcr_first;

      always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
          ctl_q <= 2'b01;
        end else begin
          ctl_q <= bus_ctl;
        end
      end

      assign bcr_first     = bus_ctl[0] & ~ctl_q[0];
      assign write         = framed_q & beat1_q & ~bcr_first;
      assign framed_d      = ~drop_bus & (framed_q | bcr_first);
      assign beat1_d       = bcr_first | (framed_q & ~beat1_q);
      assign entry_flag_in = ctl_q[1];
      assign entry_mark_in = ctl_q[0];

      // Frame check: a BCR that starts on a beat 1 reframes the bus there,
      // and a toggle carries the error to the core.
      logic frame_error;
      logic frame_toggle_q;
      logic frame_toggle_core;
      logic frame_seen_q;

      assign frame_error = framed_q & beat1_q & bcr_first;

      always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
          frame_toggle_q <= 1'b0;
        end else if (frame_error) begin
          frame_toggle_q <= ~frame_toggle_q;
        end
      end

      cm_sync u_sync_frame (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_toggle_q),
        .q     (frame_toggle_core)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          frame_seen_q <= 1'b0;
        end else begin
          frame_seen_q <= frame_toggle_core;
        end
      end

      assign frame_err = frame_toggle_core ^ frame_seen_q;

    end
  endgenerate

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      framed_q <= 1'b0;
      beat1_q  <= 1'b0;
    end else begin
      framed_q <= framed_d;
      beat1_q  <= beat1_d;
    end
  end

  // --------------------------------------------------------------------------
  // Elastic buffer
  // --------------------------------------------------------------------------

  // Entry flag: L1A on the doublet bus, training crossing on the triplet bus
  logic [1:0]  wr_gray_q;
  logic [1:0]  wr_idx;
  logic [47:0] entry_hits [4];
  logic [3:0]  entry_flag;
  logic [3:0]  entry_mark;

  assign wr_idx = {wr_gray_q[1], wr_gray_q[1] ^ wr_gray_q[0]};

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      wr_gray_q <= 2'b00;
    end else if (write) begin
      wr_gray_q <= {wr_gray_q[0], ~wr_gray_q[1]};
    end
  end

  // Each entry is clocked only in the beats that may write it. The gate's
  // enable leaves out the doublet's BCR term, which comes from the pins.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic clk_entry;

    cm_clkgate u_cg_entry (
      .clk     (bus_clk),
      .rst_n   (bus_rst_n),
      .enable  (framed_q & beat1_q & (wr_idx == 2'(i))),
      .scan_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge bus_rst_n) begin
      if (!bus_rst_n) begin
        entry_hits[i] <= '0;
        entry_flag[i] <= 1'b0;
        entry_mark[i] <= 1'b0;
      end else if (write && wr_idx == 2'(i)) begin
        entry_hits[i] <= {bus_d, beat_q};
        entry_flag[i] <= entry_flag_in;
        entry_mark[i] <= entry_mark_in;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lock drop from the core
  // --------------------------------------------------------------------------

  logic drop_toggle_q;
  logic drop_toggle_bus;
  logic drop_seen_q;

  cm_sync u_sync_drop (
    .clk   (bus_clk),
    .rst_n (bus_rst_n),
    .d     (drop_toggle_q),
    .q     (drop_toggle_bus)
  );

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      drop_seen_q <= 1'b0;
    end else begin
      drop_seen_q <= drop_toggle_bus;
    end
  end

  assign drop_bus = drop_toggle_bus ^ drop_seen_q;

  // ==========================================================================
  // Core side
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_toggle_q <= 1'b0;
    end else if (drop_lock) begin
      drop_toggle_q <= ~drop_toggle_q;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer and lock synchronizers
  // --------------------------------------------------------------------------

  logic [1:0] wr_gray_core;
  logic [1:0] seen_gray_q;

  cm_sync u_sync_wptr_0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q[0]),
    .q     (wr_gray_core[0])
  );

  cm_sync u_sync_wptr_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q[1]),
    .q     (wr_gray_core[1])
  );

  cm_sync u_sync_lock (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (framed_q),
    .q     (locked)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_gray_q <= 2'b00;
    end else begin
      seen_gray_q <= wr_gray_core;
    end
  end

  // --------------------------------------------------------------------------
  // Newest entry
  // --------------------------------------------------------------------------

  // The entry under the old pointer was written before the pointer moved, so
  // it is stable once the synchronized pointer shows the step.
  assign new_valid = wr_gray_core != seen_gray_q;
  assign new_idx   = {seen_gray_q[1], seen_gray_q[1] ^ seen_gray_q[0]};
  assign new_mark  = entry_mark[new_idx];

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_en;
    end
  end

  logic clk_read;

  cm_clkgate u_cg_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rd_en),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  generate
    if (TRIPLET != 0) begin : g_read_triplet

      always_ff @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
          rd_hits <= '0;
        end else begin
          rd_hits <= entry_flag[rd_idx] ? 48'd0 : entry_hits[rd_idx];
        end
      end

      assign rd_l1a = 1'b0;
      assign rd_bcr = 1'b0;

    end else begin : g_read_doublet

      always_ff @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
          rd_hits <= '0;
          rd_l1a  <= 1'b0;
          rd_bcr  <= 1'b0;
        end else begin
          rd_hits <= entry_hits[rd_idx];
          rd_l1a  <= entry_flag[rd_idx];
          rd_bcr  <= entry_mark[rd_idx];
        end
      end

    end
  endgenerate

endmodule
