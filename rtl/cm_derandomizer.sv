// ----------------------------------------------------------------------------
// cm_derandomizer.sv : derandomizer of accepted windows and event queue
// ----------------------------------------------------------------------------

module cm_derandomizer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        xing,
  input  wire [63:0] word_d,
  input  wire [63:0] word_t,
  input  wire [31:0] word_c,
  input  wire        word_ok,
  input  wire        l1a_now,
  input  wire        stream_ready,
  input  wire        paired,
  input  wire [9:0]  busy_threshold,
  output wire        busy,
  output wire [9:0]  words,
  output wire        overflow_pulse,
  output wire        event_ready,
  output wire [11:0] event_l1id,
  output wire        event_empty,
  output wire        event_l1id_invalid,
  output wire        event_overflow,
  input  wire        event_pop,
  input  wire        read_request,
  input  wire [1:0]  read_word,
  output wire        read_grant,
  output wire        read_loaded,
  input  wire [3:0]  byte_index,
  input  wire [1:0]  byte_c_select,
  output logic [7:0] byte_d,
  output logic [7:0] byte_t,
  output logic [7:0] byte_c,
  output logic [7:0] nonzero_d,
  output logic [7:0] nonzero_t,
  output logic [7:0] parity_d,
  output logic [7:0] parity_t,
  output logic [7:0] parity_c
);

  // ------------------------------------------------------------------------
  // Acceptance and window stores
  // ------------------------------------------------------------------------

  // Bit 0 is set when an L1A was accepted in the last crossing and bit 1
  // when one was accepted in the crossing before, since their windows still
  // need the next crossings.
  logic [1:0]  window;
  logic [8:0]  words_q;
  logic [6:0]  events;
  logic        accept;
  logic        store;
  logic        late_empty;

  // Three free words need no check of their own: 64 events hold at most
  // 192 words.
  assign accept = xing && l1a_now && !events[6];
  assign store  = xing && (accept || window != 2'b00);

  // A word of an open window that was never written empties its event
  assign late_empty = xing && !word_ok && (window != 2'b00);

  // ------------------------------------------------------------------------
  // Event queue
  // ------------------------------------------------------------------------

  // Each entry keeps the distance of its start address from the previous
  // event's start (1 to 3 words), so only the head's start is held in full.
  logic [1:0]  queue_step [64];
  logic [11:0] queue_l1id [64];
  logic [63:0] queue_empty;
  logic [63:0] queue_invalid;
  logic [63:0] queue_overflow;
  logic [5:0]  head;
  logic [5:0]  tail;
  logic [5:0]  next_head;
  logic [8:0]  write_addr;
  logic [8:0]  head_start;
  logic [1:0]  tail_start;
  logic [1:0]  start_step;
  logic [11:0] l1id_count;
  logic        dropped;
  logic        paired_q;
  logic        pairing_lost;
  logic        overflow_q;

  assign next_head  = head + 6'd1;
  assign start_step = write_addr[1:0] - tail_start;

  // The entries are clocked only in cycles that push an event or empty an
  // open one.
  logic clk_queue;

  cm_clkgate u_cg_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (accept | late_empty),
    .scan_en (scan_en),
    .gclk    (clk_queue)
  );

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        queue_step[i] <= '0;
        queue_l1id[i] <= '0;
      end
      queue_empty    <= '0;
      queue_invalid  <= '0;
      queue_overflow <= '0;
    end else begin
      // Push. The flags are those of the crossing that brought the L1A, which
      // was written while paired, so a loss in this cycle is not counted.
      if (accept) begin
        queue_step[tail]     <= start_step;
        queue_l1id[tail]     <= l1id_count;
        queue_empty[tail]    <= !word_ok;
        queue_invalid[tail]  <= pairing_lost;
        queue_overflow[tail] <= dropped;
      end

      if (late_empty) begin
        if (window[0])
          queue_empty[tail - 6'd1] <= 1'b1;
        if (window[1])
          queue_empty[window[0] ? tail - 6'd2 : tail - 6'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head           <= '0;
      tail           <= '0;
      events         <= '0;
      window         <= '0;
      write_addr     <= '0;
      head_start     <= '0;
      tail_start     <= '0;
      l1id_count     <= '0;
      dropped        <= 1'b0;
      paired_q       <= 1'b0;
      pairing_lost   <= 1'b0;
      overflow_q     <= 1'b0;
      words_q        <= '0;
    end else begin
      // Push
      if (accept) begin
        tail       <= tail + 6'd1;
        tail_start <= write_addr[1:0];
      end

      if (xing)
        window <= {window[0], accept};

      if (store)
        write_addr <= write_addr + 9'd1;

      // Pop
      if (event_pop)
        head <= next_head;

      // An event that enters an empty queue brings its own start
      if (accept && events == {6'd0, event_pop})
        head_start <= write_addr;
      else if (event_pop)
        head_start <= head_start + {7'd0, queue_step[next_head]};

      events <= events + {6'd0, accept} - {6'd0, event_pop};

      // Stored words, from the head's start to the write address
      if (events == 7'd0)
        words_q <= '0;
      else
        words_q <= write_addr - head_start;

      // L1 ID and drops
      if (xing && l1a_now) begin
        l1id_count <= l1id_count + 12'd1;
        dropped    <= !accept;
      end
      overflow_q <= xing && l1a_now && !accept;

      paired_q <= paired;
      if (paired_q && !paired)
        pairing_lost <= 1'b1;
    end
  end

  assign busy           = !paired ||
                          !stream_ready ||
                          ({1'b0, words_q} >= busy_threshold) ||
                          (events >= 7'd56);
  assign words          = {1'b0, words_q};
  // clk_rd stands still during reset, so the pulse is also gated by the
  // reset itself to keep it off whatever the register held at power-up
  assign overflow_pulse = overflow_q & rst_n;

  // The open windows are the newest entries.
  assign event_ready        = events > {5'd0, {1'b0, window[0]} + {1'b0, window[1]}};
  assign event_l1id         = queue_l1id[head];
  assign event_empty        = queue_empty[head];
  assign event_l1id_invalid = queue_invalid[head];
  assign event_overflow     = queue_overflow[head];

  // ------------------------------------------------------------------------
  // SRAM slices
  // ------------------------------------------------------------------------

  // The write of a crossing takes the latency buffer's read data in the
  // cycle of xing; reads for the formatter use the other cycles.
  logic        ram_cs;
  logic [8:0]  ram_addr;
  logic [63:0] ram_d;
  logic [63:0] ram_t;
  logic [31:0] ram_c;

  assign read_grant = read_request && !store;
  assign ram_cs     = store || read_grant;
  assign ram_addr   = store ? write_addr : head_start + {7'd0, read_word};

  cm_sram_512x64 u_ram_d (
    .clk   (clk),
    .cs    (ram_cs),
    .we    (store),
    .re    (read_grant),
    .addr  (ram_addr),
    .wdata (word_d),
    .rdata (ram_d)
  );

  cm_sram_512x64 u_ram_t (
    .clk   (clk),
    .cs    (ram_cs),
    .we    (store),
    .re    (read_grant),
    .addr  (ram_addr),
    .wdata (word_t),
    .rdata (ram_t)
  );

  cm_sram_512x32 u_ram_c (
    .clk   (clk),
    .cs    (ram_cs),
    .we    (store),
    .re    (read_grant),
    .addr  (ram_addr),
    .wdata (word_c),
    .rdata (ram_c)
  );

  // ------------------------------------------------------------------------
  // Read latches
  // ------------------------------------------------------------------------

  logic        read_pending;
  logic        read_loaded_q;
  logic [63:0] latch_d;
  logic [63:0] latch_t;
  logic [31:0] latch_c;

  logic clk_latch;

  cm_clkgate u_cg_latch (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (clk_latch)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_loaded_q <= 1'b0;
    end else begin
      read_pending  <= read_grant;
      read_loaded_q <= read_pending;
    end
  end

  always_ff @(posedge clk_latch or negedge rst_n) begin
    if (!rst_n) begin
      latch_d <= '0;
      latch_t <= '0;
      latch_c <= '0;
    end else begin
      latch_d <= ram_d;
      latch_t <= ram_t;
      latch_c <= ram_c;
    end
  end

  assign read_loaded = read_loaded_q;

  // ------------------------------------------------------------------------
  // Slice D: doublet hits, pivot rows, parity 3..0
  // ------------------------------------------------------------------------

  // Data bytes 0 to 5, 12 and 13
  always_comb begin
    case (byte_index)
      4'd0:    byte_d = latch_d[7:0];
      4'd1:    byte_d = latch_d[15:8];
      4'd2:    byte_d = latch_d[23:16];
      4'd3:    byte_d = latch_d[31:24];
      4'd4:    byte_d = latch_d[39:32];
      4'd5:    byte_d = latch_d[47:40];
      4'd12:   byte_d = latch_d[55:48];
      4'd13:   byte_d = {4'd0, latch_d[59:56]};
      default: byte_d = 8'd0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 6; i++)
      nonzero_d[i] = |latch_d[8*i +: 8];
    nonzero_d[6] = |latch_d[55:48];
    nonzero_d[7] = |latch_d[59:56];
  end

  // Doublet bit i and pivot bit i fall on parity bit i mod 8.
  always_comb begin
    parity_d = {4'd0, latch_d[63:60]};
    for (int i = 0; i < 60; i++)
      parity_d[i % 8] = parity_d[i % 8] ^ latch_d[i];
  end

  // ------------------------------------------------------------------------
  // Slice T: triplet hits, triplet majority
  // ------------------------------------------------------------------------

  // Data bytes 6 to 11, 14 and 15
  always_comb begin
    case (byte_index)
      4'd6:    byte_t = latch_t[7:0];
      4'd7:    byte_t = latch_t[15:8];
      4'd8:    byte_t = latch_t[23:16];
      4'd9:    byte_t = latch_t[31:24];
      4'd10:   byte_t = latch_t[39:32];
      4'd11:   byte_t = latch_t[47:40];
      4'd14:   byte_t = latch_t[55:48];
      4'd15:   byte_t = latch_t[63:56];
      default: byte_t = 8'd0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      nonzero_t[i] = |latch_t[8*i +: 8];
  end

  // Triplet bit i is data bit 48 + i, majority bit i is data bit 108 + i.
  always_comb begin
    parity_t = '0;
    for (int i = 0; i < 48; i++)
      parity_t[i % 8] = parity_t[i % 8] ^ latch_t[i];
    for (int i = 48; i < 64; i++)
      parity_t[(i + 4) % 8] = parity_t[(i + 4) % 8] ^ latch_t[i];
  end

  // ------------------------------------------------------------------------
  // Slice C: candidates, BCID, parity 7..4
  // ------------------------------------------------------------------------

  always_comb begin
    case (byte_c_select)
      2'd0:    byte_c = latch_c[7:0];
      2'd1:    byte_c = latch_c[15:8];
      2'd2:    byte_c = {4'd0, latch_c[27:24]};
      default: byte_c = latch_c[23:16];
    endcase
  end

  // Candidate bit i is data bit 124 + i and BCID bit i is data bit 140 + i,
  // both on parity bit (i + 4) mod 8.
  always_comb begin
    parity_c = {latch_c[31:28], 4'd0};
    for (int i = 0; i < 28; i++)
      parity_c[(i + 4) % 8] = parity_c[(i + 4) % 8] ^ latch_c[i];
  end

endmodule
