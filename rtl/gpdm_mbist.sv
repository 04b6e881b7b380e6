// March C- memory BIST for the twelve line buffer macros, run on all of them in
// parallel at one operation a cycle. The engine steps through six march elements
// at each of two backgrounds (all zero, then a checkerboard of 0x5555... on even
// and 0xAAAA... on odd addresses). Expected data follow each read by one cycle
// to the wrappers, which keep a sticky error each. The request comes straight
// from its pin, and done, fail and the fail map hold until it falls.
module gpdm_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,
  output logic         mbist_active,

  // Wrapper side
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  output logic [127:0] bist_expect,
  output logic         bist_compare,
  input  logic [11:0]  bist_error,

  // Results
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic [11:0]  mbist_failmap
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t      state_q;
  logic [1:0]  drain_q;

  // Operation issued this cycle
  logic        background_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [7:0]  address_q;
  logic        data_even_q;
  logic        data_odd_q;

  // Read data check, one cycle behind
  logic        expect_even_q;
  logic        expect_odd_q;

  // Next operation
  logic        single;
  logic        descending;
  logic        last_address;
  logic        last_operation;
  logic        next_background;
  logic [2:0]  next_element;
  logic        next_second;
  logic [7:0]  next_address;
  logic        next_write;
  logic        next_inverted;

  // Elements 0 (w0) and 5 (r0) take one operation an address. Elements 1 to 4
  // read and then write: r0 w1, r1 w0 ascending, then the same two descending.
  assign single = (element_q == 3'd0) || (element_q == 3'd5);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign last_operation = background_q && (element_q == 3'd5) && last_address;

  always_comb begin
    next_background = background_q;
    next_element = element_q;
    next_second = 1'b0;
    next_address = address_q;
    if (!single && !second_q) begin
      next_second = 1'b1;
    end
    else if (!last_address) begin
      next_address = descending ? address_q - 8'd1 : address_q + 8'd1;
    end
    else if (element_q == 3'd5) begin
      next_background = 1'b1;
      next_element = 3'd0;
      next_address = 8'd0;
    end
    else begin
      next_element = element_q + 3'd1;
      next_address = (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
    end
  end

  assign next_write = (next_element == 3'd0) || next_second;
  assign next_inverted = next_element != 3'd0 && next_element != 3'd5 && (next_element[0] == next_second);

  // Sequence. The request falling at any point returns the engine to idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      drain_q <= 2'd0;
      mbist_active <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      background_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 8'd0;
      data_even_q <= 1'b0;
      data_odd_q <= 1'b0;
    end
    else if (!request) begin
      state_q <= IDLE;
      mbist_active <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end
    else begin
      case (state_q)
        IDLE: begin
          state_q <= RUN;
          mbist_active <= 1'b1;
          bist_ce <= 1'b1;
          bist_we <= 1'b1;
          background_q <= 1'b0;
          element_q <= 3'd0;
          second_q <= 1'b0;
          address_q <= 8'd0;
          data_even_q <= 1'b0;
          data_odd_q <= 1'b0;
        end

        RUN: begin
          if (last_operation) begin
            state_q <= DRAIN;
            drain_q <= 2'd0;
            bist_ce <= 1'b0;
            bist_we <= 1'b0;
          end
          else begin
            background_q <= next_background;
            element_q <= next_element;
            second_q <= next_second;
            address_q <= next_address;
            bist_we <= next_write;
            data_even_q <= next_inverted ^ (next_background && !next_address[0]);
            data_odd_q <= next_inverted ^ (next_background && next_address[0]);
          end
        end

        // Covers the read data register and both compare stages of the wrappers
        DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (drain_q == 2'd3)
            state_q <= DONE;
        end

        DONE: begin
          state_q <= DONE;
        end
      endcase
    end
  end

  assign bist_addr = address_q;
  assign bist_wdata = {64{data_odd_q, data_even_q}};

  // Compare flag and expected data for the read issued last cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_compare <= 1'b0;
      expect_even_q <= 1'b0;
      expect_odd_q <= 1'b0;
    end
    else begin
      bist_compare <= bist_ce && !bist_we;
      expect_even_q <= data_even_q;
      expect_odd_q <= data_odd_q;
    end
  end

  assign bist_expect = {64{expect_odd_q, expect_even_q}};

  // Results
  always_ff @(posedge clk) begin
    if (rst || !request) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_failmap <= 12'd0;
    end
    else if (state_q == DRAIN && drain_q == 2'd3) begin
      mbist_done <= 1'b1;
      mbist_fail <= bist_error != 12'd0;
      mbist_failmap <= bist_error;
    end
  end

endmodule
