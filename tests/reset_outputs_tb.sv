// Four-state check that no control output is unknown once a reset has acted
`timescale 1ns/1ps

module reset_outputs_tb;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // Every input other than the clocks and resets is driven to a known value from the start
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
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
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [15:0]  test_scan_in = '0;
  logic [15:0]  test_scan_out;
  logic         test_mbist_en = 1'b0;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  gyulor_pdm dut (.*);

  // lite_clk is core_clk divided by two, rising with every other core_clk rising edge. Both change
  // in the same step, so that neither domain samples the other's new values.
  initial
    forever begin
      #0.4545;
      core_clk = 1'b1;
      lite_clk = !lite_clk;
      #0.4545;
      core_clk = 1'b0;
    end

  // Control outputs of each domain
  wire [5:0] core_controls = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, test_mbist_done,
                              test_mbist_fail};
  wire [8:0] lite_controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                               s_axil_rvalid, s_axil_rresp};
  string core_names [6] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "test_mbist_done",
                            "test_mbist_fail"};
  string lite_names [9] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]",
                             "s_axil_bresp[0]", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]",
                             "s_axil_rresp[0]"};

  // A domain is judged from the third edge of its clock after its reset pin first falls: two for the
  // synchronizer and one for the synchronous reset to act. Nothing before that is judged.
  int core_edges_in_reset = 0;
  int lite_edges_in_reset = 0;
  bit core_judged = 1'b0;
  bit lite_judged = 1'b0;
  int samples = 0;
  int unknowns = 0;

  always @(posedge core_clk)
    if (!core_rst_n && !core_judged && ++core_edges_in_reset == 3)
      core_judged <= 1'b1;
  always @(posedge lite_clk)
    if (!lite_rst_n && !lite_judged && ++lite_edges_in_reset == 3)
      lite_judged <= 1'b1;

  // Sampled mid-cycle, when every output has settled
  always @(negedge core_clk) begin
    if (core_judged) begin
      samples++;
      for (int bit_index = 0; bit_index < 6; bit_index++)
        if ($isunknown(core_controls[5 - bit_index]))
          report_unknown(core_names[bit_index]);
    end
    if (lite_judged) begin
      samples++;
      for (int bit_index = 0; bit_index < 9; bit_index++)
        if ($isunknown(lite_controls[8 - bit_index]))
          report_unknown(lite_names[bit_index]);
    end
  end

  function automatic void report_unknown(input string name);
    unknowns++;
    if (unknowns <= 20)
      $error("%s is unknown at %0.3f ns", name, $realtime);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1;
  endtask

  task automatic lite_cycles(input int count);
    repeat (count) @(posedge lite_clk);
    #0.1;
  endtask

  // One register read and one register write, with known addresses and data
  task automatic register_accesses();
    s_axil_araddr = 8'h00;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do lite_cycles(1); while (!s_axil_arready);
    s_axil_arvalid = 1'b0;
    lite_cycles(3);
    s_axil_rready = 1'b0;
    s_axil_awaddr = 8'h10;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    lite_cycles(3);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    lite_cycles(3);
    s_axil_bready = 1'b0;
  endtask

  initial begin
    // Both resets from power-up, each for its minimum length
    fork
      begin core_cycles(4); core_rst_n = 1'b1; end
      begin lite_cycles(4); lite_rst_n = 1'b1; end
    join
    core_cycles(64);
    register_accesses();
    core_cycles(32);

    // Each reset alone while the other domain runs
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    core_cycles(32);
    lite_rst_n = 1'b0;
    lite_cycles(4);
    lite_rst_n = 1'b1;
    lite_cycles(16);
    register_accesses();
    core_cycles(32);

    if (!core_judged || !lite_judged || samples == 0)
      $error("no output was judged");
    if (unknowns == 0)
      $display("RESET OUTPUTS PASS: %0d samples, no control output unknown after reset", samples);
    else
      $display("RESET OUTPUTS FAIL: %0d unknown samples", unknowns);
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog: the run did not finish");
    $finish;
  end

endmodule
