// Binary angle of atan2(y, x) over 2048 a turn, by the vectoring CORDIC of the
// specification: x and y scaled by 16, a half-turn fold where x is negative,
// 14 micro-rotations on a 16-bit angle accumulator and rounding to 11 bits.
// The first stage does the fold and iteration 0, each of the next twelve one
// iteration, and the last iteration 13 with the rounding.
module gpdm_atan (
  input  logic        clk,
  input  logic [12:0] x_in,
  input  logic [12:0] y_in,
  output logic [10:0] angle
);

  localparam logic [15:0] ROTATION [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // y never leaves these widths after iteration i for any pair of 13-bit
  // inputs, which an exhaustive run of the integer algorithm shows, so the y
  // registers are cut to them and stay exact. x stays below 2^18.
  localparam int Y_BITS [13] = '{17, 17, 16, 15, 15, 14, 13, 12, 11, 10, 9, 8, 7};

  // Fold and iteration 0. Both results are one of x + y, x - y and their
  // negatives, so we form all four side by side instead of folding first.
  logic               fold;
  logic               y_folded_negative;
  logic signed [14:0] sum;
  logic signed [14:0] difference;
  logic signed [14:0] sum_negated;
  logic signed [14:0] difference_negated;
  logic signed [14:0] x_first;
  logic signed [14:0] y_first;

  assign fold               = x_in[12];
  assign y_folded_negative  = fold ? (!y_in[12] && y_in != '0) : y_in[12];
  assign sum                = 15'(signed'(x_in)) + 15'(signed'(y_in));
  assign difference         = 15'(signed'(x_in)) - 15'(signed'(y_in));
  assign sum_negated        = -15'(signed'(x_in)) - 15'(signed'(y_in));
  assign difference_negated = 15'(signed'(y_in)) - 15'(signed'(x_in));

  always_comb begin
    case ({fold, y_folded_negative})
      2'b00:   {x_first, y_first} = {sum, difference_negated};
      2'b01:   {x_first, y_first} = {difference, sum};
      2'b10:   {x_first, y_first} = {sum_negated, difference};
      default: {x_first, y_first} = {difference_negated, sum_negated};
    endcase
  end

  // After iteration 0, x and y are still multiples of 16 and z is a multiple
  // of 8192, so only their upper bits are registered.
  logic [15:0] z_first;
  logic [13:0] x_first_q;
  logic [12:0] y_first_q;
  logic [2:0]  z_first_q;

  assign z_first = {fold, 15'd0} + (y_folded_negative ? -ROTATION[0] : ROTATION[0]);

  always_ff @(posedge clk) begin
    x_first_q <= x_first[13:0];
    y_first_q <= y_first[12:0];
    z_first_q <= z_first[15:13];
  end

  // Iterations 1 to 11
  for (genvar i = 1; i <= 11; i++) begin : iteration
    localparam int W_IN  = Y_BITS[i-1];
    localparam int W_OUT = Y_BITS[i];

    logic [17:0]      x_prev;
    logic [W_IN-1:0]  y_prev;
    logic [15:0]      z_prev;
    logic             y_negative;
    logic [17:0]      y_shifted;
    logic [17:0]      x_shifted;
    logic [17:0]      x_q;
    logic [W_OUT-1:0] y_q;
    logic [15:0]      z_q;

    if (i == 1) begin : first
      assign x_prev = {x_first_q, 4'd0};
      assign y_prev = {y_first_q, 4'd0};
      assign z_prev = {z_first_q, 13'd0};
    end else begin : later
      assign x_prev = iteration[i-1].x_q;
      assign y_prev = iteration[i-1].y_q;
      assign z_prev = iteration[i-1].z_q;
    end

    assign y_negative = y_prev[W_IN-1];
    assign y_shifted  = 18'($signed({{(18-W_IN){y_negative}}, y_prev}) >>> i);
    assign x_shifted  = x_prev >> i;

    always_ff @(posedge clk) begin
      x_q <= y_negative ? x_prev - y_shifted : x_prev + y_shifted;
      y_q <= y_negative ? y_prev[W_OUT-1:0] + x_shifted[W_OUT-1:0] : y_prev[W_OUT-1:0] - x_shifted[W_OUT-1:0];
      z_q <= y_negative ? z_prev - ROTATION[i] : z_prev + ROTATION[i];
    end
  end

  // Iteration 12, of which iteration 13 needs only the sign of y
  logic [7:0]  y_twelve;
  logic        y_twelve_negative;
  logic [6:0]  x_twelve_shifted;
  logic [6:0]  y_thirteen;
  logic        y_thirteen_negative_q;
  logic [15:0] z_thirteen_q;

  assign y_twelve          = iteration[11].y_q;
  assign y_twelve_negative = y_twelve[7];
  assign x_twelve_shifted  = {1'b0, iteration[11].x_q[17:12]};
  assign y_thirteen        = y_twelve_negative ? y_twelve[6:0] + x_twelve_shifted : y_twelve[6:0] - x_twelve_shifted;

  always_ff @(posedge clk) begin
    y_thirteen_negative_q <= y_thirteen[6];
    z_thirteen_q          <= y_twelve_negative ? iteration[11].z_q - ROTATION[12] : iteration[11].z_q + ROTATION[12];
  end

  // Iteration 13 and rounding
  logic [15:0] z_rounded;
  logic [10:0] angle_q;

  assign z_rounded = y_thirteen_negative_q ? z_thirteen_q + 16'd15 : z_thirteen_q + 16'd17;

  always_ff @(posedge clk) begin
    angle_q <= z_rounded[15:5];
  end

  assign angle = angle_q;

endmodule
