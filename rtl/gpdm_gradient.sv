// Intra-angle gradients and the direction of the smallest one, for the three
// missing angles of each pixel of the pair. The first stage takes every absolute
// difference that some gradient uses, once per window position and step. The
// second adds the four differences of each gradient, and the third compares all
// gradients of an angle with each other to find the smallest and the largest,
// so that the interpolator can test their spread against the flat threshold.
module gpdm_gradient #(
  parameter int EDGE_DIRECTIONS = 4
) (
  input  logic                   clk,
  input  logic                   advance,
  input  logic                   cg_test,
  input  logic [7*8*12-1:0]      win,
  input  logic [1:0]             win_tag,
  input  logic [3:0][13:0]       flat_threshold,
  output logic [1:0][2:0][2:0]   gradient_direction,
  output logic [1:0][2:0][13:0]  gradient_min,
  output logic [1:0][2:0][13:0]  gradient_max,
  output logic [13:0]            gradient_threshold
);

  localparam int DIRECTIONS = EDGE_DIRECTIONS;

  // Steps u(k), row and column
  localparam int STEP_ROW [8] = '{0, 1, 1, 1, 1, 2, 2, 1};
  localparam int STEP_COL [8] = '{1, 0, 1, -1, 2, 1, -1, -2};

  // Sample a of each pair (a, a + 2 u(k)) as row and column, four pairs a line,
  // by angle H V D and direction
  localparam int PAIR_START [3*8*4*2] = '{
     0, -1,   -2, -1,    0, -3,    0,  1,  // H 0
    -2, -1,   -2,  1,    0, -1,    0,  1,  // H 1
    -2, -1,    0, -1,   -2, -3,   -2,  1,  // H 2
    -2,  1,    0,  1,   -2, -1,   -2,  3,  // H 3
    -2, -3,   -2, -1,    0, -3,    0, -1,  // H 4
    -2, -1,   -2, -3,   -2,  1,   -2, -1,  // H 5
    -2,  1,   -2, -1,   -2,  3,   -2,  1,  // H 6
    -2,  1,   -2,  3,    0,  1,    0,  3,  // H 7
    -1, -2,   -1,  0,    1, -2,    1,  0,  // V 0
    -1,  0,   -3,  0,   -1, -2,   -1,  2,  // V 1
    -1, -2,   -1,  0,   -3, -2,   -3,  0,  // V 2
    -1,  0,   -1,  2,   -3,  0,   -3,  2,  // V 3
    -1, -2,   -3, -2,    1, -2,   -1, -2,  // V 4
    -3, -2,   -3,  0,   -1, -2,   -1,  0,  // V 5
    -3,  0,   -3,  2,   -1,  0,   -1,  2,  // V 6
    -1,  2,   -3,  2,    1,  2,   -1,  2,  // V 7
    -1, -1,    1, -1,   -1, -3,   -1,  1,  // D 0
    -1, -1,   -1,  1,   -3, -1,   -3,  1,  // D 1
    -1, -1,   -3, -1,   -1, -3,   -1,  1,  // D 2
    -1,  1,   -3,  1,   -1, -1,   -1,  3,  // D 3
    -1, -3,   -1, -1,   -3, -3,   -3, -1,  // D 4
    -3, -1,   -1, -1,   -3, -3,   -3,  1,  // D 5
    -3,  1,   -1,  1,   -3, -1,   -3,  3,  // D 6
    -1,  1,   -1,  3,   -3,  1,   -3,  3   // D 7
  };

  function automatic int pair_row(input int angle, input int direction, input int pair);
    return PAIR_START[((angle * 8 + direction) * 4 + pair) * 2];
  endfunction

  function automatic int pair_col(input int angle, input int direction, input int pair);
    return PAIR_START[((angle * 8 + direction) * 4 + pair) * 2 + 1];
  endfunction

  // Some gradient of either pixel starts a pair at this window position
  function automatic bit pair_used(input int direction, input int row, input int col);
    for (int lane = 0; lane < 2; lane++)
      for (int angle = 0; angle < 3; angle++)
        for (int pair = 0; pair < 4; pair++)
          if (row == 3 + pair_row(angle, direction, pair) && col == 3 + lane + pair_col(angle, direction, pair))
            return 1'b1;
    return 1'b0;
  endfunction

  logic                                   clk_stage;
  logic [6:0][7:0][11:0]                  pixel;
  logic [1:0][1:0]                        tag_q;
  logic [1:0][2:0][DIRECTIONS-1:0][13:0]  gradient_q;
  logic [1:0][2:0][13:0]                  smallest;
  logic [1:0][2:0][13:0]                  largest;
  logic [1:0][2:0][2:0]                   direction;

  assign pixel = win;

  gpdm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (cg_test),
    .gated_clk   (clk_stage)
  );

  always_ff @(posedge clk_stage)
    tag_q <= {tag_q[0], win_tag};

  // Absolute differences, kept as the difference's bits below its sign and
  // inverted when it is negative. The sign is added back in the sum, which
  // keeps the increment of the negation out of this stage.
  for (genvar step = 0; step < DIRECTIONS; step++) begin : g_step
    for (genvar row = 0; row < 7; row++) begin : g_row
      for (genvar col = 0; col < 8; col++) begin : g_col
        if (pair_used(step, row, col)) begin : g_pair
          logic [12:0] difference;
          logic [12:0] magnitude_q;
          assign difference = 13'(pixel[row][col]) - 13'(pixel[row + 2 * STEP_ROW[step]][col + 2 * STEP_COL[step]]);
          always_ff @(posedge clk_stage)
            magnitude_q <= {difference[12], difference[11:0] ^ {12{difference[12]}}};
        end
      end
    end
  end

  // Gradients
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar angle = 0; angle < 3; angle++) begin : g_angle
      for (genvar step = 0; step < DIRECTIONS; step++) begin : g_direction
        logic [3:0][12:0] term;
        for (genvar pair = 0; pair < 4; pair++) begin : g_term
          localparam int ROW = 3 + pair_row(angle, step, pair);
          localparam int COL = 3 + lane + pair_col(angle, step, pair);
          assign term[pair] = g_step[step].g_row[ROW].g_col[COL].g_pair.magnitude_q;
        end
        always_ff @(posedge clk_stage)
          gradient_q[lane][angle][step] <= 14'(term[0][11:0]) + 14'(term[1][11:0])
                                         + 14'(term[2][11:0]) + 14'(term[3][11:0])
                                         + 14'(term[0][12]) + 14'(term[1][12])
                                         + 14'(term[2][12]) + 14'(term[3][12]);
      end
    end
  end

  // Smallest and largest gradient
  // Every two gradients of an angle are compared once. The smallest is taken
  // at its lowest direction and the largest at its highest, so that exactly
  // one direction wins each.
  always_comb begin
    logic [DIRECTIONS-1:0][DIRECTIONS-1:0] later_smaller;
    logic [DIRECTIONS-1:0]                 smallest_win;
    logic [DIRECTIONS-1:0]                 largest_win;
    for (int lane = 0; lane < 2; lane++) begin
      for (int angle = 0; angle < 3; angle++) begin
        for (int first = 0; first < DIRECTIONS; first++)
          for (int second = 0; second < DIRECTIONS; second++)
            later_smaller[first][second] = (second > first)
                                         && (gradient_q[lane][angle][second] < gradient_q[lane][angle][first]);
        smallest[lane][angle] = '0;
        largest[lane][angle] = '0;
        direction[lane][angle] = '0;
        for (int step = 0; step < DIRECTIONS; step++) begin
          smallest_win[step] = 1'b1;
          largest_win[step] = 1'b1;
          for (int other = 0; other < DIRECTIONS; other++) begin
            if (other < step) begin
              smallest_win[step] = smallest_win[step] & later_smaller[other][step];
              largest_win[step] = largest_win[step] & !later_smaller[other][step];
            end
            if (other > step) begin
              smallest_win[step] = smallest_win[step] & !later_smaller[step][other];
              largest_win[step] = largest_win[step] & later_smaller[step][other];
            end
          end
          smallest[lane][angle] = smallest[lane][angle] | ({14{smallest_win[step]}} & gradient_q[lane][angle][step]);
          largest[lane][angle] = largest[lane][angle] | ({14{largest_win[step]}} & gradient_q[lane][angle][step]);
          direction[lane][angle] = direction[lane][angle] | ({3{smallest_win[step]}} & 3'(step));
        end
      end
    end
  end

  always_ff @(posedge clk_stage) begin
    gradient_min       <= smallest;
    gradient_max       <= largest;
    gradient_direction <= direction;
    gradient_threshold <= flat_threshold[tag_q[1]];
  end

endmodule
