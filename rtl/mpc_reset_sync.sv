// Reset synchronizer

module mpc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Assert and release on the clock. The first stage samples the raw reset
  // and the second the first, so every flop reset by the output changes
  // only at a timed clock edge.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
