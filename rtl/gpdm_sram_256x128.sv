// Line buffer macro with the memory BIST input mux and read compare. The
// functional request reaches the macro through the mux alone and the read data
// leave unregistered, so the line buffer's bank select takes them in the cycle
// after the read. During BIST the engine marks the cycle when read data are to
// be compared, and a mismatch is registered in eight 16-bit groups and then
// folded into an error that holds until BIST ends.
module gpdm_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         macro_disable,

  // Functional request
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // BIST
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic [127:0] bist_expect,
  input  logic         bist_compare,
  output logic         bist_error
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [7:0]   mismatch_q;

  // Input mux
  assign macro_ce = !macro_disable && (bist_active ? bist_ce : ce);
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read compare
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      mismatch_q[group] <= bist_compare && (rdata[group*16 +: 16] != bist_expect[group*16 +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !bist_active)
      bist_error <= 1'b0;
    else if (mismatch_q != 8'd0)
      bist_error <= 1'b1;
  end

endmodule
