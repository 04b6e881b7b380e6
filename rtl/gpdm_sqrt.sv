// Integer square root of a 25-bit radicand, floor(sqrt(radicand)), by the
// restoring method. Each of the 13 stages brings down the next two radicand
// bits, tries to set one more root bit and keeps the remainder only where the
// trial subtraction does not borrow. We size every stage to its own remainder
// (at most twice the root so far) and carry only the radicand bits that are
// still to come, so the registers shrink or grow by stage.
module gpdm_sqrt (
  input  logic        clk,
  input  logic [24:0] radicand,
  output logic [12:0] root
);

  for (genvar k = 1; k <= 13; k++) begin : step
    logic [k+1:0] partial;
    logic [k:0]   trial;
    logic [k+2:0] difference;
    logic         take;
    logic [k-1:0] root_q;

    // Operands of this step
    if (k == 1) begin : first
      assign partial = {2'b00, radicand[24]};
      assign trial   = 2'b01;
    end else begin : later
      assign partial = {step[k-1].hold.remainder_q, step[k-1].hold.rest_q[2*(13-k)+1 -: 2]};
      assign trial   = {step[k-1].root_q, 2'b01};
    end

    // Trial subtraction
    assign difference = {1'b0, partial} - {2'b00, trial};
    assign take       = !difference[k+2];

    // Root bit
    if (k == 1) begin : first_root
      always_ff @(posedge clk) root_q <= take;
    end else begin : later_root
      always_ff @(posedge clk) root_q <= {step[k-1].root_q, take};
    end

    // Remainder and radicand bits still to come
    if (k < 13) begin : hold
      logic [k:0]          remainder_q;
      logic [2*(13-k)-1:0] rest_q;

      always_ff @(posedge clk) begin
        remainder_q <= take ? difference[k:0] : partial[k:0];
      end

      if (k == 1) begin : first_rest
        always_ff @(posedge clk) rest_q <= radicand[23:0];
      end else begin : later_rest
        always_ff @(posedge clk) rest_q <= step[k-1].hold.rest_q[2*(13-k)-1:0];
      end
    end
  end

  assign root = step[13].root_q;

endmodule
