// Degree and angle of linear polarization for both pixels of a pair, packed
// into the two 64-bit lanes of a result beat. The degree path squares and adds
// S1 and S2 over two stages (partial products, then their sum), takes the root
// in 13 stages and divides it by S0 in 10. The angle path takes S1 and S2 from
// the delay line that carries them to the output, 11 stages in, so that its 14
// CORDIC stages end together with the divide. A last stage applies the angle
// rules and packs the lanes.
module gpdm_polarization (
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              cg_test,
  input  logic              stokes_valid,
  input  logic              stokes_sof,
  input  logic              stokes_eol,
  input  logic [1:0]        stokes_tag,
  input  logic [1:0][12:0]  stokes_s0,
  input  logic [1:0][12:0]  stokes_s1,
  input  logic [1:0][12:0]  stokes_s2,
  input  logic [3:0][10:0]  dolp_threshold,
  output logic              result_valid,
  output logic              result_sof,
  output logic              result_eol,
  output logic [127:0]      result_data
);

  // Stage 0 is the Stokes register. Stage 26 is the result register.
  localparam int ROOT_STAGE = 15;
  localparam int ANGLE_TAP  = 11;
  localparam int LAST_STAGE = 25;

  logic clk_stage;

  gpdm_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (cg_test),
    .gated_clk   (clk_stage)
  );

  // Sideband
  logic       valid_q [1:LAST_STAGE];
  logic       sof_q   [1:LAST_STAGE];
  logic       eol_q   [1:LAST_STAGE];
  logic [1:0] tag_q   [1:LAST_STAGE];

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      for (int n = 1; n <= LAST_STAGE; n++) begin
        valid_q[n] <= 1'b0;
      end
    end else begin
      valid_q[1] <= stokes_valid;
      for (int n = 2; n <= LAST_STAGE; n++) begin
        valid_q[n] <= valid_q[n-1];
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    sof_q[1] <= stokes_sof;
    eol_q[1] <= stokes_eol;
    tag_q[1] <= stokes_tag;
    for (int n = 2; n <= LAST_STAGE; n++) begin
      sof_q[n] <= sof_q[n-1];
      eol_q[n] <= eol_q[n-1];
      tag_q[n] <= tag_q[n-1];
    end
  end

  // S0 up to the divide, S1 and S2 up to the result
  logic [1:0][12:0] s0_q [1:ROOT_STAGE];
  logic [1:0][12:0] s1_q [1:LAST_STAGE];
  logic [1:0][12:0] s2_q [1:LAST_STAGE];

  always_ff @(posedge clk_stage) begin
    s0_q[1] <= stokes_s0;
    for (int n = 2; n <= ROOT_STAGE; n++) begin
      s0_q[n] <= s0_q[n-1];
    end

    s1_q[1] <= stokes_s1;
    s2_q[1] <= stokes_s2;
    for (int n = 2; n <= LAST_STAGE; n++) begin
      s1_q[n] <= s1_q[n-1];
      s2_q[n] <= s2_q[n-1];
    end
  end

  logic [10:0] threshold;

  assign threshold = dolp_threshold[tag_q[LAST_STAGE]];

  logic [1:0][63:0] lane_data;

  for (genvar lane = 0; lane < 2; lane++) begin : pixel
    // Squares in parts, S = H * 64 + L with H signed and L unsigned, and their sum
    logic [1:0][12:0] operand;
    logic [1:0][12:0] high_square_q;
    logic [1:0][12:0] cross_q;
    logic [1:0][11:0] low_square_q;
    logic [24:0]      magnitude_q;

    assign operand = {stokes_s2[lane], stokes_s1[lane]};

    always_ff @(posedge clk_stage) begin
      for (int n = 0; n < 2; n++) begin
        high_square_q[n] <= 13'(signed'(operand[n][12:6])) * 13'(signed'(operand[n][12:6]));
        cross_q[n]       <= 13'(signed'(operand[n][12:6])) * {7'd0, operand[n][5:0]};
        low_square_q[n]  <= {6'd0, operand[n][5:0]} * {6'd0, operand[n][5:0]};
      end

      magnitude_q <= {high_square_q[0], 12'd0} + {high_square_q[1], 12'd0}
                   + {{5{cross_q[0][12]}}, cross_q[0], 7'd0} + {{5{cross_q[1][12]}}, cross_q[1], 7'd0}
                   + {13'd0, low_square_q[0]} + {13'd0, low_square_q[1]};
    end

    // Degree
    logic [12:0] root;
    logic [10:0] degree;
    logic [12:0] s0;

    gpdm_sqrt u_sqrt (
      .clk      (clk_stage),
      .radicand (magnitude_q),
      .root     (root)
    );

    gpdm_divide u_divide (
      .clk         (clk_stage),
      .dividend    (root),
      .divisor     (s0_q[ROOT_STAGE][lane]),
      .quotient    (degree),
      .divisor_out (s0)
    );

    // Angle
    logic [10:0] angle;

    gpdm_atan u_atan (
      .clk   (clk_stage),
      .x_in  (s1_q[ANGLE_TAP][lane]),
      .y_in  (s2_q[ANGLE_TAP][lane]),
      .angle (angle)
    );

    // Angle rules
    logic [12:0] s1;
    logic [12:0] s2;
    logic        angle_shown;

    assign s1          = s1_q[LAST_STAGE][lane];
    assign s2          = s2_q[LAST_STAGE][lane];
    assign angle_shown = s0 != '0 && (s1 != '0 || s2 != '0) && degree >= threshold;

    assign lane_data[lane] = {
      angle_shown ? angle : 11'd0,
      degree,
      s2[12], s2,
      s1[12], s1,
      1'b0, s0
    };
  end

  // Result register
  always_ff @(posedge clk_stage) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_q[LAST_STAGE];
    end
  end

  always_ff @(posedge clk_stage) begin
    result_sof  <= sof_q[LAST_STAGE];
    result_eol  <= eol_q[LAST_STAGE];
    result_data <= lane_data;
  end

endmodule
