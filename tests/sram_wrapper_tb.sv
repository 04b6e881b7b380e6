// Four-state test of the line buffer macro wrapper and the macro's simulation model
`timescale 1ns/1ps

module sram_wrapper_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic         macro_disable;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [127:0] bist_expect;
  logic         bist_compare;
  logic         bist_error;

  int checks = 0;
  int failures = 0;

  gpdm_sram_256x128 dut (.*);

  always #0.4545 clk = !clk;

  initial begin
    #100000;
    $fatal(1, "FAIL watchdog");
  end

  task automatic check(input string what, input logic [127:0] actual, input logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: read %h, expected %h", what, actual, expected);
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
    addr = 8'hxx;
    wdata = {128{1'bx}};
  endtask

  task automatic bist_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = address;
    bist_wdata = data;
    @(negedge clk);
    bist_ce = 1'b0;
    bist_we = 1'b0;
  endtask

  logic [127:0] random_word;

  initial begin
    rst = 1'b1;
    macro_disable = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = 8'd0;
    wdata = '0;
    bist_active = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = 8'd0;
    bist_wdata = '0;
    bist_expect = '0;
    bist_compare = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // 0 over 1
    access(1'b1, 8'd17, {128{1'b1}});
    access(1'b0, 8'd17, 'x);
    check("all ones written", rdata, {128{1'b1}});
    access(1'b1, 8'd17, 128'd0);
    access(1'b0, 8'd17, 'x);
    check("0 over 1", rdata, 128'd0);

    // 0 over an unknown word, which must read unknown first
    access(1'b0, 8'd200, 'x);
    checks++;
    if (!$isunknown(rdata)) begin
      failures++;
      $display("FAIL word 200 is known before its first write: %h", rdata);
    end
    access(1'b1, 8'd200, 128'd0);
    access(1'b0, 8'd200, 'x);
    check("0 over unknown", rdata, 128'd0);

    // Random word, and read data held while the macro is idle
    random_word = {$urandom, $urandom, $urandom, $urandom};
    access(1'b1, 8'd91, random_word);
    access(1'b0, 8'd91, 'x);
    check("random word", rdata, random_word);
    repeat (3) @(negedge clk);
    check("read data held", rdata, random_word);
    check("0 over 1 kept", dut.u_macro.mem[17], 128'd0);

    // No access while the macro is disabled
    macro_disable = 1'b1;
    access(1'b1, 8'd91, ~random_word);
    macro_disable = 1'b0;
    access(1'b0, 8'd91, 'x);
    check("write blocked by macro_disable", rdata, random_word);

    // An access with an unknown write enable leaves its word unknown
    access(1'b1, 8'd30, 128'd5);
    access(1'bx, 8'd30, 128'd6);
    access(1'b0, 8'd30, 'x);
    checks++;
    if (!$isunknown(rdata)) begin
      failures++;
      $display("FAIL word 30 is known after a write with an unknown enable: %h", rdata);
    end
    access(1'b0, 8'd91, 'x);
    check("other words kept", rdata, random_word);

    // BIST path: the functional request is ignored, and a mismatch sets the sticky error
    bist_active = 1'b1;
    access(1'b1, 8'd91, 128'd0);
    bist_access(1'b1, 8'd5, {64{2'b01}});
    bist_access(1'b0, 8'd91, 'x);
    check("functional write ignored in BIST", rdata, random_word);
    bist_access(1'b0, 8'd5, 'x);
    check("BIST write", rdata, {64{2'b01}});
    bist_expect = {64{2'b01}};
    bist_compare = 1'b1;
    @(negedge clk);
    bist_compare = 1'b0;
    repeat (2) @(negedge clk);
    check("no error on a matching read", {127'd0, bist_error}, 128'd0);
    bist_expect = {64{2'b01}} ^ (128'd1 << 77);
    bist_compare = 1'b1;
    @(negedge clk);
    check("error not before the second stage", {127'd0, bist_error}, 128'd0);
    bist_compare = 1'b0;
    bist_expect = {64{2'b01}};
    @(negedge clk);
    check("error on a single-bit mismatch", {127'd0, bist_error}, 128'd1);
    repeat (3) @(negedge clk);
    check("error is sticky", {127'd0, bist_error}, 128'd1);
    bist_active = 1'b0;
    @(negedge clk);
    check("error clears when BIST ends", {127'd0, bist_error}, 128'd0);

    if (failures != 0)
      $fatal(1, "FAIL %0d of %0d checks", failures, checks);
    $display("PASS sram_wrapper_tb: %0d checks", checks);
    $finish;
  end

endmodule
