// ----------------------------------------------------------------------------
// cm_core.sv : core of the coincidence-matrix chip
// ----------------------------------------------------------------------------

module cm_core #(
  parameter int MATRIX_WINDOW = 7
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        dbus_clk,
  input  logic [23:0] dbus_d,
  input  logic        dbus_l1a,
  input  logic        dbus_bcr,
  input  logic        tbus_clk,
  input  logic [23:0] tbus_d,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [7:0]  cand_d,
  output logic        clk_out,
  output logic        ro_d,
  output logic        ro_busy,
  output logic        spi_miso,
  output logic        seu_flag
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic clk_rd;
  logic clk_dbus;
  logic clk_tbus;
  logic clk_spi;
  logic rd_phase;

  logic rst_regs_n;
  logic rst_dcap_bus_n;
  logic rst_dcap_core_n;
  logic rst_tcap_bus_n;
  logic rst_tcap_core_n;
  logic rst_trig_n;
  logic rst_trig_rd_n;
  logic rst_ro_n;
  logic rst_spi_n;

  logic dcap_reset;
  logic tcap_reset;
  logic trig_reset;
  logic ro_reset;

  cm_clkrst u_clkrst (
    .clk_core_in     (clk_core),
    .dbus_clk_in     (dbus_clk),
    .tbus_clk_in     (tbus_clk),
    .spi_sclk_in     (spi_sclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .dcap_reset      (dcap_reset),
    .tcap_reset      (tcap_reset),
    .trig_reset      (trig_reset),
    .ro_reset        (ro_reset),
    .clk_core        (clk),
    .clk_rd          (clk_rd),
    .dbus_clk        (clk_dbus),
    .tbus_clk        (clk_tbus),
    .spi_sclk        (clk_spi),
    .clk_out         (clk_out),
    .rd_phase        (rd_phase),
    .rst_regs_n      (rst_regs_n),
    .rst_dcap_bus_n  (rst_dcap_bus_n),
    .rst_dcap_core_n (rst_dcap_core_n),
    .rst_tcap_bus_n  (rst_tcap_bus_n),
    .rst_tcap_core_n (rst_tcap_core_n),
    .rst_trig_n      (rst_trig_n),
    .rst_trig_rd_n   (rst_trig_rd_n),
    .rst_ro_n        (rst_ro_n),
    .rst_spi_n       (rst_spi_n)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        cand_train;
  logic [9:0]  latency;
  logic [47:0] mask_d;
  logic [47:0] mask_t;
  logic [13:0] align;
  logic [2:0]  max_cluster;
  logic [47:0] ormask_d;
  logic [47:0] ormask_t;
  logic [47:0] center;
  logic [9:0]  busy_threshold;
  logic [1:0]  read_delay;

  logic        spi_rd_toggle;
  logic        spi_wr_toggle;
  logic [6:0]  spi_addr;
  logic [15:0] spi_wdata;
  logic        spi_rd_ack_toggle;
  logic [15:0] spi_rdata;

  // Status and errors
  logic        d_locked;
  logic        t_locked;
  logic        paired;
  logic        paired_rd;
  logic        d_frame_err;
  logic        d_slip;
  logic        t_slip;
  logic [9:0]  derand_words;
  logic        overflow_pulse;

  cm_spi u_spi (
    .sclk          (clk_spi),
    .cs_n          (spi_cs_n),
    .mosi          (spi_mosi),
    .rst_n         (rst_spi_n),
    .miso          (spi_miso),
    .rd_toggle     (spi_rd_toggle),
    .wr_toggle     (spi_wr_toggle),
    .addr          (spi_addr),
    .wdata         (spi_wdata),
    .rd_ack_toggle (spi_rd_ack_toggle),
    .rdata         (spi_rdata)
  );

  cm_regs u_regs (
    .clk            (clk),
    .clk_rd         (clk_rd),
    .rst_n          (rst_regs_n),
    .scan_en        (scan_en),
    .rd_toggle      (spi_rd_toggle),
    .wr_toggle      (spi_wr_toggle),
    .addr           (spi_addr),
    .wdata          (spi_wdata),
    .rd_ack_toggle  (spi_rd_ack_toggle),
    .rdata          (spi_rdata),
    .dlock          (d_locked),
    .tlock          (t_locked),
    .paired         (paired),
    .busy           (ro_busy),
    .words          (derand_words),
    .d_frame_err    (d_frame_err),
    .d_slip         (d_slip),
    .t_slip         (t_slip),
    .overflow_pulse (overflow_pulse),
    .dcap_reset     (dcap_reset),
    .tcap_reset     (tcap_reset),
    .trig_reset     (trig_reset),
    .ro_reset       (ro_reset),
    .cand_train     (cand_train),
    .latency        (latency),
    .mask_d         (mask_d),
    .mask_t         (mask_t),
    .align          (align),
    .max_cluster    (max_cluster),
    .ormask_d       (ormask_d),
    .ormask_t       (ormask_t),
    .center         (center),
    .busy_threshold (busy_threshold),
    .read_delay     (read_delay),
    .seu_flag       (seu_flag)
  );

  // ==========================================================================
  // Capture and timing
  // ==========================================================================

  logic        d_rd_en;
  logic [1:0]  d_rd_idx;
  logic        d_rd_valid;
  logic [47:0] d_rd_hits;
  logic        d_rd_l1a;
  logic        d_rd_bcr;
  logic        d_new_valid;
  logic [1:0]  d_new_idx;
  logic        d_new_mark;

  logic        t_rd_en;
  logic [1:0]  t_rd_idx;
  logic        t_rd_valid;
  logic [47:0] t_rd_hits;
  logic        t_new_valid;
  logic [1:0]  t_new_idx;
  logic        t_new_mark;

  cm_capture #(
    .TRIPLET (0)
  ) u_dcap (
    .bus_clk   (clk_dbus),
    .bus_rst_n (rst_dcap_bus_n),
    .bus_d     (dbus_d),
    .bus_ctl   ({dbus_l1a, dbus_bcr}),
    .clk       (clk),
    .rst_n     (rst_dcap_core_n),
    .scan_en   (scan_en),
    .rd_en     (d_rd_en),
    .rd_idx    (d_rd_idx),
    .drop_lock (d_slip),
    .rd_valid  (d_rd_valid),
    .rd_hits   (d_rd_hits),
    .rd_l1a    (d_rd_l1a),
    .rd_bcr    (d_rd_bcr),
    .new_valid (d_new_valid),
    .new_idx   (d_new_idx),
    .new_mark  (d_new_mark),
    .locked    (d_locked),
    .frame_err (d_frame_err)
  );

  // The triplet bus has no L1A, BCR or frame check
  /* verilator lint_off PINCONNECTEMPTY */
  cm_capture #(
    .TRIPLET (1)
  ) u_tcap (
    .bus_clk   (clk_tbus),
    .bus_rst_n (rst_tcap_bus_n),
    .bus_d     (tbus_d),
    .bus_ctl   (2'b00),
    .clk       (clk),
    .rst_n     (rst_tcap_core_n),
    .scan_en   (scan_en),
    .rd_en     (t_rd_en),
    .rd_idx    (t_rd_idx),
    .drop_lock (t_slip),
    .rd_valid  (t_rd_valid),
    .rd_hits   (t_rd_hits),
    .rd_l1a    (),
    .rd_bcr    (),
    .new_valid (t_new_valid),
    .new_idx   (t_new_idx),
    .new_mark  (t_new_mark),
    .locked    (t_locked),
    .frame_err ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [11:0] bcid;
  logic        l1a;

  cm_ttc u_ttc (
    .clk         (clk),
    .rst_n       (rst_trig_n),
    .d_new_valid (d_new_valid),
    .d_new_idx   (d_new_idx),
    .d_new_mark  (d_new_mark),
    .d_locked    (d_locked),
    .d_frame_err (d_frame_err),
    .t_new_valid (t_new_valid),
    .t_new_idx   (t_new_idx),
    .t_new_mark  (t_new_mark),
    .t_locked    (t_locked),
    .read_delay  (read_delay),
    .rd_phase    (rd_phase),
    .d_rd_valid  (d_rd_valid),
    .d_rd_l1a    (d_rd_l1a),
    .d_rd_bcr    (d_rd_bcr),
    .d_rd_en     (d_rd_en),
    .d_rd_idx    (d_rd_idx),
    .t_rd_en     (t_rd_en),
    .t_rd_idx    (t_rd_idx),
    .paired      (paired),
    .paired_rd   (paired_rd),
    .d_slip      (d_slip),
    .t_slip      (t_slip),
    .bcid        (bcid),
    .l1a         (l1a)
  );

  // ==========================================================================
  // Trigger path
  // ==========================================================================

  // s1: masks and alignment. Both captures are read in one cycle, and the
  // triplet's read valid starts the pipeline.
  logic        valid1;
  logic [47:0] dhits_a;
  logic [47:0] thits_a;

  cm_align u_align (
    .clk       (clk),
    .rst_n     (rst_trig_n),
    .scan_en   (scan_en),
    .valid_in  (t_rd_valid),
    .paired    (paired),
    .dhits     (d_rd_hits),
    .thits     (t_rd_hits),
    .mask_d    (mask_d),
    .mask_t    (mask_t),
    .align     (align),
    .valid_out (valid1),
    .dhits_a   (dhits_a),
    .thits_a   (thits_a)
  );

  // s2: declustering
  logic        valid2;
  logic [47:0] dhits_c;
  logic [47:0] thits_c;

  cm_decluster u_decl (
    .clk         (clk),
    .rst_n       (rst_trig_n),
    .scan_en     (scan_en),
    .valid_in    (valid1),
    .dhits       (dhits_a),
    .thits       (thits_a),
    .max_cluster (max_cluster),
    .valid_out   (valid2),
    .dhits_c     (dhits_c),
    .thits_c     (thits_c)
  );

  // s3: OR masks and majorities
  logic        valid3;
  logic [11:0] pivot;
  logic [15:0] tmaj;

  cm_majority u_maj (
    .clk       (clk),
    .rst_n     (rst_trig_n),
    .scan_en   (scan_en),
    .valid_in  (valid2),
    .dhits     (dhits_c),
    .thits     (thits_c),
    .ormask_d  (ormask_d),
    .ormask_t  (ormask_t),
    .valid_out (valid3),
    .pivot     (pivot),
    .tmaj      (tmaj)
  );

  // s5: coincidence matrix
  logic        valid5;
  logic [11:0] fire;
  logic [47:0] offset;

  cm_matrix #(
    .WINDOW (MATRIX_WINDOW)
  ) u_matrix (
    .clk       (clk),
    .rst_n     (rst_trig_n),
    .scan_en   (scan_en),
    .valid_in  (valid3),
    .pivot     (pivot),
    .tmaj      (tmaj),
    .center    (center),
    .valid_out (valid5),
    .fire      (fire),
    .offset    (offset)
  );

  // s8: selection
  logic        valid8;
  logic [15:0] cand;
  logic        cand_toggle;

  cm_select u_select (
    .clk         (clk),
    .rst_n       (rst_trig_n),
    .scan_en     (scan_en),
    .valid_in    (valid5),
    .fire        (fire),
    .offset      (offset),
    .valid_out   (valid8),
    .cand        (cand),
    .cand_toggle (cand_toggle)
  );

  cm_cand_tx u_candtx (
    .clk         (clk_rd),
    .rst_n       (rst_trig_rd_n),
    .cand        (cand),
    .cand_toggle (cand_toggle),
    .train       (cand_train),
    .paired      (paired_rd),
    .cand_d      (cand_d)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic        xing;
  logic [63:0] word_d;
  logic [63:0] word_t;
  logic [31:0] word_c;
  logic        word_ok;
  logic        l1a_now;
  logic        stream_ready;

  cm_latency_buffer u_lbuf (
    .clk_core     (clk),
    .rst_core_n   (rst_trig_n),
    .scan_en      (scan_en),
    .paired       (paired),
    .rd_phase     (rd_phase),
    .valid1       (valid1),
    .dhits_a      (dhits_a),
    .thits_a      (thits_a),
    .bcid         (bcid),
    .l1a          (l1a),
    .valid3       (valid3),
    .pivot        (pivot),
    .tmaj         (tmaj),
    .valid8       (valid8),
    .cand         (cand),
    .clk_rd       (clk_rd),
    .rst_n        (rst_ro_n),
    .paired_rd    (paired_rd),
    .latency      (latency),
    .xing         (xing),
    .word_d       (word_d),
    .word_t       (word_t),
    .word_c       (word_c),
    .word_ok      (word_ok),
    .l1a_now      (l1a_now),
    .stream_ready (stream_ready)
  );

  // Event queue and byte-wide reads between derandomizer and formatter
  logic        derand_busy;
  logic        event_ready;
  logic [11:0] event_l1id;
  logic        event_empty;
  logic        event_l1id_invalid;
  logic        event_overflow;
  logic        event_pop;
  logic        read_request;
  logic [1:0]  read_word;
  logic        read_grant;
  logic        read_loaded;
  logic [3:0]  byte_index;
  logic [1:0]  byte_c_select;
  logic [7:0]  byte_d;
  logic [7:0]  byte_t;
  logic [7:0]  byte_c;
  logic [7:0]  nonzero_d;
  logic [7:0]  nonzero_t;
  logic [7:0]  parity_d;
  logic [7:0]  parity_t;
  logic [7:0]  parity_c;

  cm_derandomizer u_derand (
    .clk                (clk_rd),
    .rst_n              (rst_ro_n),
    .scan_en            (scan_en),
    .xing               (xing),
    .word_d             (word_d),
    .word_t             (word_t),
    .word_c             (word_c),
    .word_ok            (word_ok),
    .l1a_now            (l1a_now),
    .stream_ready       (stream_ready),
    .paired             (paired_rd),
    .busy_threshold     (busy_threshold),
    .busy               (derand_busy),
    .words              (derand_words),
    .overflow_pulse     (overflow_pulse),
    .event_ready        (event_ready),
    .event_l1id         (event_l1id),
    .event_empty        (event_empty),
    .event_l1id_invalid (event_l1id_invalid),
    .event_overflow     (event_overflow),
    .event_pop          (event_pop),
    .read_request       (read_request),
    .read_word          (read_word),
    .read_grant         (read_grant),
    .read_loaded        (read_loaded),
    .byte_index         (byte_index),
    .byte_c_select      (byte_c_select),
    .byte_d             (byte_d),
    .byte_t             (byte_t),
    .byte_c             (byte_c),
    .nonzero_d          (nonzero_d),
    .nonzero_t          (nonzero_t),
    .parity_d           (parity_d),
    .parity_t           (parity_t),
    .parity_c           (parity_c)
  );

  cm_formatter u_fmt (
    .clk                (clk_rd),
    .rst_n              (rst_ro_n),
    .busy               (derand_busy),
    .seu_flag           (seu_flag),
    .event_ready        (event_ready),
    .event_l1id         (event_l1id),
    .event_empty        (event_empty),
    .event_l1id_invalid (event_l1id_invalid),
    .event_overflow     (event_overflow),
    .event_pop          (event_pop),
    .read_request       (read_request),
    .read_word          (read_word),
    .read_grant         (read_grant),
    .read_loaded        (read_loaded),
    .byte_index         (byte_index),
    .byte_c_select      (byte_c_select),
    .byte_d             (byte_d),
    .byte_t             (byte_t),
    .byte_c             (byte_c),
    .nonzero_d          (nonzero_d),
    .nonzero_t          (nonzero_t),
    .parity_d           (parity_d),
    .parity_t           (parity_t),
    .parity_c           (parity_c),
    .ro_d               (ro_d),
    .ro_busy            (ro_busy)
  );

endmodule
