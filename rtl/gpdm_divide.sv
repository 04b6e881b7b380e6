// Ratio dividend * 1024 / divisor by 10-step restoring division, one quotient
// bit a stage. The ratio saturates at 1024 where the dividend is not below the
// divisor and is 0 where the divisor is 0. The divisor travels with its
// dividend and leaves beside the quotient, so callers need no copy of it.
module gpdm_divide (
  input  logic        clk,
  input  logic [12:0] dividend,
  input  logic [12:0] divisor,
  output logic [10:0] quotient,
  output logic [12:0] divisor_out
);

  logic        saturate_q [1:9];
  logic [12:0] divisor_q [1:10];
  logic [10:0] quotient_q;

  // Saturation and divisor
  always_ff @(posedge clk) begin
    saturate_q[1] <= dividend >= divisor;
    for (int n = 2; n <= 9; n++) begin
      saturate_q[n] <= saturate_q[n-1];
    end

    divisor_q[1] <= divisor;
    for (int n = 2; n <= 10; n++) begin
      divisor_q[n] <= divisor_q[n-1];
    end
  end

  for (genvar j = 1; j <= 10; j++) begin : step
    logic [13:0] partial;
    logic [12:0] subtrahend;
    logic [14:0] difference;
    logic        take;

    // Operands of this step
    if (j == 1) begin : first
      assign partial    = {dividend, 1'b0};
      assign subtrahend = divisor;
    end else begin : later
      assign partial    = {step[j-1].hold.remainder_q, 1'b0};
      assign subtrahend = divisor_q[j-1];
    end

    // Trial subtraction
    assign difference = {1'b0, partial} - {2'b00, subtrahend};
    assign take       = !difference[14];

    // Quotient bits and remainder
    if (j < 10) begin : hold
      logic [j-1:0] bits_q;
      logic [12:0]  remainder_q;

      always_ff @(posedge clk) begin
        remainder_q <= take ? difference[12:0] : partial[12:0];
      end

      if (j == 1) begin : first_bits
        always_ff @(posedge clk) bits_q <= take;
      end else begin : later_bits
        always_ff @(posedge clk) bits_q <= {step[j-1].hold.bits_q, take};
      end
    end
  end

  // A zero divisor always saturates, and its ratio is 0 rather than 1024.
  always_ff @(posedge clk) begin
    if (saturate_q[9]) begin
      quotient_q <= {(divisor_q[9] != '0), 10'd0};
    end else begin
      quotient_q <= {1'b0, step[9].hold.bits_q, step[10].take};
    end
  end

  assign quotient    = quotient_q;
  assign divisor_out = divisor_q[10];

endmodule
