// Faulty model of the fakeram_256x128 macro: bit 77 of word 0x35 is stuck at 0
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  localparam [7:0] FaultyWord = 8'h35;
  localparam int FaultyBit = 77;

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (addr_in == FaultyWord)
          mem[addr_in][FaultyBit] <= 1'b0;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
