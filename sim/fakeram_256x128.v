// Simulation model of the fakeram_256x128 macro with plain overwrite on write

// Fault injection, off unless a plusarg or a testbench names a macro. The
// fault sits in every macro whose instance path contains macro_path, in one
// bit at one address: stuck at 0, stuck at 1, or read back inverted (flip).
// The plusargs set the fault at start, and a testbench can move it between
// memory BIST runs by writing these variables.
package fakeram_256x128_fault;

  string macro_path = "";
  int    address = 0;
  int    bit_index = 0;
  string kind = "stuck0";

  function automatic bit path_matches(input string path);
    if (macro_path.len() == 0)
      return 1'b0;
    for (int start = 0; start + macro_path.len() <= path.len(); start++)
      if (path.substr(start, start + macro_path.len() - 1) == macro_path)
        return 1'b1;
    return 1'b0;
  endfunction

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

  // Fault settings
  string instance_path;
  string checked_path = "";
  bit    faulty = 1'b0;

  initial begin
    instance_path = $sformatf("%m");
    void'($value$plusargs("sram_fault=%s", fakeram_256x128_fault::macro_path));
    void'($value$plusargs("sram_fault_address=%d", fakeram_256x128_fault::address));
    void'($value$plusargs("sram_fault_bit=%d", fakeram_256x128_fault::bit_index));
    void'($value$plusargs("sram_fault_kind=%s", fakeram_256x128_fault::kind));
  end

  // The path match runs again only when the faulty macro changes
  function automatic [127:0] read_word(input [7:0] address);
    read_word = mem[address];
    if (fakeram_256x128_fault::macro_path != checked_path) begin
      checked_path = fakeram_256x128_fault::macro_path;
      faulty = fakeram_256x128_fault::path_matches(instance_path);
    end
    if (faulty && address == fakeram_256x128_fault::address)
      case (fakeram_256x128_fault::kind)
        "stuck0": read_word[fakeram_256x128_fault::bit_index] = 1'b0;
        "stuck1": read_word[fakeram_256x128_fault::bit_index] = 1'b1;
        "flip":   read_word[fakeram_256x128_fault::bit_index] = ~read_word[fakeram_256x128_fault::bit_index];
        default:  $error("fakeram_256x128: unknown fault kind '%s'", fakeram_256x128_fault::kind);
      endcase
  endfunction

  // A write replaces the stored word. Every access registers the word stored
  // before the edge, and the read data hold while ce_in is low. An access with
  // an unknown enable or address makes the read data unknown, and every word
  // that it might have written.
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
      rd_out <= read_word(addr_in);
    end
  end

endmodule
