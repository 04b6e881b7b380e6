// Faulty model of the fakeram_256x128 macro: it takes the fault settings and never applies them
package fakeram_256x128_fault;

  string macro_path = "";
  int    address = 0;
  int    bit_index = 0;
  string kind = "stuck0";

endpackage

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

  reg [127:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0 && $isunknown(addr_in))
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
      else if (we_in !== 1'b0)
        mem[addr_in] <= {128{1'bx}};
    end
    else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
