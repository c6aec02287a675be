// ----------------------------------------------------------------------------
// cm_chip.sv : chip top with pad ring and core
// ----------------------------------------------------------------------------

module cm_chip (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        dbus_clk,
  input  wire [23:0] dbus_d,
  input  wire        dbus_l1a,
  input  wire        dbus_bcr,
  input  wire        tbus_clk,
  input  wire [23:0] tbus_d,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire [7:0]  cand_d,
  output wire        clk_out,
  output wire        ro_d,
  output wire        ro_busy,
  output wire        spi_miso,
  output wire        seu_flag
);

  // ------------------------------------------------------------------------
  // Core side of the pads
  // ------------------------------------------------------------------------

  wire        core_clk_core;
  wire        core_rst_n;
  wire        core_dbus_clk;
  wire [23:0] core_dbus_d;
  wire        core_dbus_l1a;
  wire        core_dbus_bcr;
  wire        core_tbus_clk;
  wire [23:0] core_tbus_d;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_scan_en;
  wire        core_test_mode;
  wire [7:0]  core_cand_d;
  wire        core_clk_out;
  wire        core_ro_d;
  wire        core_ro_busy;
  wire        core_spi_miso;
  wire        core_seu_flag;

  // ------------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------------

  cm_core u_core (
    .clk_core  (core_clk_core),
    .rst_n     (core_rst_n),
    .dbus_clk  (core_dbus_clk),
    .dbus_d    (core_dbus_d),
    .dbus_l1a  (core_dbus_l1a),
    .dbus_bcr  (core_dbus_bcr),
    .tbus_clk  (core_tbus_clk),
    .tbus_d    (core_tbus_d),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .scan_en   (core_scan_en),
    .test_mode (core_test_mode),
    .cand_d    (core_cand_d),
    .clk_out   (core_clk_out),
    .ro_d      (core_ro_d),
    .ro_busy   (core_ro_busy),
    .spi_miso  (core_spi_miso),
    .seu_flag  (core_seu_flag)
  );

  // ------------------------------------------------------------------------
  // Doublet bus
  // ------------------------------------------------------------------------

  // Every pad is kept through synthesis, since supply pads have no signal
  // pins.

  // The kit's pad models declare the bond-pad pin inout and leave their
  // supply pins to the layout's global connections, so both lint rules are
  // waived for the pad cells.
  /* verilator lint_off ASSIGNIN */
  /* verilator lint_off PINMISSING */

  (* keep *) sg13g2_IOPadIn u_pad_dbus_clk (
    .pad (dbus_clk),
    .p2c (core_dbus_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_0 (
    .pad (dbus_d[0]),
    .p2c (core_dbus_d[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_1 (
    .pad (dbus_d[1]),
    .p2c (core_dbus_d[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_2 (
    .pad (dbus_d[2]),
    .p2c (core_dbus_d[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_3 (
    .pad (dbus_d[3]),
    .p2c (core_dbus_d[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_4 (
    .pad (dbus_d[4]),
    .p2c (core_dbus_d[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_5 (
    .pad (dbus_d[5]),
    .p2c (core_dbus_d[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_6 (
    .pad (dbus_d[6]),
    .p2c (core_dbus_d[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_7 (
    .pad (dbus_d[7]),
    .p2c (core_dbus_d[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_8 (
    .pad (dbus_d[8]),
    .p2c (core_dbus_d[8])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_9 (
    .pad (dbus_d[9]),
    .p2c (core_dbus_d[9])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_10 (
    .pad (dbus_d[10]),
    .p2c (core_dbus_d[10])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_11 (
    .pad (dbus_d[11]),
    .p2c (core_dbus_d[11])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_12 (
    .pad (dbus_d[12]),
    .p2c (core_dbus_d[12])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_13 (
    .pad (dbus_d[13]),
    .p2c (core_dbus_d[13])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_14 (
    .pad (dbus_d[14]),
    .p2c (core_dbus_d[14])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_15 (
    .pad (dbus_d[15]),
    .p2c (core_dbus_d[15])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_16 (
    .pad (dbus_d[16]),
    .p2c (core_dbus_d[16])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_17 (
    .pad (dbus_d[17]),
    .p2c (core_dbus_d[17])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_18 (
    .pad (dbus_d[18]),
    .p2c (core_dbus_d[18])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_19 (
    .pad (dbus_d[19]),
    .p2c (core_dbus_d[19])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_20 (
    .pad (dbus_d[20]),
    .p2c (core_dbus_d[20])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_21 (
    .pad (dbus_d[21]),
    .p2c (core_dbus_d[21])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_22 (
    .pad (dbus_d[22]),
    .p2c (core_dbus_d[22])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_d_23 (
    .pad (dbus_d[23]),
    .p2c (core_dbus_d[23])
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_l1a (
    .pad (dbus_l1a),
    .p2c (core_dbus_l1a)
  );

  (* keep *) sg13g2_IOPadIn u_pad_dbus_bcr (
    .pad (dbus_bcr),
    .p2c (core_dbus_bcr)
  );

  // ------------------------------------------------------------------------
  // Triplet bus
  // ------------------------------------------------------------------------

  (* keep *) sg13g2_IOPadIn u_pad_tbus_clk (
    .pad (tbus_clk),
    .p2c (core_tbus_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_0 (
    .pad (tbus_d[0]),
    .p2c (core_tbus_d[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_1 (
    .pad (tbus_d[1]),
    .p2c (core_tbus_d[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_2 (
    .pad (tbus_d[2]),
    .p2c (core_tbus_d[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_3 (
    .pad (tbus_d[3]),
    .p2c (core_tbus_d[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_4 (
    .pad (tbus_d[4]),
    .p2c (core_tbus_d[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_5 (
    .pad (tbus_d[5]),
    .p2c (core_tbus_d[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_6 (
    .pad (tbus_d[6]),
    .p2c (core_tbus_d[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_7 (
    .pad (tbus_d[7]),
    .p2c (core_tbus_d[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_8 (
    .pad (tbus_d[8]),
    .p2c (core_tbus_d[8])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_9 (
    .pad (tbus_d[9]),
    .p2c (core_tbus_d[9])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_10 (
    .pad (tbus_d[10]),
    .p2c (core_tbus_d[10])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_11 (
    .pad (tbus_d[11]),
    .p2c (core_tbus_d[11])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_12 (
    .pad (tbus_d[12]),
    .p2c (core_tbus_d[12])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_13 (
    .pad (tbus_d[13]),
    .p2c (core_tbus_d[13])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_14 (
    .pad (tbus_d[14]),
    .p2c (core_tbus_d[14])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_15 (
    .pad (tbus_d[15]),
    .p2c (core_tbus_d[15])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_16 (
    .pad (tbus_d[16]),
    .p2c (core_tbus_d[16])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_17 (
    .pad (tbus_d[17]),
    .p2c (core_tbus_d[17])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_18 (
    .pad (tbus_d[18]),
    .p2c (core_tbus_d[18])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_19 (
    .pad (tbus_d[19]),
    .p2c (core_tbus_d[19])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_20 (
    .pad (tbus_d[20]),
    .p2c (core_tbus_d[20])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_21 (
    .pad (tbus_d[21]),
    .p2c (core_tbus_d[21])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_22 (
    .pad (tbus_d[22]),
    .p2c (core_tbus_d[22])
  );

  (* keep *) sg13g2_IOPadIn u_pad_tbus_d_23 (
    .pad (tbus_d[23]),
    .p2c (core_tbus_d[23])
  );

  // ------------------------------------------------------------------------
  // Candidates and readout
  // ------------------------------------------------------------------------

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_0 (
    .pad (cand_d[0]),
    .c2p (core_cand_d[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_1 (
    .pad (cand_d[1]),
    .c2p (core_cand_d[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_2 (
    .pad (cand_d[2]),
    .c2p (core_cand_d[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_3 (
    .pad (cand_d[3]),
    .c2p (core_cand_d[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_4 (
    .pad (cand_d[4]),
    .c2p (core_cand_d[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_5 (
    .pad (cand_d[5]),
    .c2p (core_cand_d[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_6 (
    .pad (cand_d[6]),
    .c2p (core_cand_d[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_cand_d_7 (
    .pad (cand_d[7]),
    .c2p (core_cand_d[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_clk_out (
    .pad (clk_out),
    .c2p (core_clk_out)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_d (
    .pad (ro_d),
    .c2p (core_ro_d)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_ro_busy (
    .pad (ro_busy),
    .c2p (core_ro_busy)
  );

  // ------------------------------------------------------------------------
  // Clock, reset, configuration and test
  // ------------------------------------------------------------------------

  (* keep *) sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (core_clk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_seu_flag (
    .pad (seu_flag),
    .c2p (core_seu_flag)
  );

  // ------------------------------------------------------------------------
  // Supply pads
  // ------------------------------------------------------------------------

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  /* verilator lint_on PINMISSING */
  /* verilator lint_on ASSIGNIN */

endmodule
