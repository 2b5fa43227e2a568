module bws_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_early_n,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage_n;

  // Both edges of the input are taken on the clock, so every register behind
  // rst_out_n sees the reset at one timed edge. rst_early_n is the output of
  // the two-flop synchronizer and leads rst_out_n by STAGES - 2 edges.
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], rst_in_n};
  end

  assign rst_early_n = stage_n[1];
  assign rst_out_n   = stage_n[STAGES-1];

endmodule
