// Scan shift through all sixteen chains of a netlist, printing every scan output before each clock edge
`timescale 1ns/1ps

module scan_shift_tb;

  // One tester clock at 100 MHz on both clock pins
  logic scan_clk = 1'b0;

  logic         core_rst_n = 1'b1;
  logic         lite_rst_n = 1'b1;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         test_mode = 1'b1;
  logic         test_scan_en = 1'b1;
  logic [15:0]  test_scan_in = '0;
  logic [15:0]  test_scan_out;
  logic         test_mbist_en = 1'b0;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  gyulor_pdm dut (
    .core_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .lite_clk        (scan_clk),
    .lite_rst_n      (lite_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .test_mode       (test_mode),
    .test_scan_en    (test_scan_en),
    .test_scan_in    (test_scan_in),
    .test_scan_out   (test_scan_out),
    .test_mbist_en   (test_mbist_en),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  // Stimulus: one line a cycle, bit i for test_scan_in[i]
  localparam int MaxCycles = 65536;
  logic [15:0] stimulus [MaxCycles];
  int cycles;
  string stimulus_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN_ERROR +stimulus=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > MaxCycles) begin
      $display("SCAN_ERROR %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);

    // The input changes at the falling edge and the output is read just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      test_scan_in = stimulus[cycle];
      #4;
      $display("SCAN_OUT %0d %b", cycle, test_scan_out);
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end
    $display("SCAN_END %0d", cycles);
    $finish;
  end

endmodule
