// Reset synchronizer, one per clock domain
module gpdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_q;

  // Both edges of the pin pass through the two stages, and no stage is reset
  // asynchronously. A reset then never moves a ready or valid output inside the
  // setup window of the logic around the block.
  always_ff @(posedge clk) begin
    sync_q[0] <= !rst_n;
    sync_q[1] <= sync_q[0];
  end

  assign rst = test_mode ? !rst_n : sync_q[1];

endmodule
