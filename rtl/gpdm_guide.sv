// Guide plane and residuals of a pixel pair. The guide at a sample is the 3 x 3
// binomial sum around it, which we build as vertical sums in the first stage and
// horizontal sums of those in the second, once for every position that either
// pixel needs. The third stage forms, per pixel, the residual pair sums
// R(q) + R(-q) that the interpolator chooses from, and the guide at the centre.
module gpdm_guide (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  cg_test,
  input  logic [7*8*12-1:0]     win,
  input  logic                  win_valid,
  input  logic                  win_sof,
  input  logic                  win_eol,
  input  logic                  win_row_odd,
  input  logic [1:0]            win_tag,
  output logic                  guide_valid,
  output logic                  guide_sof,
  output logic                  guide_eol,
  output logic                  guide_row_odd,
  output logic [1:0]            guide_tag,
  output logic [1:0][11:0]      guide_centre,
  output logic [1:0][15:0]      guide_value,
  output logic [1:0][7:0][17:0] guide_residual
);

  // Residual offsets q, in the order of guide_residual: H (0,1) (2,1) (2,-1),
  // V (1,0) (1,2) (1,-2), D (1,1) (1,-1)
  localparam int RESIDUAL_ROW [8] = '{0, 2, 2, 1, 1, 1, 1, 1};
  localparam int RESIDUAL_COL [8] = '{1, 1, -1, 0, 2, -2, 1, -1};

  // Guide needed at a window position by either pixel
  function automatic bit guide_needed(input int row, input int col);
    for (int lane = 0; lane < 2; lane++) begin
      if (row == 3 && col == 3 + lane)
        return 1'b1;
      for (int index = 0; index < 8; index++) begin
        if (row == 3 + RESIDUAL_ROW[index] && col == 3 + lane + RESIDUAL_COL[index])
          return 1'b1;
        if (row == 3 - RESIDUAL_ROW[index] && col == 3 + lane - RESIDUAL_COL[index])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit vertical_needed(input int row, input int col);
    return guide_needed(row, col - 1) || guide_needed(row, col) || guide_needed(row, col + 1);
  endfunction

  logic                       clk_stage;
  logic [6:0][7:0][11:0]      pixel;
  logic [2:0]                 valid_q;
  logic [2:0]                 sof_q;
  logic [2:0]                 eol_q;
  logic [2:0]                 row_odd_q;
  logic [2:0][1:0]            tag_q;
  logic [1:0][1:0][11:0]      centre_q;
  logic [1:0][1:0][7:0][12:0] pair_q;

  assign pixel = win;

  gpdm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (cg_test),
    .gated_clk   (clk_stage)
  );

  // Sideband
  always_ff @(posedge clk_stage) begin
    if (rst) begin
      valid_q <= '0;
      sof_q   <= '0;
      eol_q   <= '0;
    end else begin
      valid_q <= {valid_q[1:0], win_valid};
      sof_q   <= {sof_q[1:0], win_sof};
      eol_q   <= {eol_q[1:0], win_eol};
    end
  end

  always_ff @(posedge clk_stage) begin
    row_odd_q <= {row_odd_q[1:0], win_row_odd};
    tag_q     <= {tag_q[1:0], win_tag};
  end

  // Sample pairs q and -q, and the centres
  always_ff @(posedge clk_stage) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 8; index++) begin
        pair_q[0][lane][index] <= 13'(pixel[3 + RESIDUAL_ROW[index]][3 + lane + RESIDUAL_COL[index]])
                                + 13'(pixel[3 - RESIDUAL_ROW[index]][3 + lane - RESIDUAL_COL[index]]);
        pair_q[1][lane][index] <= pair_q[0][lane][index];
      end
      centre_q[0][lane] <= pixel[3][3 + lane];
      centre_q[1][lane] <= centre_q[0][lane];
      guide_centre[lane] <= centre_q[1][lane];
    end
  end

  // Vertical sums, then the guide
  for (genvar row = 1; row < 6; row++) begin : g_row
    for (genvar col = 0; col < 8; col++) begin : g_col
      if (vertical_needed(row, col)) begin : g_vertical
        logic [13:0] sum_q;
        always_ff @(posedge clk_stage)
          sum_q <= 14'(pixel[row - 1][col]) + 14'({pixel[row][col], 1'b0}) + 14'(pixel[row + 1][col]);
      end
      if (guide_needed(row, col)) begin : g_guide
        logic [15:0] sum_q;
        always_ff @(posedge clk_stage)
          sum_q <= 16'(g_row[row].g_col[col - 1].g_vertical.sum_q)
                 + 16'({g_row[row].g_col[col].g_vertical.sum_q, 1'b0})
                 + 16'(g_row[row].g_col[col + 1].g_vertical.sum_q);
      end
    end
  end

  // Residual pair sums 16 (I(q) + I(-q)) - Gs(q) - Gs(-q), and the centre guide
  // A residual lies within plus or minus 65,520, so the pair sum fits 18 bits.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar index = 0; index < 8; index++) begin : g_residual
      localparam int PLUS_ROW = 3 + RESIDUAL_ROW[index];
      localparam int PLUS_COL = 3 + lane + RESIDUAL_COL[index];
      localparam int MINUS_ROW = 3 - RESIDUAL_ROW[index];
      localparam int MINUS_COL = 3 + lane - RESIDUAL_COL[index];
      always_ff @(posedge clk_stage)
        guide_residual[lane][index] <= 18'({pair_q[1][lane][index], 4'b0000})
                                     - 18'(g_row[PLUS_ROW].g_col[PLUS_COL].g_guide.sum_q)
                                     - 18'(g_row[MINUS_ROW].g_col[MINUS_COL].g_guide.sum_q);
    end
    always_ff @(posedge clk_stage)
      guide_value[lane] <= g_row[3].g_col[3 + lane].g_guide.sum_q;
  end

  assign guide_valid   = valid_q[2];
  assign guide_sof     = sof_q[2];
  assign guide_eol     = eol_q[2];
  assign guide_row_odd = row_odd_q[2];
  assign guide_tag     = tag_q[2];

endmodule
