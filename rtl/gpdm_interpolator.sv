// Edge-directed estimates of the three missing angles of each pixel of the pair.
// The first stage decides whether the pixel is flat for the angle and picks the
// two residual pair sums that the chosen direction, or the flat entry, names.
// The second stage adds them to four times the centre guide, rounds, shifts and
// clamps to 0 to 4095.
module gpdm_interpolator #(
  parameter int EDGE_DIRECTIONS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  advance,
  input  logic                  cg_test,
  input  logic                  guide_valid,
  input  logic                  guide_sof,
  input  logic                  guide_eol,
  input  logic                  guide_row_odd,
  input  logic [1:0]            guide_tag,
  input  logic [1:0][11:0]      guide_centre,
  input  logic [1:0][15:0]      guide_value,
  input  logic [1:0][7:0][17:0] guide_residual,
  input  logic [1:0][2:0][2:0]  gradient_direction,
  input  logic [1:0][2:0][13:0] gradient_min,
  input  logic [1:0][2:0][13:0] gradient_max,
  input  logic [13:0]           gradient_threshold,
  output logic                  interp_valid,
  output logic                  interp_sof,
  output logic                  interp_eol,
  output logic                  interp_row_odd,
  output logic [1:0]            interp_tag,
  output logic [1:0][11:0]      interp_centre,
  output logic [1:0][2:0][11:0] interp_estimate
);

  localparam int DIRECTIONS = EDGE_DIRECTIONS;
  localparam int FLAT = 8;

  // Offsets p1 and p2 as row and column, of H, V and D on each line, by direction
  // and with the flat entry last
  localparam int OFFSET [9*3*4] = '{
     0,  1,   0,  1,      1,  2,   1, -2,      1,  1,   1, -1,  // 0
     2,  1,   2, -1,      1,  0,   1,  0,      1,  1,   1, -1,  // 1
     0,  1,   2,  1,      1,  0,   1,  2,      1,  1,   1,  1,  // 2
     0,  1,   2, -1,      1,  0,   1, -2,      1, -1,   1, -1,  // 3
     0,  1,   0,  1,      1,  2,   1,  2,      1,  1,   1,  1,  // 4
     2,  1,   2,  1,      1,  0,   1,  0,      1,  1,   1,  1,  // 5
     2, -1,   2, -1,      1,  0,   1,  0,      1, -1,   1, -1,  // 6
     0,  1,   0,  1,      1, -2,   1, -2,      1, -1,   1, -1,  // 7
     0,  1,   0,  1,      1,  0,   1,  0,      1,  1,   1, -1   // flat
  };

  function automatic int offset_row(input int angle, input int entry, input int second);
    return OFFSET[(entry * 3 + angle) * 4 + second * 2];
  endfunction

  function automatic int offset_col(input int angle, input int entry, input int second);
    return OFFSET[(entry * 3 + angle) * 4 + second * 2 + 1];
  endfunction

  // Residual offsets in the order of guide_residual
  localparam int RESIDUAL_ROW [8] = '{0, 2, 2, 1, 1, 1, 1, 1};
  localparam int RESIDUAL_COL [8] = '{1, 1, -1, 0, 2, -2, 1, -1};

  // Residual pair sum of angle X at offset (row, col), or -1 where there is none
  function automatic int residual_index(input int angle, input int row, input int col);
    int low;
    int high;
    low = (angle == 0) ? 0 : (angle == 1) ? 3 : 6;
    high = (angle == 0) ? 2 : (angle == 1) ? 5 : 7;
    for (int index = low; index <= high; index++)
      if ((row == RESIDUAL_ROW[index] && col == RESIDUAL_COL[index])
          || (row == -RESIDUAL_ROW[index] && col == -RESIDUAL_COL[index]))
        return index;
    return -1;
  endfunction

  logic                       clk_stage;
  logic [1:0]                 valid_q;
  logic [1:0]                 sof_q;
  logic [1:0]                 eol_q;
  logic [1:0]                 row_odd_q;
  logic [1:0][1:0]            tag_q;
  logic [1:0][11:0]           centre_q;
  logic [1:0][15:0]           value_q;
  logic [1:0][2:0]            flat;
  logic [1:0][2:0][17:0]      first_d;
  logic [1:0][2:0][17:0]      second_d;
  logic [1:0][2:0][17:0]      first_q;
  logic [1:0][2:0][17:0]      second_q;
  logic [1:0][2:0][19:0]      total;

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
      valid_q <= {valid_q[0], guide_valid};
      sof_q   <= {sof_q[0], guide_sof};
      eol_q   <= {eol_q[0], guide_eol};
    end
  end

  always_ff @(posedge clk_stage) begin
    row_odd_q <= {row_odd_q[0], guide_row_odd};
    tag_q     <= {tag_q[0], guide_tag};
  end

  // Flat test
  // The spread is compared as the sign of one three-term sum, so that a single
  // carry chain sets it.
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      for (int angle = 0; angle < 3; angle++)
        flat[lane][angle] = signed'(16'(gradient_max[lane][angle]) - 16'(gradient_min[lane][angle])
                                    - 16'(gradient_threshold)) < 16'sd0;
  end

  // Residual selection by direction
  always_comb begin
    logic [7:0] use_first;
    logic [7:0] use_second;
    for (int lane = 0; lane < 2; lane++) begin
      for (int angle = 0; angle < 3; angle++) begin
        use_first = '0;
        use_second = '0;
        for (int direction = 0; direction < DIRECTIONS; direction++) begin
          if (int'(gradient_direction[lane][angle]) == direction) begin
            use_first[residual_index(angle, offset_row(angle, direction, 0), offset_col(angle, direction, 0))] = 1'b1;
            use_second[residual_index(angle, offset_row(angle, direction, 1), offset_col(angle, direction, 1))] = 1'b1;
          end
        end
        if (flat[lane][angle]) begin
          use_first = '0;
          use_second = '0;
          use_first[residual_index(angle, offset_row(angle, FLAT, 0), offset_col(angle, FLAT, 0))] = 1'b1;
          use_second[residual_index(angle, offset_row(angle, FLAT, 1), offset_col(angle, FLAT, 1))] = 1'b1;
        end
        first_d[lane][angle] = '0;
        second_d[lane][angle] = '0;
        for (int index = 0; index < 8; index++) begin
          first_d[lane][angle] = first_d[lane][angle] | ({18{use_first[index]}} & guide_residual[lane][index]);
          second_d[lane][angle] = second_d[lane][angle] | ({18{use_second[index]}} & guide_residual[lane][index]);
        end
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    first_q  <= first_d;
    second_q <= second_d;
    value_q  <= guide_value;
    centre_q <= guide_centre;
  end

  // Sum, shift and clamp
  // The sum lies between -262,048 and 524,192, so bit 19 is its sign and bit
  // 18 is set exactly when the shifted estimate exceeds 4,095.
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      for (int angle = 0; angle < 3; angle++)
        total[lane][angle] = 20'({value_q[lane], 2'b00}) + 20'(signed'(first_q[lane][angle]))
                           + 20'(signed'(second_q[lane][angle])) + 20'd32;
  end

  always_ff @(posedge clk_stage) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int angle = 0; angle < 3; angle++) begin
        if (total[lane][angle][19])
          interp_estimate[lane][angle] <= '0;
        else if (total[lane][angle][18])
          interp_estimate[lane][angle] <= 12'd4095;
        else
          interp_estimate[lane][angle] <= total[lane][angle][17:6];
      end
      interp_centre[lane] <= centre_q[lane];
    end
  end

  assign interp_valid   = valid_q[1];
  assign interp_sof     = sof_q[1];
  assign interp_eol     = eol_q[1];
  assign interp_row_odd = row_odd_q[1];
  assign interp_tag     = tag_q[1];

endmodule
