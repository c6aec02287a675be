// ----------------------------------------------------------------------------
// xcheck_tb.sv : known idle outputs after chip reset
// ----------------------------------------------------------------------------

`timescale 1ns/10fs

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Half periods and phases in ns, run lengths in core cycles
  // --------------------------------------------------------------------------

  localparam realtime CORE_HALF     = 3.11875;
  localparam realtime BUS_HALF      = 6.2375;
  localparam realtime DBUS_PHASE    = 1.7;
  localparam realtime TBUS_PHASE    = 4.3;
  localparam int      RESET_CYCLES  = 24;
  localparam int      SETTLE_CYCLES = 32;
  localparam int      RUN_CYCLES    = 400;

  // --------------------------------------------------------------------------
  // Pins at their idle levels
  // --------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        rst_n     = 1'b0;
  logic        dbus_clk  = 1'b0;
  logic [23:0] dbus_d    = '0;
  logic        dbus_l1a  = 1'b0;
  logic        dbus_bcr  = 1'b0;
  logic        tbus_clk  = 1'b0;
  logic [23:0] tbus_d    = '0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  wire  [7:0]  cand_d;
  wire         clk_out;
  wire         ro_d;
  wire         ro_busy;
  wire         spi_miso;
  wire         seu_flag;

  cm_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .dbus_clk  (dbus_clk),
    .dbus_d    (dbus_d),
    .dbus_l1a  (dbus_l1a),
    .dbus_bcr  (dbus_bcr),
    .tbus_clk  (tbus_clk),
    .tbus_d    (tbus_d),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .cand_d    (cand_d),
    .clk_out   (clk_out),
    .ro_d      (ro_d),
    .ro_busy   (ro_busy),
    .spi_miso  (spi_miso),
    .seu_flag  (seu_flag)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_HALF) clk_core = ~clk_core;

  // The bus clocks run at a phase of their own, away from every core edge.
  initial begin
    #(DBUS_PHASE);
    forever #(BUS_HALF) dbus_clk = ~dbus_clk;
  end

  initial begin
    #(TBUS_PHASE);
    forever #(BUS_HALF) tbus_clk = ~tbus_clk;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling core edge, half a cycle away from
  // every launch, so clk_out alternates from one sample to the next.
  bit          checking = 1'b0;
  int unsigned checks   = 0;
  logic        clk_out_last;

  always @(negedge clk_core) begin
    if (checking) begin
      assert (cand_d === 8'hF0)
        else $error("cand_d is %b at %t, idle is 8'hF0", cand_d, $realtime);
      assert (ro_d === 1'b0)
        else $error("ro_d is %b at %t, idle is 0", ro_d, $realtime);
      assert (ro_busy === 1'b1)
        else $error("ro_busy is %b at %t, idle is 1", ro_busy, $realtime);
      assert (seu_flag === 1'b0)
        else $error("seu_flag is %b at %t, idle is 0", seu_flag, $realtime);
      assert (spi_miso === 1'b0)
        else $error("spi_miso is %b at %t, idle is 0", spi_miso, $realtime);
      assert (!$isunknown(clk_out) && clk_out !== clk_out_last)
        else $error("clk_out is %b at %t after %b, it must toggle", clk_out, $realtime, clk_out_last);
      checks++;
    end
    clk_out_last = clk_out;
  end

  // --------------------------------------------------------------------------
  // Reset, settling and run
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    assert (checks == RUN_CYCLES)
      else $error("%0d of %0d cycles were checked", checks, RUN_CYCLES);
    $display("xcheck: %0d core cycles checked after reset", checks);
    $finish;
  end

endmodule
