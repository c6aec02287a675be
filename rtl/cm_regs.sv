// ----------------------------------------------------------------------------
// cm_regs.sv : register file with parity, TMR and injection
// ----------------------------------------------------------------------------

module cm_regs (
  input  wire         clk,
  input  wire         clk_rd,
  input  wire         rst_n,
  input  wire         scan_en,

  // SPI side
  input  wire         rd_toggle,
  input  wire         wr_toggle,
  input  wire  [6:0]  addr,
  input  wire  [15:0] wdata,
  output logic        rd_ack_toggle,
  output logic [15:0] rdata,

  // Status
  input  wire         dlock,
  input  wire         tlock,
  input  wire         paired,
  input  wire         busy,
  input  wire  [9:0]  words,

  // Error pulses
  input  wire         d_frame_err,
  input  wire         d_slip,
  input  wire         t_slip,
  input  wire         overflow_pulse,

  // Control and configuration
  output logic        dcap_reset,
  output logic        tcap_reset,
  output logic        trig_reset,
  output logic        ro_reset,
  output logic        cand_train,
  output logic [9:0]  latency,
  output logic [47:0] mask_d,
  output logic [47:0] mask_t,
  output logic [13:0] align,
  output logic [2:0]  max_cluster,
  output logic [47:0] ormask_d,
  output logic [47:0] ormask_t,
  output logic [47:0] center,
  output logic [9:0]  busy_threshold,
  output logic [1:0]  read_delay,
  output logic        seu_flag
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [5:0]  ADDR_CHIP_ID      = 6'h00;
  localparam logic [5:0]  ADDR_CONTROL      = 6'h01;
  localparam logic [5:0]  ADDR_LATENCY      = 6'h02;
  localparam logic [5:0]  ADDR_STATUS       = 6'h03;
  localparam logic [5:0]  ADDR_ERRORS       = 6'h04;
  localparam logic [5:0]  ADDR_DERAND_WORDS = 6'h05;
  localparam logic [5:0]  ADDR_CFG_FIRST    = 6'h08;

  // [15:8] chip, [7:4] base layers, [3:0] metal revision
  localparam logic [7:0]  CHIP_CODE         = 8'hCB;
  localparam logic [7:0]  REVISION          = 8'h20;
  localparam logic [4:0]  CONTROL_RESET     = 5'h00;
  localparam logic [9:0]  LATENCY_RESET     = 10'h064;

  // CFG registers from 0x08 on, each with its used width and reset value.
  // Fields start at bit 0, so only the used bits are stored.
  localparam int CFG_COUNT = 21;

  localparam int CFG_WIDTH [CFG_COUNT] = '{
    12, 12, 12, 12,                 // MASK_D0..D3
    16, 16, 16,                     // MASK_T0..T2
    14,                             // ALIGN
    3,                              // DECLUSTER
    11, 11, 11, 11,                 // ORMASK_D0..D3
    15, 15, 15,                     // ORMASK_T0..T2
    16, 16, 16,                     // CENTER_A..C
    10,                             // BUSY_THRESHOLD
    2                               // READ_DELAY
  };

  localparam logic [15:0] CFG_RESET [CFG_COUNT] = '{
    16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000,
    16'h0000,
    16'h0003,
    16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000,
    16'h5432, 16'h9876, 16'hDCBA,
    16'h0090,
    16'h0000
  };

  // ------------------------------------------------------------------------
  // SPI handshake
  // ------------------------------------------------------------------------

  logic rd_sync;
  logic wr_sync;
  logic rd_seen;
  logic wr_seen;

  cm_sync #(
    .STAGES (2)
  ) u_sync_rd (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_toggle),
    .q     (rd_sync)
  );

  cm_sync #(
    .STAGES (2)
  ) u_sync_wr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_toggle),
    .q     (wr_sync)
  );

  wire rd_event = rd_sync ^ rd_seen;
  wire wr_event = wr_sync ^ wr_seen;

  // Address and write data are held by the SPI slave from its toggle on
  logic [6:0]  request_addr;
  logic [15:0] request_data;
  logic        read_go;
  logic        write_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_seen  <= 1'b0;
      wr_seen  <= 1'b0;
      read_go  <= 1'b0;
      write_go <= 1'b0;
    end else begin
      rd_seen  <= rd_sync;
      wr_seen  <= wr_sync;
      read_go  <= rd_event;
      write_go <= wr_event;
    end
  end

  logic clk_request;

  cm_clkgate u_cg_request (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rd_event | wr_event),
    .scan_en (scan_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      request_addr <= '0;
    end else begin
      request_addr <= addr;
    end
  end

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= '0;
    end else if (wr_event) begin
      request_data <= wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Write decode
  // ------------------------------------------------------------------------

  // 0x40 + A is the injection alias of register A
  wire       request_inject = request_addr[6];
  wire [5:0] request_index  = request_addr[5:0];

  wire write_plain  = write_go & ~request_inject;
  wire write_inject = write_go & request_inject;

  wire control_write  = write_plain  & (request_index == ADDR_CONTROL);
  wire control_inject = write_inject & (request_index == ADDR_CONTROL);
  wire latency_write  = write_plain  & (request_index == ADDR_LATENCY);
  wire latency_inject = write_inject & (request_index == ADDR_LATENCY);
  wire errors_write   = write_plain  & (request_index == ADDR_ERRORS);

  // ------------------------------------------------------------------------
  // TMR registers
  // ------------------------------------------------------------------------

  // The three copies are equal from reset and have the same next state apart
  // from injection. They must stay three registers, so synthesis runs with
  // its keep-registers policy and may not merge them.
  logic [4:0] control_copy0;
  logic [4:0] control_copy1;
  logic [4:0] control_copy2;
  logic [9:0] latency_copy0;
  logic [9:0] latency_copy1;
  logic [9:0] latency_copy2;

  wire [4:0] control_vote = (control_copy0 & control_copy1)
                          | (control_copy1 & control_copy2)
                          | (control_copy0 & control_copy2);
  wire [9:0] latency_vote = (latency_copy0 & latency_copy1)
                          | (latency_copy1 & latency_copy2)
                          | (latency_copy0 & latency_copy2);

  // Correction every cycle, an SPI write taking precedence
  wire [4:0] control_next  = control_write ? request_data[4:0] : control_vote;
  wire [9:0] latency_next  = latency_write ? request_data[9:0] : latency_vote;
  wire [4:0] control_next0 = (control_write | control_inject) ? request_data[4:0] : control_vote;
  wire [9:0] latency_next0 = (latency_write | latency_inject) ? request_data[9:0] : latency_vote;

  // The copies are clocked on a write and while they disagree, which is
  // when the correction changes them.
  wire copies_differ = (control_copy0 != control_copy1)
                     | (control_copy1 != control_copy2)
                     | (latency_copy0 != latency_copy1)
                     | (latency_copy1 != latency_copy2);

  logic clk_copies;

  cm_clkgate u_cg_copies (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write_go | copies_differ),
    .scan_en (scan_en),
    .gclk    (clk_copies)
  );

  always_ff @(posedge clk_copies or negedge rst_n) begin
    if (!rst_n) begin
      control_copy0 <= CONTROL_RESET;
      latency_copy0 <= LATENCY_RESET;
    end else begin
      control_copy0 <= control_next0;
      latency_copy0 <= latency_next0;
    end
  end

  always_ff @(posedge clk_copies or negedge rst_n) begin
    if (!rst_n) begin
      control_copy1 <= CONTROL_RESET;
      latency_copy1 <= LATENCY_RESET;
    end else begin
      control_copy1 <= control_next;
      latency_copy1 <= latency_next;
    end
  end

  always_ff @(posedge clk_copies or negedge rst_n) begin
    if (!rst_n) begin
      control_copy2 <= CONTROL_RESET;
      latency_copy2 <= LATENCY_RESET;
    end else begin
      control_copy2 <= control_next;
      latency_copy2 <= latency_next;
    end
  end

  // Copies that disagree, flagged one cycle after the correction
  logic tmr_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmr_error <= 1'b0;
    end else begin
      tmr_error <= copies_differ;
    end
  end

  // The domain resets take the vote itself, so no single upset reaches them
  assign dcap_reset = control_vote[0];
  assign tcap_reset = control_vote[1];
  assign trig_reset = control_vote[2];
  assign ro_reset   = control_vote[3];
  assign cand_train = control_vote[4];
  assign latency    = latency_vote;

  // ------------------------------------------------------------------------
  // CFG registers with stored parity
  // ------------------------------------------------------------------------

  logic [15:0]          cfg_value [CFG_COUNT];
  logic [CFG_COUNT-1:0] cfg_selected;
  logic [CFG_COUNT-1:0] cfg_mismatch;
  logic                 clk_cfg;

  cm_clkgate u_cg_cfg (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (write_go),
    .scan_en (scan_en),
    .gclk    (clk_cfg)
  );

  for (genvar i = 0; i < CFG_COUNT; i++) begin : g_cfg
    localparam int          WIDTH = CFG_WIDTH[i];
    localparam logic [15:0] RESET = CFG_RESET[i];

    logic [WIDTH-1:0] value_q;
    logic             parity_q;

    assign cfg_selected[i] = (request_index == ADDR_CFG_FIRST + 6'(i));

    wire write  = write_plain & cfg_selected[i];
    wire inject = write_inject & cfg_selected[i];

    // Injection writes the data and keeps the stored parity
    always_ff @(posedge clk_cfg or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= RESET[WIDTH-1:0];
      end else if (write || inject) begin
        value_q <= request_data[WIDTH-1:0];
      end
    end

    always_ff @(posedge clk_cfg or negedge rst_n) begin
      if (!rst_n) begin
        parity_q <= ^RESET[WIDTH-1:0];
      end else if (write) begin
        parity_q <= ^request_data[WIDTH-1:0];
      end
    end

    assign cfg_mismatch[i] = (^value_q) ^ parity_q;
    assign cfg_value[i]    = 16'(value_q);
  end

  logic parity_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= |cfg_mismatch;
    end
  end

  // Configuration vectors, layer k at [12k+11:12k] or [16k+15:16k]
  assign mask_d = {
    cfg_value[3][11:0], cfg_value[2][11:0], cfg_value[1][11:0], cfg_value[0][11:0]
  };
  assign mask_t = {
    cfg_value[6], cfg_value[5], cfg_value[4]
  };
  assign align       = cfg_value[7][13:0];
  assign max_cluster = cfg_value[8][2:0];
  assign ormask_d = {
    1'b0, cfg_value[12][10:0], 1'b0, cfg_value[11][10:0],
    1'b0, cfg_value[10][10:0], 1'b0, cfg_value[9][10:0]
  };
  assign ormask_t = {
    1'b0, cfg_value[15][14:0], 1'b0, cfg_value[14][14:0], 1'b0, cfg_value[13][14:0]
  };
  assign center = {
    cfg_value[18], cfg_value[17], cfg_value[16]
  };
  assign busy_threshold = cfg_value[19][9:0];
  assign read_delay     = cfg_value[20][1:0];

  // ------------------------------------------------------------------------
  // ERRORS
  // ------------------------------------------------------------------------

  // An overflow pulse lasts one clk_rd cycle, two core cycles, and starts on
  // a core edge. Taking it only in its first core cycle counts it once, and
  // back-to-back pulses still count once each.
  logic overflow_taken;

  wire overflow_event = overflow_pulse & ~overflow_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_taken <= 1'b0;
    end else begin
      overflow_taken <= overflow_event;
    end
  end

  // An error meeting its clear in one cycle leaves the bit set
  logic [5:0] errors;

  wire [5:0] error_set   = {overflow_event, t_slip, d_slip, d_frame_err, tmr_error, parity_error};
  wire [5:0] error_clear = errors_write ? request_data[5:0] : 6'b000000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= error_set | (errors & ~error_clear);
    end
  end

  always_ff @(posedge clk_rd or negedge rst_n) begin
    if (!rst_n) begin
      seu_flag <= 1'b0;
    end else begin
      seu_flag <= errors[0] | errors[1];
    end
  end

  // ------------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------------

  logic [7:0] revision;

  cm_revcode #(
    .VALUE (REVISION)
  ) u_rev (
    .revision (revision)
  );

  logic [15:0] read_value;

  always_comb begin
    read_value = 16'h0000;
    case (request_index)
      ADDR_CHIP_ID:      read_value = {CHIP_CODE, revision};
      ADDR_CONTROL:      read_value = 16'(control_vote);
      ADDR_LATENCY:      read_value = 16'(latency_vote);
      ADDR_STATUS:       read_value = {12'h000, busy, paired, tlock, dlock};
      ADDR_ERRORS:       read_value = 16'(errors);
      ADDR_DERAND_WORDS: read_value = 16'(words);
      default: begin
        for (int i = 0; i < CFG_COUNT; i++) begin
          if (cfg_selected[i]) begin
            read_value = cfg_value[i];
          end
        end
      end
    endcase
  end

  // rdata stays put until the next read, so the SPI slave can take it late
  logic clk_read;

  cm_clkgate u_cg_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (read_go),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= read_value;
    end
  end

  // The acknowledge toggle runs free with its own enable, since the gate
  // passes the first edge after a reset whatever its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ack_toggle <= 1'b0;
    end else if (read_go) begin
      rd_ack_toggle <= ~rd_ack_toggle;
    end
  end

endmodule
