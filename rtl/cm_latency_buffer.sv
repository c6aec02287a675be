// ----------------------------------------------------------------------------
// cm_latency_buffer.sv : level-1 latency buffer of 1024 crossings
// ----------------------------------------------------------------------------

module cm_latency_buffer (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire        paired,
  input  wire        rd_phase,
  input  wire        valid1,
  input  wire [47:0] dhits_a,
  input  wire [47:0] thits_a,
  input  wire [11:0] bcid,
  input  wire        l1a,
  input  wire        valid3,
  input  wire [11:0] pivot,
  input  wire [15:0] tmaj,
  input  wire        valid8,
  input  wire [15:0] cand,
  input  wire        clk_rd,
  input  wire        rst_n,
  input  wire        paired_rd,
  input  wire [9:0]  latency,
  output wire        xing,
  output wire [63:0] word_d,
  output wire [63:0] word_t,
  output wire [31:0] word_c,
  output wire        word_ok,
  output wire        l1a_now,
  output wire        stream_ready
);

  // ------------------------------------------------------------------------
  // Stage slots on clk_core
  // ------------------------------------------------------------------------

  // Crossing n+2 enters s1 only after crossing n has left s8, so two slots
  // per stage are enough.
  logic [47:0] slot_dhits [2];
  logic [47:0] slot_thits [2];
  logic [11:0] slot_bcid  [2];
  logic [1:0]  slot_l1a;
  logic [1:0]  slot_keep;
  logic [11:0] slot_pivot [2];
  logic [15:0] slot_tmaj  [2];
  logic        s1_slot;
  logic        s3_slot;
  logic        s8_slot;

  // A crossing in flight when pairing drops is discarded, even if pairing
  // returns before it reaches s8.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_keep <= '0;
      s1_slot   <= 1'b0;
      s3_slot   <= 1'b0;
      s8_slot   <= 1'b0;
    end else begin
      if (valid1)
        s1_slot <= !s1_slot;

      for (int i = 0; i < 2; i++) begin
        if (valid1 && s1_slot == 1'(i))
          slot_keep[i] <= paired;
        else
          slot_keep[i] <= slot_keep[i] & paired;
      end

      if (valid3)
        s3_slot <= !s3_slot;

      if (valid8)
        s8_slot <= !s8_slot;
    end
  end

  // Each slot is clocked only in the cycle that writes it
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic clk_hits;
    logic clk_trigger;

    cm_clkgate u_cg_hits (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .enable  (valid1 & (s1_slot == 1'(i))),
      .scan_en (scan_en),
      .gclk    (clk_hits)
    );

    cm_clkgate u_cg_trigger (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .enable  (valid3 & (s3_slot == 1'(i))),
      .scan_en (scan_en),
      .gclk    (clk_trigger)
    );

    always_ff @(posedge clk_hits or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slot_dhits[i] <= '0;
        slot_thits[i] <= '0;
        slot_bcid[i]  <= '0;
        slot_l1a[i]   <= 1'b0;
      end else begin
        slot_dhits[i] <= dhits_a;
        slot_thits[i] <= thits_a;
        slot_bcid[i]  <= bcid;
        slot_l1a[i]   <= l1a;
      end
    end

    always_ff @(posedge clk_trigger or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slot_pivot[i] <= '0;
        slot_tmaj[i]  <= '0;
      end else begin
        slot_pivot[i] <= pivot;
        slot_tmaj[i]  <= tmaj;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Word and parity at s8
  // ------------------------------------------------------------------------

  logic         hand_wait;
  logic         hand_slot;
  logic         hand_take;
  logic         hand_from;
  logic [151:0] data_bits;
  logic [7:0]   parity;

  assign data_bits = {slot_bcid[hand_from], cand, slot_tmaj[hand_from], slot_pivot[hand_from],
                      slot_thits[hand_from], slot_dhits[hand_from]};

  always_comb begin
    parity = '0;
    for (int i = 0; i < 152; i++)
      parity[i % 8] = parity[i % 8] ^ data_bits[i];
  end

  // ------------------------------------------------------------------------
  // Hand-over register on clk_core
  // ------------------------------------------------------------------------

  logic        handoff;
  logic [63:0] hand_d;
  logic [63:0] hand_t;
  logic [31:0] hand_c;
  logic        hand_l1a;
  logic        hand_toggle;

  assign handoff = valid8 && slot_keep[s8_slot] && paired;

  // The hand-over register is loaded only on falling clk_rd edges (rd_phase
  // high), one cycle late where needed. Loaded on a rising edge, it would be
  // taken one clk_rd edge earlier in zero-delay simulation than in silicon.
  assign hand_take = (handoff && rd_phase) || (hand_wait && rd_phase);
  assign hand_from = hand_wait ? hand_slot : s8_slot;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hand_wait <= 1'b0;
      hand_slot <= 1'b0;
    end else begin
      if (handoff && !rd_phase) begin
        hand_wait <= 1'b1;
        hand_slot <= s8_slot;
      end else if (rd_phase) begin
        hand_wait <= 1'b0;
      end
    end
  end

  logic clk_hand;

  cm_clkgate u_cg_hand (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .enable  (hand_take),
    .scan_en (scan_en),
    .gclk    (clk_hand)
  );

  always_ff @(posedge clk_hand or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hand_d   <= '0;
      hand_t   <= '0;
      hand_c   <= '0;
      hand_l1a <= 1'b0;
    end else begin
      hand_d   <= {parity[3:0], slot_pivot[hand_from], slot_dhits[hand_from]};
      hand_t   <= {slot_tmaj[hand_from], slot_thits[hand_from]};
      hand_c   <= {parity[7:4], slot_bcid[hand_from], cand};
      hand_l1a <= slot_l1a[hand_from];
    end
  end

  // The toggle runs free with its own enable, since the gate passes the
  // first edge after a reset whatever its enable.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hand_toggle <= 1'b0;
    end else if (hand_take) begin
      hand_toggle <= !hand_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Crossing sequence on clk_rd
  // ------------------------------------------------------------------------

  // The hand-over register holds for four core cycles, and clk_rd is
  // clk_core / 2, so the toggle and the word are taken on the same clk_rd
  // edge without a synchronizer. The first cycle after reset only takes the
  // toggle, so that a stale toggle is never seen as a crossing.
  logic        toggle_seen;
  logic        armed;
  logic        start;
  logic        write_step;
  logic [63:0] write_d;
  logic [63:0] write_t;
  logic [31:0] write_c;
  logic        write_l1a;
  logic        l1a_before;
  logic        read_needed;
  logic [9:0]  write_addr;
  logic [10:0] filled;
  logic        ram_read;
  logic        ram_write;
  logic [9:0]  ram_addr;
  logic        xing_q;
  logic        word_ok_q;
  logic        l1a_now_q;
  logic        stream_ready_q;
  logic [9:0]  read_latency;
  logic [9:0]  window_latency;
  logic        streaming;
  logic        flush_go;
  logic        flush_step;
  logic        flush_last;
  logic [1:0]  flush_ok;

  assign start = armed && paired_rd && (hand_toggle != toggle_seen);

  // The derandomizer stores word k-L-1 only for an L1A in crossing k or in
  // one of the two crossings before it, so the macros are read only then.
  assign read_needed = hand_l1a | write_l1a | l1a_before;

  // Windows that share crossings are read with one latency, so an L1A within
  // two crossings of an earlier one keeps that one's value.
  assign window_latency = (write_l1a || l1a_before) ? read_latency : latency;

  // A loss of pairing stops the crossings, but the windows of the L1As taken
  // before it still need the next two words. Two flush steps read them in
  // the next two cycles, as if two more crossings had come, without a write.
  // A new stream needs at least five clk_rd cycles from pairing to its first
  // start, so the steps are over by then.
  assign flush_go = streaming && !paired_rd;

  always_ff @(posedge clk_rd or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen    <= 1'b0;
      armed          <= 1'b0;
      write_step     <= 1'b0;
      write_d        <= '0;
      write_t        <= '0;
      write_c        <= '0;
      write_l1a      <= 1'b0;
      l1a_before     <= 1'b0;
      write_addr     <= '0;
      filled         <= '0;
      ram_read       <= 1'b0;
      ram_write      <= 1'b0;
      ram_addr       <= '0;
      xing_q         <= 1'b0;
      word_ok_q      <= 1'b0;
      l1a_now_q      <= 1'b0;
      stream_ready_q <= 1'b0;
      read_latency   <= '0;
      streaming      <= 1'b0;
      flush_step     <= 1'b0;
      flush_last     <= 1'b0;
      flush_ok       <= '0;
    end else begin
      toggle_seen <= hand_toggle;
      armed       <= 1'b1;
      write_step  <= start;
      xing_q      <= (write_step && paired_rd) || flush_step || flush_last;

      // Word of crossing k
      if (start) begin
        write_d      <= hand_d;
        write_t      <= hand_t;
        write_c      <= hand_c;
        write_l1a    <= hand_l1a;
        l1a_before   <= write_l1a;
        read_latency <= window_latency;
      end else if (!paired_rd) begin
        write_l1a    <= 1'b0;
        l1a_before   <= 1'b0;
      end

      // Read word k-L-1, then write word k. A crossing that loses pairing
      // before its write belongs to no stream and is dropped.
      if (start) begin
        ram_read  <= read_needed;
        ram_write <= 1'b0;
        ram_addr  <= write_addr - window_latency - 10'd1;
      end else if (write_step && paired_rd) begin
        ram_read  <= 1'b0;
        ram_write <= 1'b1;
        ram_addr  <= write_addr;
      end else if (flush_go || flush_step) begin
        ram_read  <= 1'b1;
        ram_write <= 1'b0;
        ram_addr  <= write_addr - read_latency - 10'd1;
      end else begin
        ram_read  <= 1'b0;
        ram_write <= 1'b0;
      end

      if ((write_step && paired_rd) || flush_go || flush_step)
        write_addr <= write_addr + 10'd1;

      if (write_step && paired_rd) begin
        word_ok_q <= filled >= {1'b0, read_latency} + 11'd1;
        l1a_now_q <= write_l1a;
      end else if (flush_step) begin
        word_ok_q <= flush_ok[0];
        l1a_now_q <= 1'b0;
      end else if (flush_last) begin
        word_ok_q <= flush_ok[1];
        l1a_now_q <= 1'b0;
      end

      // Flush steps
      if (write_step && paired_rd)
        streaming <= 1'b1;
      else if (flush_go)
        streaming <= 1'b0;

      flush_step <= flush_go;
      flush_last <= flush_step;

      // The second flush word is one crossing newer, and at L = 0 it is the
      // crossing that never came.
      if (flush_go) begin
        flush_ok[0] <= filled >= {1'b0, read_latency} + 11'd1;
        flush_ok[1] <= (filled >= {1'b0, read_latency}) && (read_latency != 10'd0);
      end

      // Crossings written since the stream started
      if (!paired_rd)
        filled <= '0;
      else if (write_step && !(&filled))
        filled <= filled + 11'd1;

      stream_ready_q <= filled >= {1'b0, latency} + 11'd2;
    end
  end

  assign xing         = xing_q;
  assign word_ok      = word_ok_q;
  assign l1a_now      = l1a_now_q;
  assign stream_ready = stream_ready_q;

  // ------------------------------------------------------------------------
  // SRAM slices
  // ------------------------------------------------------------------------

  cm_sram_1024x64 u_ram_d (
    .clk   (clk_rd),
    .cs    (ram_read | ram_write),
    .we    (ram_write),
    .re    (ram_read),
    .addr  (ram_addr),
    .wdata (write_d),
    .rdata (word_d)
  );

  cm_sram_1024x64 u_ram_t (
    .clk   (clk_rd),
    .cs    (ram_read | ram_write),
    .we    (ram_write),
    .re    (ram_read),
    .addr  (ram_addr),
    .wdata (write_t),
    .rdata (word_t)
  );

  cm_sram_1024x32 u_ram_c (
    .clk   (clk_rd),
    .cs    (ram_read | ram_write),
    .we    (ram_write),
    .re    (ram_read),
    .addr  (ram_addr),
    .wdata (write_c),
    .rdata (word_c)
  );

endmodule
