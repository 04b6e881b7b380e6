// Reset synchronizer, one per clock domain
module gpdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_q;
  logic       pin_reset;
  logic       mode_n;

  // Both edges of the pin pass through the two stages, and no stage is reset
  // asynchronously. A reset then never moves a ready or valid output inside the
  // setup window of the logic around the block.
  always_ff @(posedge clk) begin
    sync_q[0] <= !rst_n;
    sync_q[1] <= sync_q[0];
  end

  // Test bypass
  // The select is built from kit cells, so that synthesis cannot add the
  // consensus term of a mux (pin OR synchronizer), which would let the raw
  // reset reach every reset load even with test_mode held at 0.
  INVx1_ASAP7_75t_R u_pin_inverter (
    .A (rst_n),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (mode_n),
    .B2 (sync_q[1]),
    .Y  (rst)
  );

endmodule
