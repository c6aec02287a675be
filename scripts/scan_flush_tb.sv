// ----------------------------------------------------------------------------
// scan_flush_tb.sv : shifts random bits through the eight scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CYCLES = 640,
  parameter int SEED   = 1
);

  localparam int    CHAINS      = 8;
  localparam time   HALF_PERIOD = 25ns;

  logic        clk_core = 1'b0;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        spi_cs_n;
  logic [23:0] dbus_d;
  wire  [7:0]  cand_d;
  wire         clk_out;
  wire         ro_d;
  wire         ro_busy;
  wire         spi_miso;
  wire         seu_flag;

  cm_chip dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .dbus_clk  (1'b0),
    .dbus_d    (dbus_d),
    .dbus_l1a  (1'b0),
    .dbus_bcr  (1'b0),
    .tbus_clk  (1'b0),
    .tbus_d    (24'd0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .cand_d    (cand_d),
    .clk_out   (clk_out),
    .ro_d      (ro_d),
    .ro_busy   (ro_busy),
    .seu_flag  (seu_flag)
  );

  // Shift clock, 50 ns
  always #(HALF_PERIOD) clk_core = ~clk_core;

  // One xorshift generator per chain
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Shift
  // Inputs change and outputs are read at the falling edge, halfway between
  // the rising edges that shift. spi_cs_n is held low because it clears the
  // SPI frame registers asynchronously while high, in test mode too.
  initial begin
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    spi_cs_n  = 1'b0;
    dbus_d    = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (SEED + chain + 1);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      scan_out = cand_d;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]   = step(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      dbus_d[CHAINS-1:0] = scan_in;
      $display("SHIFT %0d %02h %02h", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
