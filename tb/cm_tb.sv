// ----------------------------------------------------------------------------
// cm_tb.sv : chip testbench, driven and checked at the pins
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module cm_tb;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic        clk_core  = 1'b0;
  logic        rst_n     = 1'b1;
  logic        dbus_clk  = 1'b0;
  logic [23:0] dbus_d    = '0;
  logic        dbus_l1a  = 1'b0;
  logic        dbus_bcr  = 1'b0;
  logic        tbus_clk  = 1'b0;
  logic [23:0] tbus_d    = '0;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b0;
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
  // Constants shared with the case generator
  // --------------------------------------------------------------------------

  localparam int          MAX_WORDS   = 16384;
  localparam int          MAX_LABELS  = 131072;
  localparam int          MAX_EVENTS  = 1024;
  localparam int          MAX_EPOCHS  = 64;
  localparam int          MAX_FRAME   = 96;
  localparam int          LATENCY_MAX = 20;

  localparam logic [23:0] P0 = 24'h5AF0C3;
  localparam logic [23:0] P1 = 24'hA50F3C;
  localparam logic [23:0] PM = 24'h3CA50F;
  localparam logic [23:0] NONE_LABEL = 24'hFFFFFF;

  localparam int OP_END  = 1;
  localparam int OP_RSTN = 2;
  localparam int OP_SPI  = 3;
  localparam int OP_SCAN = 4;

  localparam int SKIP    = 1;
  localparam int EXTRA   = 2;
  localparam int DROP    = 3;
  localparam int REPHASE = 4;

  localparam int HITS  = 1;
  localparam int TRAIN = 2;

  localparam int C_OFF           = 0;
  localparam int C_IDLE          = 1;
  localparam int C_ANCHOR        = 2;
  localparam int C_RESUME        = 3;
  localparam int C_TRAIN         = 4;
  localparam int C_TRAIN_OR_IDLE = 5;
  localparam int C_FLAG_LIMIT     = 1;
  localparam int C_FLAG_PHASE     = 2;
  localparam int C_FLAG_TRAIN_REF = 4;

  localparam int B_OFF   = 0;
  localparam int B_ONE   = 1;
  localparam int B_READY = 2;

  localparam int R_LIVE = 0;
  localparam int R_CUT  = 1;
  localparam int R_ZERO = 2;

  localparam int S_OFF  = 0;
  localparam int S_LOW  = 1;
  localparam int S_HIGH = 2;

  localparam int EV_FULL   = 0;
  localparam int EV_EMPTY  = 1;
  localparam int EV_EITHER = 2;

  localparam int TOL_L1ID     = 1;
  localparam int MUST_SEND    = 2;
  localparam int DROP_CLEARED = 4;
  localparam int MAYBE_COUNTED = 8;

  localparam int QUEUE_EVENTS = 64;
  localparam int COUNT_MAX    = 8;

  localparam int SEC_COMMANDS   = 0;
  localparam int SEC_SEGMENTS   = 1;
  localparam int SEC_OVERRIDES  = 2;
  localparam int SEC_MARKS      = 3;
  localparam int SEC_DBUS       = 4;
  localparam int SEC_TBUS       = 5;
  localparam int SEC_CANDS      = 6;
  localparam int SEC_CAND_REG   = 7;
  localparam int SEC_BUSY_REG   = 8;
  localparam int SEC_RO_REG     = 9;
  localparam int SEC_SEU_REG    = 10;
  localparam int SEC_EVENTS     = 11;
  localparam int SEC_BYTES      = 12;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       test_name;
  string       cases_dir;
  real         period_ns;
  longint      half;
  longint      tc;
  longint      tb;
  longint      xp;
  longint      drive_delay;
  longint      extra_at;
  longint      extra_width;
  longint      end_time;
  bit          workload;
  int          min_seen_set;
  int          min_seen_clear;
  int          min_load_rises;
  int          min_load_only;
  int          min_seu_set;
  int          min_seu_clear_after;
  int          min_seu_pulses;
  int          min_seu_load_falls;
  int          min_seu_load_only;
  int          min_seu_load_rises;
  int          min_drops;
  int          min_drop_accepts;
  int          min_drop_clears;
  bit          active = 1'b0;
  bit          scan_hold = 1'b0;
  int          fails = 0;
  int          events_seen;
  int          cands_seen;

  bit [175:0]  case_mem [0:MAX_WORDS-1];
  int          sec [0:12];

  longint      td0 [0:MAX_LABELS-1];
  longint      tt0 [0:MAX_LABELS-1];

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  // The run stops after a few failures, so that the first ones stay readable.
  task automatic fail(input string message);
    if (fails >= 8)
      return;
    $display("BENCH FAIL %s: %s (at %0d ps)", test_name, message, $time);
    fails++;
    if (fails >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fails);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Case memory access
  // --------------------------------------------------------------------------

  function automatic bit [175:0] entry(input int section, input int index);
    return case_mem[sec[section] + index];
  endfunction

  function automatic bit is_end(input bit [175:0] value);
    return &value;
  endfunction

  function automatic int section_size(input int section);
    int count;
    count = 0;
    while (!is_end(entry(section, count)))
      count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus hash, shared with the case generator
  // --------------------------------------------------------------------------

  function automatic int unsigned hash32(input int unsigned a, input int unsigned b,
                                         input int unsigned c);
    int unsigned x;
    x = a ^ (b * 32'h9E3779B1) ^ (c * 32'h85EBCA77);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [95:0] random_hits(input int unsigned seed, input int unsigned noise,
                                              input int unsigned muon, input int unsigned label);
    logic [47:0] doublet;
    logic [47:0] triplet;
    int unsigned h;
    int          row;
    int          offset;
    int          channel;
    int unsigned wide;
    int unsigned d_miss;
    int unsigned t_miss;
    doublet = '0;
    triplet = '0;

    // channel noise
    if (noise != 0) begin
      for (int k = 0; k < 96; k++) begin
        if ((hash32(seed, label, k) & 32'hFFFF) < noise) begin
          if (k < 48)
            doublet[k] = 1'b1;
          else
            triplet[k - 48] = 1'b1;
        end
      end
    end

    // tracks
    for (int track = 0; track < 2; track++) begin
      h = hash32(seed, label, 100 + track);
      if ((h & 32'hFFFF) < muon) begin
        row    = int'((h >> 16) % 12);
        offset = int'((h >> 20) % 17) - 8;
        wide   = (h >> 25) & 1;
        d_miss = (h >> 26) & 7;
        t_miss = (h >> 29) & 3;
        for (int layer = 0; layer < 4; layer++) begin
          if (layer != int'(d_miss)) begin
            doublet[12 * layer + row] = 1'b1;
            if (wide != 0 && row < 11)
              doublet[12 * layer + row + 1] = 1'b1;
          end
        end
        channel = row + 2 + offset;
        if (channel >= 0 && channel <= 15) begin
          for (int layer = 0; layer < 3; layer++) begin
            if (layer != int'(t_miss))
              triplet[16 * layer + channel] = 1'b1;
          end
        end
      end
    end
    return {triplet, doublet};
  endfunction

  // --------------------------------------------------------------------------
  // Crossing contents
  // --------------------------------------------------------------------------

  // Cursors only move forward, since each bus sends its crossings in order.
  function automatic void crossing_data(input int label, inout int seg_cursor,
                                        inout int ovr_cursor, inout int mark_cursor,
                                        output logic [47:0] doublet, output logic [47:0] triplet,
                                        output logic l1a, output logic bcr);
    bit [175:0]  item;
    int unsigned seed;
    int unsigned noise;
    int unsigned muon;
    int          dmode;
    int          tmode;
    logic [95:0] hits;
    bit          has_override;
    logic [47:0] ovr_d;
    logic [47:0] ovr_t;

    while (!is_end(entry(SEC_SEGMENTS, seg_cursor + 1))
           && int'(entry(SEC_SEGMENTS, seg_cursor + 1)[23:0]) <= label)
      seg_cursor++;
    item  = entry(SEC_SEGMENTS, seg_cursor);
    seed  = item[55:24];
    noise = 32'(item[71:56]);
    muon  = 32'(item[87:72]);
    dmode = int'(item[91:88]);
    tmode = int'(item[95:92]);

    while (!is_end(entry(SEC_OVERRIDES, ovr_cursor))
           && int'(entry(SEC_OVERRIDES, ovr_cursor)[23:0]) < label)
      ovr_cursor++;
    item = entry(SEC_OVERRIDES, ovr_cursor);
    has_override = !is_end(item) && int'(item[23:0]) == label;
    ovr_d = item[71:24];
    ovr_t = item[119:72];

    while (!is_end(entry(SEC_MARKS, mark_cursor))
           && int'(entry(SEC_MARKS, mark_cursor)[23:0]) < label)
      mark_cursor++;
    item = entry(SEC_MARKS, mark_cursor);
    if (!is_end(item) && int'(item[23:0]) == label) begin
      bcr = item[24];
      l1a = item[25];
    end else begin
      bcr = 1'b0;
      l1a = 1'b0;
    end

    if (has_override)
      hits = {ovr_t, ovr_d};
    else if (dmode == HITS || tmode == HITS)
      hits = random_hits(seed, noise, muon, label);
    else
      hits = '0;
    doublet = (dmode == HITS) ? hits[47:0] : '0;
    if (bcr)
      triplet = {PM, P0};
    else if (tmode == TRAIN)
      triplet = {P1, P0};
    else if (tmode == HITS)
      triplet = hits[95:48];
    else
      triplet = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Event bookkeeping
  // --------------------------------------------------------------------------

  int          event_count;
  int          epoch_base  [0:MAX_EPOCHS-1];
  int          epoch_size  [0:MAX_EPOCHS-1];
  longint      ev_sent     [0:MAX_EVENTS-1];
  bit          ev_protect  [0:MAX_EVENTS-1];
  bit          ev_received [0:MAX_EVENTS-1];
  bit          ev_started  [0:MAX_EVENTS-1];
  bit          ev_overflow [0:MAX_EVENTS-1];
  longint      ev_pop      [0:MAX_EVENTS-1];
  longint      ev_pop_late [0:MAX_EVENTS-1];
  bit          ev_accepted [0:MAX_EVENTS-1];
  bit          ev_unknown  [0:MAX_EVENTS-1];
  bit          ev_free_set [0:MAX_EPOCHS-1];
  bit          ev_free_l1id[0:MAX_EPOCHS-1];
  int          l1a_total;
  int          sent_total;
  int          drop_total;
  int          cleared_total;
  int          ignored_total;
  int          ignored_pins;
  int          maybe_counted;
  int          either_full;
  int          either_empty;
  int          ignore_cursor;
  int          drop_sure_total;
  int          accept_after_drop_total;
  int          event_cursor;
  longint      busy_high_time;

  function automatic int ev_label(input int index);
    return int'(entry(SEC_EVENTS, index)[23:0]);
  endfunction

  function automatic int ev_epoch(input int index);
    return int'(entry(SEC_EVENTS, index)[31:24]);
  endfunction

  function automatic int ev_l1id(input int index);
    return int'(entry(SEC_EVENTS, index)[43:32]);
  endfunction

  function automatic int ev_class(input int index);
    return int'(entry(SEC_EVENTS, index)[47:44]);
  endfunction

  function automatic int ev_tolerance(input int index);
    return int'(entry(SEC_EVENTS, index)[51:48]);
  endfunction

  function automatic int ev_length(input int index);
    return int'(entry(SEC_EVENTS, index)[59:52]);
  endfunction

  function automatic int ev_latency(input int index);
    return int'(entry(SEC_EVENTS, index)[89:80]);
  endfunction

  function automatic bit ev_busy_seen(input int index);
    return entry(SEC_EVENTS, index)[90];
  endfunction

  function automatic bit ev_seu_set(input int index);
    return entry(SEC_EVENTS, index)[91];
  endfunction

  function automatic bit ev_seu_clear(input int index);
    return entry(SEC_EVENTS, index)[92];
  endfunction

  function automatic logic [7:0] ev_byte(input int index, input int position);
    int offset;
    offset = int'(entry(SEC_EVENTS, index)[79:60]) + position;
    return entry(SEC_BYTES, offset / 16)[8 * (offset % 16) +: 8];
  endfunction

  // An L1A that comes once pairing is surely lost is marked, and has no event
  function automatic bit l1a_ignored(input int label);
    bit [175:0] item;
    while (!is_end(entry(SEC_MARKS, ignore_cursor))
           && int'(entry(SEC_MARKS, ignore_cursor)[23:0]) < label)
      ignore_cursor++;
    item = entry(SEC_MARKS, ignore_cursor);
    return !is_end(item) && int'(item[23:0]) == label && item[26];
  endfunction

  // L1A seen at the pins: remember when, and whether BUSY had been low
  task automatic note_l1a(input int label, input longint time_ps);
    while (event_cursor < event_count && ev_label(event_cursor) < label)
      event_cursor++;
    if (event_cursor >= event_count || ev_label(event_cursor) != label) begin
      if (l1a_ignored(label))
        ignored_pins++;
      else
        fail($sformatf("case data: L1A at crossing %0d has no expected event", label));
      return;
    end
    ev_sent[event_cursor]    = time_ps;
    ev_protect[event_cursor] = (time_ps - busy_high_time) > 16 * xp;
  endtask

  // --------------------------------------------------------------------------
  // Bus senders
  // --------------------------------------------------------------------------

  task automatic drive_beat(input int bus, input logic [47:0] value, input int beat,
                            input logic l1a, input logic bcr);
    if (scan_hold)
      return;
    if (bus == 0) begin
      dbus_d   = beat == 0 ? value[23:0] : value[47:24];
      dbus_l1a = l1a;
      dbus_bcr = bcr;
    end else begin
      tbus_d = beat == 0 ? value[23:0] : value[47:24];
    end
  endtask

  task automatic set_bus_clock(input int bus, input logic level);
    if (bus == 0)
      dbus_clk = level;
    else
      tbus_clk = level;
  endtask

  task automatic record_capture(input int bus, input int label, input int beat,
                                input longint time_ps, input logic l1a);
    if (beat != 0)
      return;
    if (label >= MAX_LABELS) begin
      fail("case data: crossing label out of range");
      return;
    end
    if (bus == 0) begin
      td0[label] = time_ps;
      if (l1a)
        note_l1a(label, time_ps);
    end else begin
      tt0[label] = time_ps;
    end
  endtask

  task automatic run_bus(input int bus, input longint phase);
    int          label;
    int          beat;
    int          next_label;
    int          next_beat;
    longint      edge_time;
    int          pert_cursor;
    bit [175:0]  pert;
    int          kind;
    int          seg_cursor;
    int          ovr_cursor;
    int          mark_cursor;
    logic [47:0] doublet;
    logic [47:0] triplet;
    logic [47:0] value;
    logic        l1a;
    logic        bcr;
    logic        value_l1a;
    logic        value_bcr;

    label       = 0;
    beat        = 0;
    edge_time   = phase;
    pert_cursor = 0;
    seg_cursor  = 0;
    ovr_cursor  = 0;
    mark_cursor = 0;
    crossing_data(0, seg_cursor, ovr_cursor, mark_cursor, doublet, triplet, l1a, bcr);
    value       = bus == 0 ? doublet : triplet;
    value_l1a   = l1a;
    value_bcr   = bcr;
    drive_beat(bus, value, 0, value_l1a, value_bcr);

    forever begin
      // perturbation planned at this beat
      pert = entry(bus == 0 ? SEC_DBUS : SEC_TBUS, pert_cursor);
      kind = 0;
      if (!is_end(pert) && int'(pert[23:0]) == label && int'(pert[24]) == beat) begin
        kind = int'(pert[31:28]);
        pert_cursor++;
      end
      if (kind == SKIP)
        edge_time += tb;

      #(edge_time - $time);
      set_bus_clock(bus, 1'b1);
      record_capture(bus, label, beat, edge_time, value_l1a);

      next_label = beat == 0 ? label : label + 1;
      next_beat  = beat == 0 ? 1 : 0;
      if (kind == DROP) begin
        next_label = next_beat == 0 ? next_label : next_label + 1;
        next_beat  = next_beat == 0 ? 1 : 0;
      end

      if (kind == EXTRA) begin
        #(drive_delay);
        if (next_beat == 0) begin
          crossing_data(next_label, seg_cursor, ovr_cursor, mark_cursor, doublet, triplet, l1a, bcr);
          value     = bus == 0 ? doublet : triplet;
          value_l1a = l1a;
          value_bcr = bcr;
        end
        drive_beat(bus, value, next_beat, value_l1a, value_bcr);
        #(tb / 2 - drive_delay);
        set_bus_clock(bus, 1'b0);
        #(extra_at - tb / 2);
        set_bus_clock(bus, 1'b1);
        record_capture(bus, next_label, next_beat, edge_time + extra_at, value_l1a);
        next_label = next_beat == 0 ? next_label : next_label + 1;
        next_beat  = next_beat == 0 ? 1 : 0;
        #(drive_delay);
        if (next_beat == 0) begin
          crossing_data(next_label, seg_cursor, ovr_cursor, mark_cursor, doublet, triplet, l1a, bcr);
          value     = bus == 0 ? doublet : triplet;
          value_l1a = l1a;
          value_bcr = bcr;
        end
        drive_beat(bus, value, next_beat, value_l1a, value_bcr);
        #(extra_width - drive_delay);
        set_bus_clock(bus, 1'b0);
        edge_time += tb;
      end else begin
        if (kind == REPHASE) begin
          next_label = int'(pert[55:32]);
          next_beat  = 0;
        end
        #(drive_delay);
        if (next_beat == 0) begin
          crossing_data(next_label, seg_cursor, ovr_cursor, mark_cursor, doublet, triplet, l1a, bcr);
          value     = bus == 0 ? doublet : triplet;
          value_l1a = l1a;
          value_bcr = bcr;
        end
        drive_beat(bus, value, next_beat, value_l1a, value_bcr);
        #(tb / 2 - drive_delay);
        set_bus_clock(bus, 1'b0);
        if (kind == REPHASE)
          edge_time = longint'(pert[95:56]);
        else
          edge_time += tb;
      end
      label = next_label;
      beat  = next_beat;
    end
  endtask

  task automatic run_core_clock();
    forever begin
      #(half);
      clk_core = ~clk_core;
    end
  endtask

  // --------------------------------------------------------------------------
  // SPI master
  // --------------------------------------------------------------------------

  task automatic spi_frame(input bit [15:0] a, input bit [31:0] b, input bit [31:0] c,
                           input bit [31:0] d, input bit [15:0] e);
    int          edges;
    bit          fast;
    bit   [63:0] mosi;
    logic [31:0] miso;
    int          rst_edge;
    longint      rst_width;
    longint      first;
    logic [15:0] expect_value;
    logic [15:0] expect_mask;

    edges        = int'(a[15:8]);
    fast         = a[0];
    mosi         = {b, c};
    rst_edge     = int'(e[15:8]);
    rst_width    = longint'(e[7:0]) * 10000;
    first        = fast ? 10000 : 50000;
    expect_value = d[31:16];
    expect_mask  = d[15:0];
    miso         = '0;

    spi_cs_n = 1'b0;
    spi_mosi = mosi[63];
    #(first - 1000);
    for (int k = 1; k <= edges; k++) begin
      if (k <= 32)
        miso = {miso[30:0], spi_miso};
      #(1000);
      spi_sclk = 1'b1;
      if (k == rst_edge) begin
        fork
          begin
            #(20000);
            rst_n = 1'b0;
            #(rst_width);
            rst_n = 1'b1;
          end
        join_none
      end
      #(50000);
      spi_sclk = 1'b0;
      spi_mosi = k < 64 ? mosi[63 - k] : 1'b0;
      if (k < edges)
        #(49000);
    end
    #(50000);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    if (edges >= 32) begin
      if (miso[31:16] !== 16'h0000)
        fail($sformatf("SPI frame to 0x%02h: MISO bits 31:16 = 0x%04h, expected 0",
                       b[30:24], miso[31:16]));
      if ((miso[15:0] & expect_mask) !== (expect_value & expect_mask))
        fail($sformatf("SPI frame to 0x%02h: read 0x%04h, expected 0x%04h under mask 0x%04h",
                       b[30:24], miso[15:0], expect_value, expect_mask));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // With test_mode at 1 every register runs on clk_core, the SPI slave
  // included, so a frame here shifts one bit per core cycle.
  task automatic scan_frame(input bit [6:0] address, input logic [15:0] expect_value,
                            input logic [15:0] expect_mask);
    bit   [31:0] mosi;
    logic [31:0] miso;
    mosi = {1'b0, address, 24'h000000};
    miso = '0;
    @(negedge clk_core);
    spi_cs_n = 1'b0;
    spi_mosi = mosi[31];
    for (int k = 1; k <= 32; k++) begin
      #(half / 2);
      miso = {miso[30:0], spi_miso};
      @(negedge clk_core);
      spi_mosi = k < 32 ? mosi[31 - k] : 1'b0;
    end
    spi_cs_n = 1'b1;
    if (miso[31:16] !== 16'h0000 || (miso[15:0] & expect_mask) !== (expect_value & expect_mask))
      fail($sformatf("test mode: frame to 0x%02h read 0x%08h, expected 0x%04h under mask 0x%04h",
                     address, miso, expect_value, expect_mask));
    repeat (40) @(negedge clk_core);
  endtask

  task automatic scan_check(input bit [15:0] status_before, input bit [15:0] status_after,
                            input bit [15:0] status_mask);
    active    = 1'b0;
    scan_hold = 1'b1;
    dbus_d    = '0;
    dbus_l1a  = 1'b0;
    dbus_bcr  = 1'b0;
    tbus_d    = '0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (8) @(negedge clk_core);

    // forwarded clock at the core rate
    for (int k = 0; k < 16; k++) begin
      @(posedge clk_core);
      #(half / 2);
      if (clk_out !== 1'b1)
        fail("test mode: clk_out low after a rising clk_core edge");
      @(negedge clk_core);
      #(half / 2);
      if (clk_out !== 1'b0)
        fail("test mode: clk_out high after a falling clk_core edge");
    end
    scan_frame(7'h03, status_before, status_mask);

    // doublet BCR and triplet training, one beat per core cycle
    for (int k = 0; k < 8; k++) begin
      dbus_bcr = k < 2;
      tbus_d   = k[0] ? P1 : P0;
      @(negedge clk_core);
    end
    dbus_bcr = 1'b0;
    tbus_d   = '0;
    repeat (16) @(negedge clk_core);
    scan_frame(7'h03, status_after, status_mask);
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  task automatic run_sequencer();
    bit [175:0] item;
    int         op;
    longint     at;
    int         index;
    index = 0;
    forever begin
      item = entry(SEC_COMMANDS, index);
      if (is_end(item)) begin
        fail("case data: no end command");
        $finish;
      end
      op = int'(item[175:168]);
      at = longint'(item[167:128]);
      if (at < $time)
        fail($sformatf("case data: command %0d late by %0d ps", index, $time - at));
      else
        #(at - $time);
      case (op)
        OP_END: begin
          end_checks();
          if (fails == 0)
            $display("BENCH PASS");
          $finish;
        end
        OP_RSTN: begin
          rst_n = 1'b0;
          #(longint'(item[111:80]));
          rst_n = 1'b1;
        end
        OP_SPI: spi_frame(item[127:112], item[111:80], item[79:48], item[47:16], item[15:0]);
        OP_SCAN: scan_check(item[95:80], item[63:48], item[31:16]);
        default: fail($sformatf("case data: unknown command %0d", op));
      endcase
      index++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Candidate receiver
  // --------------------------------------------------------------------------

  longint c_rise_time = 0;
  int     c_cursor;
  int     c_kind;
  int     c_flags;
  int     c_n1;
  int     c_until;
  int     c_delay;
  bit     c_searching;
  bit     c_anchored;
  longint c_anchor_time;
  int     c_anchor_label;
  bit     c_train_valid;
  longint c_train_time;
  bit     c_ref_valid;
  longint c_ref_time;
  int     c_exp_cursor;
  int     c_lat_min;
  int     c_lat_max;
  int     c_lat_count;
  int     c_anchor_flags;
  int     c_anchor_delay;
  bit     c_ref_lat_valid;
  int     c_ref_lat;
  int     run_lat_min;
  int     run_lat_max;
  int     run_lat_count;
  int     phase_count;
  int     phase_limit_count;
  int     run_first_label;
  int     run_last_label;
  longint run_first_time;
  longint run_last_time;

  function automatic logic [15:0] expected_cand(input int label);
    bit [175:0] item;
    if (c_exp_cursor > 0 && int'(entry(SEC_CANDS, c_exp_cursor - 1)[23:0]) >= label)
      c_exp_cursor = 0;
    while (!is_end(entry(SEC_CANDS, c_exp_cursor))
           && int'(entry(SEC_CANDS, c_exp_cursor)[23:0]) < label)
      c_exp_cursor++;
    item = entry(SEC_CANDS, c_exp_cursor);
    if (!is_end(item) && int'(item[23:0]) == label)
      return item[39:24];
    return 16'hF0F0;
  endfunction

  // One line per bus phase: the capture edge of beat 0 on each bus, after
  // the last rising clk_out edge.
  task automatic print_phase();
    string  setting;
    longint d_offset;
    longint t_offset;
    d_offset = (td0[c_anchor_label] - c_anchor_time) % tb;
    t_offset = (tt0[c_anchor_label] - c_anchor_time) % tb;
    if (d_offset < 0)
      d_offset += tb;
    if (t_offset < 0)
      t_offset += tb;
    if (c_anchor_delay != 0)
      setting = $sformatf(", READ_DELAY %0d", c_anchor_delay);
    else if ((c_anchor_flags & C_FLAG_LIMIT) == 0)
      setting = ", ALIGN or READ_DELAY not 0";
    else
      setting = "";
    phase_count++;
    if ((c_anchor_flags & C_FLAG_LIMIT) != 0)
      phase_limit_count++;
    if (c_lat_min == c_lat_max)
      $display("latency: phase %0d, dbus_clk %0d ps and tbus_clk %0d ps after clk_out%s: %0d cycles over %0d crossings",
               phase_count, d_offset, t_offset, setting, c_lat_max, c_lat_count);
    else
      $display("latency: phase %0d, dbus_clk %0d ps and tbus_clk %0d ps after clk_out%s: %0d to %0d cycles over %0d crossings",
               phase_count, d_offset, t_offset, setting, c_lat_min, c_lat_max, c_lat_count);
  endtask

  task automatic close_anchor();
    if (!c_anchored || c_lat_count == 0)
      return;
    $display("INFO %s: crossing %0d anchors candidates, latency %0d to %0d core cycles over %0d crossings",
             test_name, c_anchor_label, c_lat_min, c_lat_max, c_lat_count);
    print_phase();
    if (c_lat_min != c_lat_max)
      fail($sformatf("latency spread %0d core cycles after crossing %0d",
                     c_lat_max - c_lat_min, c_anchor_label));
    if ((c_anchor_flags & C_FLAG_LIMIT) != 0) begin
      if (c_lat_max > LATENCY_MAX)
        fail($sformatf("latency %0d core cycles over the limit of %0d", c_lat_max, LATENCY_MAX));
      c_ref_lat_valid = 1'b1;
      c_ref_lat       = c_lat_max;
    end
    if (c_anchor_delay != 0) begin
      if (!c_ref_lat_valid)
        fail("case data: no reference latency before a READ_DELAY check");
      else if (c_lat_min < c_ref_lat + c_anchor_delay - 1 || c_lat_max > c_ref_lat + c_anchor_delay + 1)
        fail($sformatf("READ_DELAY %0d: latency %0d, expected %0d +- 1",
                       c_anchor_delay, c_lat_max, c_ref_lat + c_anchor_delay));
    end
    c_lat_count = 0;
  endtask

  task automatic cand_region_step();
    bit [175:0] item;
    forever begin
      item = entry(SEC_CAND_REG, c_cursor);
      if (is_end(item) || longint'(item[39:0]) > $time)
        break;
      c_cursor++;
      if (c_searching && c_n1 != int'(NONE_LABEL))
        fail($sformatf("no candidate seen for crossing %0d", c_n1));
      c_searching = 1'b0;
      c_kind  = int'(item[43:40]);
      c_flags = int'(item[47:44]);
      c_n1    = int'(item[71:48]);
      c_until = int'(item[95:72]);
      c_delay = int'(item[99:96]);
      case (c_kind)
        C_ANCHOR: begin
          close_anchor();
          c_anchored  = 1'b0;
          c_searching = 1'b1;
        end
        C_RESUME: begin
          if (!c_anchored)
            fail("case data: resume without an anchor");
        end
        C_IDLE, C_TRAIN_OR_IDLE: begin
          close_anchor();
          c_anchored = 1'b0;
        end
        C_TRAIN: begin
          c_train_valid = 1'b0;
          if ((c_flags & C_FLAG_TRAIN_REF) != 0) begin
            close_anchor();
            c_anchored = 1'b0;
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic cand_check(input logic [7:0] value, input longint launch);
    longint     delta;
    longint     steps;
    int         label;
    int         beat;
    logic [15:0] expected;
    logic [7:0] want;
    longint     later;
    int         latency;

    case (c_kind)
      C_OFF: ;
      C_IDLE: begin
        if (value !== 8'hF0)
          fail($sformatf("cand_d = 0x%02h while no candidates may be sent", value));
      end
      C_TRAIN_OR_IDLE: begin
        if (value !== 8'hF0 && value !== 8'hA5 && value !== 8'h5A)
          fail($sformatf("cand_d = 0x%02h, expected idle or the training pattern", value));
      end
      C_TRAIN: begin
        if (c_anchored) begin
          beat = int'(((launch - c_anchor_time) / tb) % 2);
          want = beat == 0 ? 8'hA5 : 8'h5A;
          if (value !== want)
            fail($sformatf("training beat %0d = 0x%02h, expected 0x%02h", beat, value, want));
        end else begin
          if (!c_train_valid) begin
            if (value === 8'hA5) begin
              c_train_valid = 1'b1;
              c_train_time  = launch;
            end else if (value === 8'h5A) begin
              c_train_valid = 1'b1;
              c_train_time  = launch - tb;
            end else begin
              fail($sformatf("cand_d = 0x%02h, expected the training pattern", value));
            end
          end
          if (c_train_valid) begin
            beat = int'(((launch - c_train_time) / tb) % 2);
            want = beat == 0 ? 8'hA5 : 8'h5A;
            if (value !== want)
              fail($sformatf("training beat %0d = 0x%02h, expected 0x%02h", beat, value, want));
            if ((c_flags & C_FLAG_TRAIN_REF) != 0) begin
              c_ref_valid = 1'b1;
              c_ref_time  = c_train_time;
            end
          end
        end
      end
      C_ANCHOR, C_RESUME: begin
        if (c_searching && value !== 8'hF0) begin
          if (c_n1 == int'(NONE_LABEL)) begin
            fail($sformatf("candidate 0x%02h where none is expected", value));
          end else begin
            c_searching     = 1'b0;
            c_anchored      = 1'b1;
            c_anchor_time   = launch;
            c_anchor_label  = c_n1;
            c_anchor_flags  = c_flags;
            c_anchor_delay  = c_delay;
            c_lat_count     = 0;
            if ((c_flags & C_FLAG_PHASE) != 0) begin
              if (!c_ref_valid)
                fail("case data: no training phase to compare with");
              else if (((launch - c_ref_time) / tb) % 2 != 0)
                fail("candidate beat 0 is not on the beat 0 of the training pattern");
            end
          end
        end
        if (c_searching && c_n1 != int'(NONE_LABEL) && td0[c_n1] != 0
            && $time > td0[c_n1] + 16 * xp) begin
          fail($sformatf("no candidate seen for crossing %0d", c_n1));
          c_searching = 1'b0;
        end
        if (c_anchored && !c_searching) begin
          delta = launch - c_anchor_time;
          if (delta % tb != 0) begin
            fail("clk_out edges off the anchor's grid");
          end else begin
            steps = delta / tb;
            label = c_anchor_label + int'(steps / 2);
            beat  = int'(steps % 2);
            if (c_until == int'(NONE_LABEL) || label <= c_until) begin
              expected = expected_cand(label);
              want = beat == 0 ? expected[7:0] : expected[15:8];
              if (value !== want)
                fail($sformatf("crossing %0d candidate beat %0d = 0x%02h, expected 0x%02h",
                               label, beat, value, want));
              if (beat == 0 && expected != 16'hF0F0)
                cands_seen++;
              if (beat == 0 && expected != 16'hF0F0) begin
                later = td0[label] > tt0[label] ? td0[label] : tt0[label];
                if (td0[label] == 0 || tt0[label] == 0) begin
                  fail($sformatf("crossing %0d candidates before its beats were sent", label));
                end else begin
                  latency = int'((launch - later + tc - 1) / tc);
                  if (c_lat_count == 0 || latency < c_lat_min)
                    c_lat_min = latency;
                  if (c_lat_count == 0 || latency > c_lat_max)
                    c_lat_max = latency;
                  c_lat_count++;
                  if ((c_anchor_flags & C_FLAG_LIMIT) != 0) begin
                    if (run_lat_count == 0 || latency < run_lat_min)
                      run_lat_min = latency;
                    if (run_lat_count == 0 || latency > run_lat_max)
                      run_lat_max = latency;
                    if (run_lat_count == 0) begin
                      run_first_label = label;
                      run_first_time  = launch;
                    end
                    run_last_label = label;
                    run_last_time  = launch;
                    run_lat_count++;
                  end
                end
              end
            end
          end
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge clk_out) begin
    if (active)
      c_rise_time = $time;
  end

  always @(negedge clk_out) begin
    if (active) begin
      cand_region_step();
      cand_check(cand_d, c_rise_time);
    end
  end

  // --------------------------------------------------------------------------
  // Readout receiver
  // --------------------------------------------------------------------------

  int         r_cursor;
  int         r_kind;
  int         r_epoch;
  bit         r_decoding;
  int         r_bit_count;
  logic [7:0] r_shift;
  logic [7:0] r_bytes [0:MAX_FRAME-1];
  longint     r_byte_time [0:MAX_FRAME-1];
  int         r_cand1;
  int         r_byte_count;
  int         r_needed;
  int         r_block;
  int         r_idle_needed;
  longint     r_start_time;
  int         r_last_l1id;
  int         r_started_count;
  int         r_received_count;
  int         drop_clears;

  // Start of the cycles that count surely for the first event after a
  // reset. The cycles from the start of the live region up to it may count.
  longint     window_sure_from;

  // BUSY_SEEN reference: ro_busy per clk_out cycle since the last header load
  bit         busy_last;
  bit         busy_load;
  bit         busy_rest;
  bit         busy_expect;
  bit         busy_judged;
  bit         busy_last_sure;
  bit         busy_rest_maybe;
  int         seen_set;
  int         seen_clear;
  int         load_rises;
  int         load_only;

  // SEU_SEEN reference: seu_flag per clk_out cycle since the last header load
  bit         seu_prior;
  bit         seu_last;
  bit         seu_load;
  bit         seu_rest;
  bit         seu_expect;
  bit         seu_judged;
  bit         seu_last_sure;
  bit         seu_rest_maybe;
  bit         seu_previous_set;
  int         seu_set;
  int         seu_clear;
  int         seu_clear_after;
  int         seu_pulses;
  int         seu_load_falls;
  int         seu_load_rises;
  int         seu_load_only;
  int         seu_first_set;
  int         seu_first_clear;
  int         seu_unjudged;
  bit         seu_first_event;

  function automatic logic [7:0] crc8_update(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] next;
    next = crc ^ value;
    for (int k = 0; k < 8; k++)
      next = next[7] ? ((next << 1) ^ 8'h07) : (next << 1);
    return next;
  endfunction

  function automatic int popcount16(input logic [15:0] value);
    int count;
    count = 0;
    for (int k = 0; k < 16; k++)
      count += int'(value[k]);
    return count;
  endfunction

  // Every L1A of an epoch is accounted for. Events come in L1A order, so a
  // gap in the L1 IDs is a dropped L1A, and the event of the next accepted
  // L1A carries OVERFLOW. An L1A is counted against the waiting events at
  // some clk_out edge up to COUNT_MAX crossings after its beat 0, and an
  // event stops waiting at its pop edge as seen in its frame, so the count
  // gives bounds on the events waiting: below 64 the L1A must be accepted,
  // at 64 it must be dropped. The L1As after the last event sent before a
  // reset were accepted and cleared, or dropped.
  task automatic epoch_close(input bit at_end);
    int     first;
    int     count;
    int     previous;
    int     last_sent;
    int     last_kept;
    int     accepted_max;
    int     accepted_min;
    int     popped_sure;
    int     popped_maybe;
    int     waiting_max;
    int     waiting_min;
    bit     gap;
    bit     after_drop;
    longint count_first;
    longint count_last;
    if (r_epoch >= MAX_EPOCHS)
      return;
    first     = epoch_base[r_epoch];
    count     = epoch_size[r_epoch];
    previous  = first - 1;
    last_sent = first - 1;
    last_kept = first - 1;
    for (int k = first; k < first + count; k++)
      if (ev_received[k])
        last_sent = k;
    after_drop = 1'b0;
    l1a_total += count;
    for (int k = first; k < first + count; k++) begin
      if (ev_sent[k] == 0) begin
        fail($sformatf("case data: L1A at crossing %0d never sent", ev_label(k)));
        continue;
      end

      // An L1A near a loss of pairing may be ignored. The case puts such
      // L1As last in their epoch, so none of them may be missing before an
      // event that was sent.
      if (!ev_received[k] && (ev_tolerance(k) & MAYBE_COUNTED) != 0 && k > last_sent) begin
        ignored_total++;
        $display("INFO %s: L1A at crossing %0d ignored, pairing was lost before the readout took it",
                 test_name, ev_label(k));
        continue;
      end
      last_kept = k;

      // events waiting when the chip counts this L1A
      count_first  = ev_sent[k];
      count_last   = ev_sent[k] + COUNT_MAX * xp;
      accepted_max = 0;
      accepted_min = 0;
      popped_sure  = 0;
      popped_maybe = 0;
      for (int j = first; j < k; j++) begin
        if (ev_accepted[j]) begin
          accepted_max++;
          accepted_min++;
        end else if (ev_unknown[j]) begin
          accepted_max++;
        end
        if (ev_received[j] && ev_pop_late[j] < count_first)
          popped_sure++;
        if (ev_received[j] && ev_pop[j] < count_last)
          popped_maybe++;
      end
      waiting_max = accepted_max - popped_sure;
      waiting_min = accepted_min - popped_maybe;
      ev_accepted[k] = ev_received[k] || (k > last_sent && !at_end && waiting_max < QUEUE_EVENTS);
      ev_unknown[k]  = !ev_accepted[k] && k > last_sent && !at_end && waiting_min < QUEUE_EVENTS;

      // event sent
      if (ev_received[k]) begin
        sent_total++;
        if (waiting_min >= QUEUE_EVENTS)
          fail($sformatf("event L1 ID %0d sent, but its L1A at crossing %0d came with %0d events waiting",
                         ev_l1id(k), ev_label(k), waiting_min));
        if (after_drop && waiting_max < QUEUE_EVENTS)
          accept_after_drop_total++;
        gap = k != previous + 1;
        if (gap && !ev_overflow[k])
          fail($sformatf("event L1 ID %0d follows L1 ID %0d without OVERFLOW",
                         ev_l1id(k), previous - first));
        if (!gap && ev_overflow[k])
          fail($sformatf("event L1 ID %0d has OVERFLOW with no L1A dropped before it", ev_l1id(k)));
        previous   = k;
        after_drop = 1'b0;
        continue;
      end

      // L1A dropped, or its event cleared by a reset
      if (k < last_sent || at_end) begin
        drop_total++;
        if (waiting_min >= QUEUE_EVENTS)
          drop_sure_total++;
        if (waiting_max < QUEUE_EVENTS)
          fail($sformatf("L1A at crossing %0d (L1 ID %0d) dropped with at most %0d events waiting",
                         ev_label(k), ev_l1id(k), waiting_max));
        else if (ev_protect[k])
          fail($sformatf("L1A at crossing %0d (L1 ID %0d) dropped although ro_busy was low for 16 crossings",
                         ev_label(k), ev_l1id(k)));
        after_drop = 1'b1;
      end else if ((ev_tolerance(k) & MUST_SEND) != 0) begin
        fail($sformatf("event of the L1A at crossing %0d (L1 ID %0d) not sent before the readout was reset",
                       ev_label(k), ev_l1id(k)));
      end else if (waiting_min >= QUEUE_EVENTS) begin
        drop_total++;
        drop_sure_total++;
        $display("INFO %s: L1A at crossing %0d (L1 ID %0d) dropped with %0d events waiting, then the readout was reset",
                 test_name, ev_label(k), ev_l1id(k), waiting_min);
      end else begin
        cleared_total++;
        $display("INFO %s: event of the L1A at crossing %0d (L1 ID %0d) cleared by a reset",
                 test_name, ev_label(k), ev_l1id(k));
      end
    end
    if (at_end && previous != last_kept)
      fail($sformatf("L1As after L1 ID %0d dropped with no later event to carry OVERFLOW",
                     previous - first));
  endtask

  task automatic check_event();
    int         l1id;
    int         index;
    int         kind;
    logic [7:0] flags;
    logic [7:0] want_flags;
    logic [7:0] crc;
    bit         empty;
    int         length;
    bit         tolerate_l1id;

    l1id = int'({r_bytes[1][7:4], r_bytes[2]});
    if (r_epoch >= MAX_EPOCHS || l1id >= epoch_size[r_epoch]) begin
      fail($sformatf("event with L1 ID %0d where none is expected", l1id));
      return;
    end
    index = epoch_base[r_epoch] + l1id;
    if (r_last_l1id >= 0 && l1id <= r_last_l1id)
      fail($sformatf("event L1 ID %0d after L1 ID %0d", l1id, r_last_l1id));
    r_last_l1id = l1id;
    ev_received[index] = 1'b1;
    events_seen++;
    r_received_count++;

    // The event stops waiting when its last word is read for the frame:
    // with the first bit of candidate beat 1 of its second block, or one
    // cycle later, and in an EMPTY event with the last bit of H2.
    if (r_bytes[0][0]) begin
      ev_pop[index]      = r_byte_time[2] + 7 * tb;
      ev_pop_late[index] = ev_pop[index];
    end else begin
      ev_pop[index]      = r_byte_time[r_cand1];
      ev_pop_late[index] = ev_pop[index] + tb;
    end

    crc = 8'h00;
    for (int k = 0; k < r_byte_count - 1; k++)
      crc = crc8_update(crc, r_bytes[k]);
    if (crc !== r_bytes[r_byte_count - 1])
      fail($sformatf("event L1 ID %0d: CRC 0x%02h, computed 0x%02h", l1id, r_bytes[r_byte_count - 1], crc));

    flags         = r_bytes[0];
    want_flags    = ev_byte(index, 0);
    kind          = ev_class(index);
    tolerate_l1id = (ev_tolerance(index) & TOL_L1ID) != 0;
    empty         = flags[0];
    ev_overflow[index] = flags[3];
    if (flags[7:6] !== 2'h0 || flags[1] !== 1'b0)
      fail($sformatf("event L1 ID %0d: flags 0x%02h", l1id, flags));

    // BUSY_SEEN against ro_busy as seen at the pin. ro_busy stands over the
    // end of every readout reset, so both ends of the window must agree.
    if (!busy_judged)
      fail($sformatf("event L1 ID %0d: BUSY_SEEN not decided by ro_busy at the pin", l1id));
    if (busy_judged && flags[4] !== busy_expect)
      fail($sformatf("event L1 ID %0d: BUSY_SEEN = %b, ro_busy since the previous header load gives %b",
                     l1id, flags[4], busy_expect));
    if (ev_busy_seen(index) && flags[4] !== 1'b1)
      fail($sformatf("event L1 ID %0d: BUSY_SEEN clear in the first event after a reset", l1id));
    if (flags[4] === 1'b1)
      seen_set++;
    else
      seen_clear++;

    // SEU_SEEN against seu_flag as seen at the pin
    if (seu_judged && flags[5] !== seu_expect)
      fail($sformatf("event L1 ID %0d: SEU_SEEN = %b, seu_flag since the previous header load gives %b",
                     l1id, flags[5], seu_expect));
    if (!seu_judged)
      seu_unjudged++;
    if (ev_seu_set(index) && flags[5] !== 1'b1)
      fail($sformatf("event L1 ID %0d (L1A at crossing %0d): SEU_SEEN = %b, the case needs it set",
                     l1id, ev_label(index), flags[5]));
    if (ev_seu_clear(index) && flags[5] !== 1'b0)
      fail($sformatf("event L1 ID %0d (L1A at crossing %0d): SEU_SEEN = %b, the case needs it clear",
                     l1id, ev_label(index), flags[5]));
    if (flags[5] === 1'b1) begin
      seu_set++;
      if (seu_first_event)
        seu_first_set++;
    end else begin
      seu_clear++;
      if (seu_first_event)
        seu_first_clear++;
      if (seu_previous_set)
        seu_clear_after++;
    end
    seu_previous_set = flags[5] === 1'b1;
    seu_first_event  = 1'b0;

    // L1ID_INVALID is exact, except after one CONTROL write that ends the
    // readout reset and resets a capture, whose order is free. Those events
    // still agree with each other until a later loss sets the flag.
    if (!tolerate_l1id && flags[2] !== want_flags[2])
      fail($sformatf("event L1 ID %0d: L1ID_INVALID = %0b, expected %0b", l1id, flags[2], want_flags[2]));
    if (tolerate_l1id) begin
      $display("INFO %s: event L1 ID %0d: L1ID_INVALID = %0b, free after the write that ended the readout reset and reset a capture",
               test_name, l1id, flags[2]);
      if (ev_free_set[r_epoch] && flags[2] !== ev_free_l1id[r_epoch])
        fail($sformatf("event L1 ID %0d: L1ID_INVALID = %0b, an earlier event after the same write had %0b",
                       l1id, flags[2], ev_free_l1id[r_epoch]));
      ev_free_set[r_epoch]  = 1'b1;
      ev_free_l1id[r_epoch] = flags[2];
    end

    // first event after a readout reset that cleared a drop not yet reported
    if ((ev_tolerance(index) & DROP_CLEARED) != 0) begin
      drop_clears++;
      if (flags[3] !== 1'b0)
        fail($sformatf("event L1 ID %0d: OVERFLOW set after the readout reset that cleared the drop", l1id));
    end
    if ((ev_tolerance(index) & MAYBE_COUNTED) != 0) begin
      maybe_counted++;
      $display("INFO %s: L1A at crossing %0d counted, taken before the loss of pairing",
               test_name, ev_label(index));
    end
    if (kind == EV_EITHER && empty) begin
      either_empty++;
      $display("INFO %s: event L1 ID %0d (L1A at crossing %0d) EMPTY, its window may end after the stream",
               test_name, l1id, ev_label(index));
    end else if (kind == EV_EITHER) begin
      either_full++;
      $display("INFO %s: event L1 ID %0d (L1A at crossing %0d) sent in full, its window may end after the stream",
               test_name, l1id, ev_label(index));
    end
    if (kind == EV_FULL && empty)
      fail($sformatf("event L1 ID %0d (L1A at crossing %0d) is EMPTY, expected its window",
                     l1id, ev_label(index)));
    else if (kind == EV_EMPTY && !empty)
      fail($sformatf("event L1 ID %0d (L1A at crossing %0d) has a window, expected EMPTY",
                     l1id, ev_label(index)));
    else if (empty) begin
      if (r_byte_count != 5 || r_bytes[1][3:0] !== 4'h0 || r_bytes[3] !== 8'h00)
        fail($sformatf("event L1 ID %0d: EMPTY event of %0d bytes, BCID bytes 0x%01h 0x%02h",
                       l1id, r_byte_count, r_bytes[1][3:0], r_bytes[3]));
    end else begin
      length = ev_length(index);
      if (r_byte_count != length) begin
        fail($sformatf("event L1 ID %0d (L1A at crossing %0d): %0d bytes, expected %0d",
                       l1id, ev_label(index), r_byte_count, length));
      end else begin
        for (int k = 1; k < length - 1; k++) begin
          if (r_bytes[k] !== ev_byte(index, k)) begin
            fail($sformatf("event L1 ID %0d (L1A at crossing %0d): byte %0d = 0x%02h, expected 0x%02h",
                           l1id, ev_label(index), k, r_bytes[k], ev_byte(index, k)));
            break;
          end
        end
        // The model cannot know BUSY_SEEN, SEU_SEEN or OVERFLOW, so its CRC
        // is taken again with the flags that ro_busy and seu_flag give, and
        // with OVERFLOW as received, which the L1 IDs check at the epoch's end.
        if (flags[1:0] === want_flags[1:0] && flags[7:6] === want_flags[7:6]
            && (flags[2] === want_flags[2] || tolerate_l1id)) begin
          crc = crc8_update(8'h00, {want_flags[7:6], seu_judged ? seu_expect : flags[5],
                                    busy_judged ? busy_expect : flags[4], flags[3:2], want_flags[1:0]});
          for (int k = 1; k < length - 1; k++)
            crc = crc8_update(crc, ev_byte(index, k));
          if (r_bytes[length - 1] !== crc)
            fail($sformatf("event L1 ID %0d: CRC 0x%02h, model 0x%02h", l1id, r_bytes[length - 1], crc));
        end
      end
    end
  endtask

  // The live region starts at the earliest end of the readout reset and
  // names its latest end. ro_busy and seu_flag from the latest end on count
  // for the first event, those before the earliest end do not, and a cycle
  // between the two may count or not.
  task automatic window_restart(input longint latest_end);
    window_sure_from = latest_end;
    busy_last        = 1'b0;
    busy_load        = 1'b0;
    busy_rest        = 1'b0;
    busy_rest_maybe  = 1'b0;
    seu_prior        = 1'b0;
    seu_last         = 1'b0;
    seu_load         = 1'b0;
    seu_rest         = 1'b0;
    seu_rest_maybe   = 1'b0;
    seu_first_event  = 1'b1;
    seu_previous_set = 1'b0;
  endtask

  task automatic ro_region_step();
    bit [175:0] item;
    forever begin
      item = entry(SEC_RO_REG, r_cursor);
      if (is_end(item) || longint'(item[39:0]) > $time)
        break;
      r_cursor++;
      r_kind = int'(item[43:40]);
      if (r_kind == R_LIVE && item[83:44] != 0)
        window_restart(longint'(item[83:44]));
      if (r_kind == R_CUT) begin
        r_decoding    = 1'b0;
        r_idle_needed = 0;

        // a reset clears the flag
        busy_load     = 1'b0;
        busy_rest     = 1'b0;
        seu_load      = 1'b0;
        seu_rest      = 1'b0;
        epoch_close(1'b0);
        r_epoch++;
        r_last_l1id      = -1;
        r_started_count  = 0;
        r_received_count = 0;
      end
    end
  endtask

  localparam int F_HEADER = 0;
  localparam int F_MASK   = 1;
  localparam int F_DATA   = 2;
  localparam int F_CRC    = 3;

  int r_state;

  // Frame layout: header, then per block a byte mask, its data and two
  // candidate bytes, then the CRC. The byte count needed next follows
  // from what has been received so far.
  task automatic frame_byte();
    case (r_state)
      F_HEADER: begin
        if (r_bytes[0][0]) begin
          r_state  = F_CRC;
          r_needed = r_byte_count + 1;
        end else begin
          r_state  = F_MASK;
          r_block  = 0;
          r_needed = r_byte_count + 2;
        end
      end
      F_MASK: begin
        r_state  = F_DATA;
        r_needed = r_byte_count
                   + popcount16({r_bytes[r_byte_count - 2], r_bytes[r_byte_count - 1]}) + 2;
      end
      F_DATA: begin
        if (r_block == 1)
          r_cand1 = r_byte_count - 1;
        r_block++;
        if (r_block < 3) begin
          r_state  = F_MASK;
          r_needed = r_byte_count + 2;
        end else begin
          r_state  = F_CRC;
          r_needed = r_byte_count + 1;
        end
      end
      default: begin
        r_decoding    = 1'b0;
        r_idle_needed = 2;
        check_event();
      end
    endcase
  endtask

  task automatic mark_started();
    int first;
    if (r_epoch >= MAX_EPOCHS)
      return;
    first = epoch_base[r_epoch];
    for (int k = first; k < first + epoch_size[r_epoch]; k++) begin
      if (!ev_started[k] && ev_sent[k] != 0) begin
        ev_started[k] = 1'b1;
        break;
      end
    end
  endtask

  // The header is loaded at the rising edge that launches the start bit, so
  // the cycle before the start bit is the load cycle. ro_busy in that cycle
  // opens the window of the next event.
  task automatic busy_seen_step(input logic busy, input bit start, input bit sure);
    if (start) begin
      busy_expect = busy_load | busy_rest;
      busy_judged = busy_expect == (busy_load | busy_rest_maybe);
      if (busy_load && !busy_rest)
        load_only++;
      if (busy_last && !busy_expect)
        load_rises++;
      busy_load       = busy_last;
      busy_rest       = 1'b0;
      busy_rest_maybe = 1'b0;
    end else begin
      busy_rest       = busy_rest | (busy_last && busy_last_sure);
      busy_rest_maybe = busy_rest_maybe | busy_last;
    end
    busy_last      = busy !== 1'b0;
    busy_last_sure = sure;
  endtask

  // Counted as BUSY_SEEN, with the case counts besides: a pulse is a window
  // whose seu_flag rose and fell between its two load cycles, a load fall is
  // a load cycle that was the last one with seu_flag high, and a load rise
  // is one that was the first.
  task automatic seu_seen_step(input logic flag, input bit start, input bit sure);
    bit high;
    high = flag !== 1'b0;
    if (start) begin
      seu_expect = seu_load | seu_rest;
      seu_judged = seu_expect == (seu_load | seu_rest_maybe);
      if (!seu_load && seu_rest && !seu_last)
        seu_pulses++;
      if (seu_last && !high)
        seu_load_falls++;
      if (seu_last && !seu_prior)
        seu_load_rises++;
      if (seu_load && !seu_rest)
        seu_load_only++;
      seu_load       = seu_last;
      seu_rest       = 1'b0;
      seu_rest_maybe = 1'b0;
    end else begin
      seu_rest       = seu_rest | (seu_last && seu_last_sure);
      seu_rest_maybe = seu_rest_maybe | seu_last;
    end
    seu_prior     = seu_last;
    seu_last      = high;
    seu_last_sure = sure;
  endtask

  task automatic ro_sample(input logic value, input logic busy, input logic flag);
    bit start;
    bit sure;
    start = 1'b0;
    case (r_kind)
      R_CUT: ;
      R_ZERO: begin
        if (value !== 1'b0)
          fail($sformatf("ro_d = %b while the readout is idle or in reset", value));
      end
      R_LIVE: begin
        if (r_idle_needed > 0) begin
          if (value !== 1'b0)
            fail("fewer than two idle bits after an event");
          r_idle_needed--;
        end else if (!r_decoding) begin
          if (value === 1'b1) begin
            start        = 1'b1;
            r_decoding   = 1'b1;
            r_bit_count  = 0;
            r_byte_count = 0;
            r_state      = F_HEADER;
            r_needed     = 4;
            r_block      = 0;
            r_start_time = $time;
            r_started_count++;
            mark_started();
          end else if (value !== 1'b0) begin
            fail($sformatf("ro_d = %b while idle", value));
          end
        end else begin
          if (r_bit_count == 0 && r_byte_count < MAX_FRAME)
            r_byte_time[r_byte_count] = $time - tb / 2;
          r_shift = {r_shift[6:0], value};
          r_bit_count++;
          if (r_bit_count == 8) begin
            r_bit_count = 0;
            if (r_byte_count >= MAX_FRAME) begin
              fail("event frame too long");
              r_decoding = 1'b0;
            end else begin
              r_bytes[r_byte_count] = r_shift;
              r_byte_count++;
              if (r_byte_count == r_needed)
                frame_byte();
            end
          end
        end
      end
      default: ;
    endcase
    // the cycle of this sample started half a clk_out cycle ago
    sure = $time - tb / 2 >= window_sure_from;
    busy_seen_step(busy, start, sure);
    seu_seen_step(flag, start, sure);
  endtask

  always @(negedge clk_out) begin
    if (active) begin
      ro_region_step();
      ro_sample(ro_d, ro_busy, seu_flag);
    end
  end

  // --------------------------------------------------------------------------
  // BUSY and SEU flag
  // --------------------------------------------------------------------------

  int     b_cursor;
  int     b_kind;
  int     b_threshold;
  longint b_zero_since;
  bit     b_zero_cond;
  bit     b_drop_possible;
  int     s_cursor;
  int     s_kind;

  task automatic busy_check(input logic value);
    bit [175:0] item;
    int         first;
    int         count;
    int         sent_now;
    int         sent_old;
    int         waiting_max;
    int         waiting_min;
    int         words_min;
    int         previous_high;
    int         low;
    int         high;
    bit         must_one;
    bit         zero_now;

    if (value !== 1'b0)
      busy_high_time = $time;

    forever begin
      item = entry(SEC_BUSY_REG, b_cursor);
      if (is_end(item) || longint'(item[39:0]) > $time)
        break;
      b_cursor++;
      b_kind      = int'(item[43:40]);
      b_threshold = int'(item[55:44]);
      b_zero_cond = 1'b0;
    end

    case (b_kind)
      B_ONE: begin
        if (value !== 1'b1)
          fail($sformatf("ro_busy = %b, expected 1", value));
      end
      B_READY: begin
        if (r_epoch >= MAX_EPOCHS)
          return;
        first    = epoch_base[r_epoch];
        count    = epoch_size[r_epoch];
        sent_now = 0;
        sent_old = 0;
        for (int k = first; k < first + count; k++) begin
          if (ev_sent[k] != 0 && ev_sent[k] <= $time)
            sent_now++;
          if (ev_sent[k] != 0 && ev_sent[k] <= $time - 10 * xp)
            sent_old++;
        end
        waiting_max = sent_now - r_received_count;
        waiting_min = sent_old - r_started_count;
        if (sent_now - r_started_count > 63)
          b_drop_possible = 1'b1;

        // words that pending events must still hold
        words_min     = 0;
        previous_high = -1000000;
        for (int k = first; k < first + count; k++) begin
          if (ev_sent[k] == 0 || ev_sent[k] > $time - 10 * xp)
            break;
          if (ev_started[k] || ev_class(k) != EV_FULL)
            continue;
          low  = ev_label(k) - ev_latency(k) - 1;
          high = low + 2;
          if (low <= previous_high)
            low = previous_high + 1;
          if (high >= low)
            words_min += high - low + 1;
          previous_high = high;
        end

        must_one = !b_drop_possible && (waiting_min >= 57 || words_min >= b_threshold + 2);
        if (must_one && value !== 1'b1)
          fail($sformatf("ro_busy low with %0d events and %0d words waiting (threshold %0d)",
                         waiting_min, words_min, b_threshold));
        zero_now = waiting_max <= 54 && 3 * waiting_max + 2 < b_threshold;
        if (zero_now && !b_zero_cond)
          b_zero_since = $time;
        b_zero_cond = zero_now;
        if (zero_now && $time - b_zero_since >= 10 * xp && value !== 1'b0)
          fail($sformatf("ro_busy high with at most %0d events waiting (threshold %0d)",
                         waiting_max, b_threshold));
      end
      default: ;
    endcase
  endtask

  task automatic seu_check(input logic value);
    bit [175:0] item;
    forever begin
      item = entry(SEC_SEU_REG, s_cursor);
      if (is_end(item) || longint'(item[39:0]) > $time)
        break;
      s_cursor++;
      s_kind = int'(item[43:40]);
    end
    if (s_kind == S_LOW && value !== 1'b0)
      fail($sformatf("seu_flag = %b, expected 0", value));
    if (s_kind == S_HIGH && value !== 1'b1)
      fail($sformatf("seu_flag = %b, expected 1", value));
  endtask

  always @(negedge clk_out) begin
    if (active) begin
      busy_check(ro_busy);
      seu_check(seu_flag);
    end
  end

  // --------------------------------------------------------------------------
  // Forwarded clock phase
  // --------------------------------------------------------------------------

  bit     phase_armed     = 1'b0;
  int     phase_edges     = 0;
  longint phase_release   = -1;
  longint phase_core_rise = -1;

  // A netlist starts from random values and test mode leaves the phase
  // unknown, so only a chip reset with test_mode at 0 arms the check.
  always @(negedge rst_n) begin
    phase_armed = test_mode === 1'b0;
    phase_edges = 0;
  end

  always @(posedge test_mode)
    phase_armed = 1'b0;

  // With no delays the order of rst_n and clk_core in one time step is
  // the simulator's, so the case data must keep them apart. Such a release
  // is reported and left unjudged.
  always @(posedge rst_n) begin
    if (phase_armed && phase_core_rise == $time) begin
      fail("case data: rst_n rises with a rising clk_core edge");
      phase_armed = 1'b0;
    end
    phase_release = $time;
    phase_edges   = 0;
  end

  // Sample check
  task automatic phase_check();
    logic expected;
    if (!phase_armed)
      return;
    if (rst_n == 1'b0) begin
      if (clk_out !== 1'b0)
        fail($sformatf("clk_out = %b while rst_n is low", clk_out));
      return;
    end
    expected = phase_edges >= 3 && phase_edges % 2 == 1;
    if (clk_out !== expected)
      fail($sformatf("clk_out = %b after core edge %0d of the release, expected %b",
                     clk_out, phase_edges, expected));
  endtask

  // Edge count and samples
  always @(posedge clk_core) begin
    if (phase_armed && rst_n == 1'b1 && phase_release == $time) begin
      fail("case data: rst_n rises with a rising clk_core edge");
      phase_armed = 1'b0;
    end
    if (phase_armed && rst_n == 1'b1)
      phase_edges++;
    phase_core_rise = $time;
    #(half / 2);
    phase_check();
  end

  // Falling edges are sampled too, to catch clk_out moving between the
  // rising edges.
  always @(negedge clk_core) begin
    #(half / 2);
    phase_check();
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic end_checks();
    cand_region_step();
    if (c_searching && c_n1 != int'(NONE_LABEL))
      fail($sformatf("no candidate seen for crossing %0d", c_n1));
    close_anchor();
    if (r_decoding)
      fail("event frame still on ro_d at the end of the run");
    epoch_close(1'b1);
    $display("INFO %s: %0d crossings with candidates and %0d events checked", test_name,
             cands_seen, events_seen);

    // every L1A accounted for
    $display("events: %0d L1As, %0d events sent, %0d L1As dropped, %0d events cleared by resets",
             l1a_total, sent_total, drop_total, cleared_total);
    $display("events: %0d drops with 64 events surely waiting, %0d L1As surely accepted right after a drop",
             drop_sure_total, accept_after_drop_total);
    $display("events: %0d first events after a readout reset that cleared a drop, OVERFLOW clear",
             drop_clears);
    $display("events: %0d L1As ignored after a loss of pairing, %0d more that may have been, of which %0d were counted",
             ignored_pins, ignored_total + maybe_counted, maybe_counted);
    $display("events: %0d windows that may end after the stream were sent in full, %0d EMPTY",
             either_full, either_empty);
    if (sent_total + drop_total + cleared_total + ignored_total != l1a_total || sent_total != events_seen)
      fail($sformatf("events: %0d L1As against %0d sent, %0d dropped, %0d cleared and %0d ignored",
                     l1a_total, sent_total, drop_total, cleared_total, ignored_total));
    if (drop_sure_total < min_drops)
      fail($sformatf("%0d L1As surely dropped, the case needs %0d", drop_sure_total, min_drops));
    if (accept_after_drop_total < min_drop_accepts)
      fail($sformatf("%0d L1As surely accepted right after a drop, the case needs %0d",
                     accept_after_drop_total, min_drop_accepts));
    if (drop_clears < min_drop_clears)
      fail($sformatf("%0d events after a readout reset that cleared a drop, the case needs %0d",
                     drop_clears, min_drop_clears));

    // latency by bus phase
    if (phase_limit_count > 0)
      $display("latency: %0d phases at zero ALIGN and READ_DELAY, %0d..%0d cycles",
               phase_limit_count, run_lat_min, run_lat_max);
    else
      $display("latency: no phase at zero ALIGN and READ_DELAY in this run");
    $display("INFO %s: BUSY_SEEN set in %0d events and clear in %0d, ro_busy rose in %0d load cycles",
             test_name, seen_set, seen_clear, load_rises);
    $display("INFO %s: %0d windows had ro_busy in their first cycle alone", test_name, load_only);
    if (seen_set < min_seen_set)
      fail($sformatf("BUSY_SEEN set in %0d events, the case needs %0d", seen_set, min_seen_set));
    if (seen_clear < min_seen_clear)
      fail($sformatf("BUSY_SEEN clear in %0d events, the case needs %0d", seen_clear, min_seen_clear));
    if (load_rises < min_load_rises)
      fail($sformatf("ro_busy rose in %0d header load cycles, the case needs %0d", load_rises,
                     min_load_rises));
    if (load_only < min_load_only)
      fail($sformatf("%0d windows had ro_busy in the load cycle alone, the case needs %0d", load_only,
                     min_load_only));

    // SEU_SEEN cases
    $display("INFO %s: SEU_SEEN set in %0d events and clear in %0d, %0d of them after a set one",
             test_name, seu_set, seu_clear, seu_clear_after);
    $display("INFO %s: first events after a reset: SEU_SEEN set in %0d and clear in %0d, %0d not judged",
             test_name, seu_first_set, seu_first_clear, seu_unjudged);
    $display("INFO %s: seu_flag rose and fell inside %0d windows, rose in %0d load cycles, fell after %0d",
             test_name, seu_pulses, seu_load_rises, seu_load_falls);
    $display("INFO %s: %0d windows had seu_flag in their first cycle alone", test_name, seu_load_only);
    if (seu_set < min_seu_set)
      fail($sformatf("SEU_SEEN set in %0d events, the case needs %0d", seu_set, min_seu_set));
    if (seu_clear_after < min_seu_clear_after)
      fail($sformatf("SEU_SEEN clear after a set event in %0d events, the case needs %0d",
                     seu_clear_after, min_seu_clear_after));
    if (seu_pulses < min_seu_pulses)
      fail($sformatf("seu_flag rose and fell between two header loads in %0d windows, the case needs %0d",
                     seu_pulses, min_seu_pulses));
    if (seu_load_falls < min_seu_load_falls)
      fail($sformatf("seu_flag fell right after %0d header load cycles, the case needs %0d",
                     seu_load_falls, min_seu_load_falls));
    if (seu_load_only < min_seu_load_only)
      fail($sformatf("%0d windows had seu_flag in the load cycle alone, the case needs %0d",
                     seu_load_only, min_seu_load_only));
    if (seu_load_rises < min_seu_load_rises)
      fail($sformatf("seu_flag rose in %0d header load cycles, the case needs %0d", seu_load_rises,
                     min_seu_load_rises));
    $display("FIGURE cycles %0d", $time / tc);
    if (!workload && run_lat_count > 0)
      $display("FIGURE latency_cycles %0d", run_lat_max);
    if (workload) begin
      if (run_lat_count < 2) begin
        fail("workload: too few crossings with candidates");
      end else begin
        $display("FIGURE crossing_cycles %0d",
                 (run_last_time - run_first_time) / tc / longint'(run_last_label - run_first_label));
        $display("FIGURE latency_cycles %0d", run_lat_max);
        $display("FIGURE latency_spread_cycles %0d", run_lat_max - run_lat_min);
        if ((run_last_time - run_first_time) != longint'(run_last_label - run_first_label) * xp)
          fail("workload: candidates not one crossing every four core cycles");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  initial begin : main
    string      path;
    bit [175:0] header0;
    bit [175:0] header1;
    bit [175:0] header2;
    longint     dphase;
    longint     tphase;
    int         epoch;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.2375;
    half        = longint'(period_ns * 500.0 + 0.5);
    tc          = 2 * half;
    tb          = 4 * half;
    xp          = 8 * half;
    drive_delay = 1000;
    extra_at    = 5 * tb / 8;
    extra_width = tb / 8;

    for (int k = 0; k < MAX_WORDS; k++)
      case_mem[k] = '1;
    path = $sformatf("%s/%s.hex", cases_dir, test_name);
    $readmemh(path, case_mem);
    header0 = case_mem[0];
    header1 = case_mem[1];
    header2 = case_mem[2];
    if (&header0) begin
      $display("BENCH FAIL %s: no case file %s", test_name, path);
      $finish;
    end
    for (int k = 0; k < 11; k++)
      sec[k] = int'(header0[16 * k +: 16]);
    sec[11]  = int'(header1[15:0]);
    sec[12]  = int'(header1[31:16]);
    dphase   = longint'(header1[71:32]);
    tphase   = longint'(header1[111:72]);
    workload = header1[112];
    min_seen_set   = int'(header1[159:152]);
    min_seen_clear = int'(header1[167:160]);
    min_load_rises = int'(header1[171:168]);
    min_load_only  = int'(header1[175:172]);
    min_seu_set         = int'(header1[116:113]);
    min_seu_clear_after = int'(header1[120:117]);
    min_seu_pulses      = int'(header1[124:121]);
    min_seu_load_falls  = int'(header1[128:125]);
    min_seu_load_only   = int'(header1[132:129]);
    min_seu_load_rises  = int'(header1[135:133]);
    min_drops           = int'(header2[7:0]);
    min_drop_accepts    = int'(header2[15:8]);
    min_drop_clears     = int'(header2[23:16]);
    if (longint'(header1[151:136]) != half) begin
      $display("BENCH FAIL %s: cases were made for a half period of %0d ps, run has %0d ps",
               test_name, header1[151:136], half);
      $finish;
    end

    for (int k = 0; k < MAX_LABELS; k++) begin
      td0[k] = 0;
      tt0[k] = 0;
    end
    event_count = section_size(SEC_EVENTS);
    for (int k = 0; k < MAX_EPOCHS; k++) begin
      epoch_base[k] = 0;
      epoch_size[k] = 0;
    end
    for (int k = 0; k < MAX_EVENTS; k++) begin
      ev_sent[k]     = 0;
      ev_protect[k]  = 1'b0;
      ev_received[k] = 1'b0;
      ev_started[k]  = 1'b0;
      ev_overflow[k] = 1'b0;
      ev_pop[k]      = 0;
      ev_pop_late[k] = 0;
      ev_accepted[k] = 1'b0;
      ev_unknown[k]  = 1'b0;
    end
    for (int k = 0; k < MAX_EPOCHS; k++) begin
      ev_free_set[k]  = 1'b0;
      ev_free_l1id[k] = 1'b0;
    end
    for (int k = event_count - 1; k >= 0; k--) begin
      epoch = ev_epoch(k);
      epoch_base[epoch] = k;
      epoch_size[epoch]++;
    end
    end_time = 0;
    for (int k = 0; !is_end(entry(SEC_COMMANDS, k)); k++)
      if (int'(entry(SEC_COMMANDS, k)[175:168]) == OP_END)
        end_time = longint'(entry(SEC_COMMANDS, k)[167:128]);

    event_cursor     = 0;
    busy_high_time   = 0;
    c_cursor         = 0;
    c_kind           = C_OFF;
    c_flags          = 0;
    c_n1             = int'(NONE_LABEL);
    c_until          = int'(NONE_LABEL);
    c_delay          = 0;
    c_searching      = 1'b0;
    c_anchored       = 1'b0;
    c_anchor_time    = 0;
    c_anchor_label   = 0;
    c_train_valid    = 1'b0;
    c_train_time     = 0;
    c_ref_valid      = 1'b0;
    c_ref_time       = 0;
    c_exp_cursor     = 0;
    c_lat_min        = 0;
    c_lat_max        = 0;
    c_lat_count      = 0;
    c_anchor_flags   = 0;
    c_anchor_delay   = 0;
    c_ref_lat_valid  = 1'b0;
    c_ref_lat        = 0;
    run_lat_min      = 0;
    run_lat_max      = 0;
    run_lat_count    = 0;
    phase_count      = 0;
    phase_limit_count = 0;
    run_first_label  = 0;
    run_last_label   = 0;
    run_first_time   = 0;
    run_last_time    = 0;
    r_cursor         = 0;
    r_kind           = R_CUT;
    r_epoch          = 0;
    r_decoding       = 1'b0;
    r_bit_count      = 0;
    r_shift          = '0;
    r_byte_count     = 0;
    r_needed         = 0;
    r_block          = 0;
    r_state          = F_HEADER;
    r_idle_needed    = 0;
    r_start_time     = 0;
    r_last_l1id      = -1;
    r_started_count  = 0;
    r_received_count = 0;
    busy_last        = 1'b0;
    busy_load        = 1'b0;
    busy_rest        = 1'b0;
    busy_expect      = 1'b0;
    seen_set         = 0;
    seen_clear       = 0;
    load_rises       = 0;
    load_only        = 0;
    seu_prior        = 1'b0;
    seu_last         = 1'b0;
    seu_load         = 1'b0;
    seu_rest         = 1'b0;
    seu_expect       = 1'b0;
    seu_judged       = 1'b1;
    seu_last_sure    = 1'b1;
    seu_rest_maybe   = 1'b0;
    seu_previous_set = 1'b0;
    busy_judged      = 1'b1;
    busy_last_sure   = 1'b1;
    busy_rest_maybe  = 1'b0;
    window_sure_from = 0;
    drop_clears      = 0;
    r_cand1          = 0;
    l1a_total         = 0;
    sent_total     = 0;
    drop_total      = 0;
    cleared_total      = 0;
    ignored_total      = 0;
    ignored_pins       = 0;
    maybe_counted      = 0;
    either_full        = 0;
    either_empty       = 0;
    ignore_cursor      = 0;
    drop_sure_total    = 0;
    accept_after_drop_total = 0;
    seu_set          = 0;
    seu_clear        = 0;
    seu_clear_after  = 0;
    seu_pulses       = 0;
    seu_load_falls   = 0;
    seu_load_rises   = 0;
    seu_load_only    = 0;
    seu_first_set    = 0;
    seu_first_clear  = 0;
    seu_unjudged     = 0;
    seu_first_event  = 1'b0;
    b_cursor         = 0;
    b_kind           = B_OFF;
    b_threshold      = 0;
    b_zero_since     = 0;
    b_zero_cond      = 1'b0;
    b_drop_possible  = 1'b0;
    s_cursor         = 0;
    s_kind           = S_OFF;
    active           = 1'b1;

    $display("INFO %s: %0d events expected, run ends at %0d ns", test_name, event_count, end_time / 1000);
    events_seen = 0;
    cands_seen  = 0;
    // rst_n and spi_cs_n get a real edge at 1 ns, so that every asynchronous
    // clear acts even on clocks that stand still during reset.
    fork
      begin
        #(1000);
        spi_cs_n = 1'b1;
      end
      run_core_clock();
      run_bus(0, dphase);
      run_bus(1, tphase);
      run_sequencer();
      begin
        #(end_time + 200000000);
        $display("BENCH FAIL %s: watchdog at %0d ns", test_name, $time / 1000);
        $finish;
      end
    join_none
  end

endmodule
