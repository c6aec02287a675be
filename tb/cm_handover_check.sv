// ----------------------------------------------------------------------------
// cm_handover_check.sv : hand-over phase and latency-buffer flush checks
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module cm_handover_check (
  input logic        clk,
  input logic        clk_rd,
  input logic        test_mode,
  input logic        rst_trig_n,
  input logic [15:0] cand,
  input logic        cand_toggle,
  input logic        hand_toggle,
  input logic        rst_ro_n,
  input logic        start,
  input logic        flush_step
);

  // Values in the middle of each clk_core cycle
  logic [15:0] cand_last;
  logic        cand_toggle_last;
  logic        hand_toggle_last;
  logic        clk_rd_last;
  bit          primed = 1'b0;
  int          misses = 0;

  // The first misses are reported, the rest only counted
  task automatic miss(input string signal);
    misses++;
    if (misses <= 4)
      $error("BENCH FAIL hand-over: %s changed on a rising clk_rd edge", signal);
  endtask

  initial
    $display("INFO hand-over check bound in %m");

  // The stage-s8 registers, which clk_rd flops read without a synchronizer,
  // may change only on a rising clk_core edge at which clk_rd falls. Zero-delay
  // simulation hides a change on a rising clk_rd edge, because the clk_rd
  // flops then take the new value, where silicon takes the old one.
  always @(negedge clk) begin
    if (primed && rst_trig_n === 1'b1 && test_mode === 1'b0) begin
      if (!(clk_rd_last === 1'b1 && clk_rd === 1'b0)) begin
        if (cand_toggle !== cand_toggle_last)
          miss("cand_toggle");
        if (cand !== cand_last)
          miss("cand");
        if (hand_toggle !== hand_toggle_last)
          miss("the latency buffer's hand_toggle");
      end
    end
    primed           = rst_trig_n === 1'b1 && test_mode === 1'b0;
    cand_last        = cand;
    cand_toggle_last = cand_toggle;
    hand_toggle_last = hand_toggle;
    clk_rd_last      = clk_rd;
  end

  // The flush after a loss of pairing reads the latency buffer in the two
  // cycles after the loss, and a crossing of a new stream started in the
  // second of them would be lost. The RTL relies on the trigger pipeline to
  // keep the first crossing after pairing later than that.
  int flush_misses = 0;

  always @(posedge clk_rd) begin
    if (rst_ro_n === 1'b1 && test_mode === 1'b0 && start === 1'b1 && flush_step === 1'b1) begin
      flush_misses++;
      if (flush_misses <= 4)
        $error("BENCH FAIL hand-over: a crossing started during a latency-buffer flush");
    end
  end

endmodule

// Bound to the core of the RTL. A netlist has no cm_core module, so there
// the check is not bound and the log has no INFO line from it.
bind cm_core cm_handover_check u_handover_check (
  .clk         (clk),
  .clk_rd      (clk_rd),
  .test_mode   (test_mode),
  .rst_trig_n  (rst_trig_n),
  .cand        (cand),
  .cand_toggle (cand_toggle),
  .hand_toggle (u_lbuf.hand_toggle),
  .rst_ro_n    (rst_ro_n),
  .start       (u_lbuf.start),
  .flush_step  (u_lbuf.flush_step)
);
