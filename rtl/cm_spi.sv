// ----------------------------------------------------------------------------
// cm_spi.sv : SPI slave, mode 0, 32-bit frames
// ----------------------------------------------------------------------------

module cm_spi (
  input  wire         sclk,
  input  wire         cs_n,
  input  wire         mosi,
  input  wire         rst_n,
  output logic        miso,

  // Register file side
  output logic        rd_toggle,
  output logic        wr_toggle,
  output logic [6:0]  addr,
  output logic [15:0] wdata,
  input  wire         rd_ack_toggle,
  input  wire  [15:0] rdata
);

  // ------------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------------

  // SCLK runs only inside frames, so a release synchronizer would eat the
  // first edges of the first frame. The frame state is instead held clear
  // while spi_cs_n is high and counts from the first edge. rst_n does not
  // clear it: a frame that rst_n cuts keeps its count, and frame_ok, set at
  // the first edge and cleared by rst_n, blocks its read and its write. Its
  // tail so never reads as a new frame.
  wire frame_rst_n = ~cs_n;

  logic [5:0]  bit_count;
  logic [14:0] mosi_shift;
  logic [15:0] miso_shift;
  logic        frame_write;

  logic        frame_ok;

  wire frame_done   = bit_count[5];
  wire address_edge = (bit_count == 6'd7);
  wire load_edge    = (bit_count == 6'd15);
  wire shift_edge   = (bit_count[5:4] == 2'b01);
  wire commit_edge  = (bit_count == 6'd31);

  // Edges after the 32nd leave the frame state alone
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count  <= '0;
      mosi_shift <= '0;
    end else if (!frame_done) begin
      bit_count  <= bit_count + 6'd1;
      mosi_shift <= {mosi_shift[13:0], mosi};
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok <= 1'b0;
    end else if (bit_count == 6'd0) begin
      frame_ok <= 1'b1;
    end
  end

  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_write <= 1'b0;
    end else if (address_edge) begin
      frame_write <= mosi_shift[6];
    end
  end

  // ------------------------------------------------------------------------
  // Read handshake
  // ------------------------------------------------------------------------

  logic ack_sync;
  logic ack_at_request;
  logic ack_seen;

  cm_sync #(
    .STAGES (2)
  ) u_sync_ack (
    .clk   (sclk),
    .rst_n (rst_n),
    .d     (rd_ack_toggle),
    .q     (ack_sync)
  );

  // The acknowledge counts as a change since edge 8, not as equality with
  // rd_toggle. A blocked request then reads as zeros, and an upset of either
  // toggle costs one read instead of every read until rst_n.
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      ack_at_request <= 1'b0;
    end else if (address_edge) begin
      ack_at_request <= ack_sync;
    end
  end

  assign ack_seen = (ack_sync != ack_at_request);

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      addr      <= '0;
      rd_toggle <= 1'b0;
    end else if (address_edge && frame_ok) begin
      addr      <= {mosi_shift[5:0], mosi};
      rd_toggle <= ~rd_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // MISO
  // ------------------------------------------------------------------------

  // rdata is held by the register file from its acknowledge on
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_shift <= '0;
    end else if (load_edge) begin
      miso_shift <= ack_seen ? rdata : 16'h0000;
    end else if (shift_edge) begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign miso = miso_shift[15];

  // ------------------------------------------------------------------------
  // Write commit
  // ------------------------------------------------------------------------

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      wdata     <= '0;
      wr_toggle <= 1'b0;
    end else if (commit_edge && frame_write && frame_ok) begin
      wdata     <= {mosi_shift, mosi};
      wr_toggle <= ~wr_toggle;
    end
  end

endmodule
