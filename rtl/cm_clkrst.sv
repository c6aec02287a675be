// ----------------------------------------------------------------------------
// cm_clkrst.sv : clock divider, test clock muxes and domain resets
// ----------------------------------------------------------------------------

module cm_clkrst (
  input  logic clk_core_in,
  input  logic dbus_clk_in,
  input  logic tbus_clk_in,
  input  logic spi_sclk_in,
  input  logic rst_n,
  input  logic test_mode,
  input  logic dcap_reset,
  input  logic tcap_reset,
  input  logic trig_reset,
  input  logic ro_reset,
  output logic clk_core,
  output logic clk_rd,
  output logic dbus_clk,
  output logic tbus_clk,
  output logic spi_sclk,
  output logic clk_out,
  output logic rd_phase,
  output logic rst_regs_n,
  output logic rst_dcap_bus_n,
  output logic rst_dcap_core_n,
  output logic rst_tcap_bus_n,
  output logic rst_tcap_core_n,
  output logic rst_trig_n,
  output logic rst_trig_rd_n,
  output logic rst_ro_n,
  output logic rst_spi_n
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic div_q;
  logic rd_phase_q;

  assign clk_core = clk_core_in;

  // rd_phase_q is a copy of div_q, high in the core cycles in which clk_rd
  // is high. The core logic reads the copy, to keep data loads off the
  // clock net.
  always_ff @(posedge clk_core or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      div_q      <= 1'b0;
      rd_phase_q <= 1'b0;
    end else begin
      div_q      <= ~div_q;
      rd_phase_q <= ~rd_phase_q;
    end
  end

  assign rd_phase = rd_phase_q;

  cm_clkmux u_mux_rd (
    .clk_func  (div_q),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk       (clk_rd)
  );

  cm_clkmux u_mux_dbus (
    .clk_func  (dbus_clk_in),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk       (dbus_clk)
  );

  cm_clkmux u_mux_tbus (
    .clk_func  (tbus_clk_in),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk       (tbus_clk)
  );

  cm_clkmux u_mux_sclk (
    .clk_func  (spi_sclk_in),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk       (spi_sclk)
  );

  assign clk_out = clk_rd;

  // --------------------------------------------------------------------------
  // Domain reset requests
  // --------------------------------------------------------------------------

  // The control bits are voted from three copies, and the voter can glitch
  // while a copy is corrected, so they are registered first. They enter each
  // domain's synchronizer as data, while only rst_n clears it: a clear that
  // mixed the two would stay low from a random start with no edge to act on.
  logic dcap_reset_q;
  logic tcap_reset_q;
  logic trig_reset_q;
  logic ro_reset_q;

  always_ff @(posedge clk_core or negedge rst_regs_n) begin
    if (!rst_regs_n) begin
      dcap_reset_q <= 1'b0;
      tcap_reset_q <= 1'b0;
      trig_reset_q <= 1'b0;
      ro_reset_q   <= 1'b0;
    end else begin
      dcap_reset_q <= dcap_reset;
      tcap_reset_q <= tcap_reset;
      trig_reset_q <= trig_reset;
      ro_reset_q   <= ro_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Release synchronizers
  // --------------------------------------------------------------------------

  logic regs_sync_n;
  logic dcap_bus_sync_n;
  logic dcap_core_sync_n;
  logic tcap_bus_sync_n;
  logic tcap_core_sync_n;
  logic trig_sync_n;
  logic trig_rd_sync_n;
  logic ro_sync_n;

  cm_sync u_rsync_regs (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (regs_sync_n)
  );

  cm_sync u_rsync_dcap_bus (
    .clk   (dbus_clk),
    .rst_n (rst_n),
    .d     (~dcap_reset_q),
    .q     (dcap_bus_sync_n)
  );

  cm_sync u_rsync_dcap_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (~dcap_reset_q),
    .q     (dcap_core_sync_n)
  );

  cm_sync u_rsync_tcap_bus (
    .clk   (tbus_clk),
    .rst_n (rst_n),
    .d     (~tcap_reset_q),
    .q     (tcap_bus_sync_n)
  );

  cm_sync u_rsync_tcap_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (~tcap_reset_q),
    .q     (tcap_core_sync_n)
  );

  cm_sync u_rsync_trig (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (~trig_reset_q),
    .q     (trig_sync_n)
  );

  cm_sync u_rsync_trig_rd (
    .clk   (clk_rd),
    .rst_n (rst_n),
    .d     (~trig_reset_q),
    .q     (trig_rd_sync_n)
  );

  cm_sync u_rsync_ro (
    .clk   (clk_rd),
    .rst_n (rst_n),
    .d     (~ro_reset_q),
    .q     (ro_sync_n)
  );

  // --------------------------------------------------------------------------
  // Test mode bypass
  // --------------------------------------------------------------------------

  // In test mode every reset comes straight from rst_n, so that the tester
  // controls it, and the synchronizers shift like any other flop.
  assign rst_regs_n      = test_mode ? rst_n : regs_sync_n;
  assign rst_dcap_bus_n  = test_mode ? rst_n : dcap_bus_sync_n;
  assign rst_dcap_core_n = test_mode ? rst_n : dcap_core_sync_n;
  assign rst_tcap_bus_n  = test_mode ? rst_n : tcap_bus_sync_n;
  assign rst_tcap_core_n = test_mode ? rst_n : tcap_core_sync_n;
  assign rst_trig_n      = test_mode ? rst_n : trig_sync_n;
  assign rst_trig_rd_n   = test_mode ? rst_n : trig_rd_sync_n;
  assign rst_ro_n        = test_mode ? rst_n : ro_sync_n;

  // No release synchronizer: spi_sclk runs only inside frames.
  assign rst_spi_n = rst_n;

endmodule
