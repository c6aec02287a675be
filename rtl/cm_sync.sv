// ----------------------------------------------------------------------------
// cm_sync.sv : multi-flop synchronizer for one signal
// ----------------------------------------------------------------------------

module cm_sync #(
  parameter int STAGES = 2
) (
  input  wire  clk,
  input  wire  rst_n,
  input  wire  d,
  output logic q
);

  logic [STAGES-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[STAGES-2:0], d};
    end
  end

  assign q = sync_q[STAGES-1];

endmodule
