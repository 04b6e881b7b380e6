// Stokes parameters of the pixel pair from the centre sample and the three estimates
module gpdm_stokes (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  cg_test,
  input  logic                  interp_valid,
  input  logic                  interp_sof,
  input  logic                  interp_eol,
  input  logic                  interp_row_odd,
  input  logic [1:0]            interp_tag,
  input  logic [1:0][11:0]      interp_centre,
  input  logic [1:0][2:0][11:0] interp_estimate,
  output logic                  stokes_valid,
  output logic                  stokes_sof,
  output logic                  stokes_eol,
  output logic [1:0]            stokes_tag,
  output logic [1:0][12:0]      stokes_s0,
  output logic [1:0][12:0]      stokes_s1,
  output logic [1:0][12:0]      stokes_s2
);

  logic             clk_stage;
  logic [1:0][13:0] total;
  logic [1:0][12:0] centre_diagonal;
  logic [1:0][12:0] horizontal_vertical;

  gpdm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (cg_test),
    .gated_clk   (clk_stage)
  );

  // Angle differences
  // S1 and S2 are always the difference of C and D and that of H and V. Which
  // is which depends on the row and the lane, and the sign on the lane alone.
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      total[lane] = 14'(interp_centre[lane]) + 14'(interp_estimate[lane][0])
                  + 14'(interp_estimate[lane][1]) + 14'(interp_estimate[lane][2]);
    centre_diagonal[0]     = 13'(interp_estimate[0][2]) - 13'(interp_centre[0]);
    horizontal_vertical[0] = 13'(interp_estimate[0][0]) - 13'(interp_estimate[0][1]);
    centre_diagonal[1]     = 13'(interp_centre[1]) - 13'(interp_estimate[1][2]);
    horizontal_vertical[1] = 13'(interp_estimate[1][1]) - 13'(interp_estimate[1][0]);
  end

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      stokes_valid <= 1'b0;
      stokes_sof   <= 1'b0;
      stokes_eol   <= 1'b0;
    end else begin
      stokes_valid <= interp_valid;
      stokes_sof   <= interp_sof;
      stokes_eol   <= interp_eol;
    end
  end

  always_ff @(posedge clk_stage) begin
    stokes_tag <= interp_tag;
    for (int lane = 0; lane < 2; lane++) begin
      stokes_s0[lane] <= total[lane][13:1];
      if (interp_row_odd ^ lane[0]) begin
        stokes_s1[lane] <= horizontal_vertical[lane];
        stokes_s2[lane] <= centre_diagonal[lane];
      end else begin
        stokes_s1[lane] <= centre_diagonal[lane];
        stokes_s2[lane] <= horizontal_vertical[lane];
      end
    end
  end

endmodule
