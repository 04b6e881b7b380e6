// One-cycle core reset against the pixel pipeline's flags and the output stream
`timescale 1ns/1ps

module reset_cycle_tb;

  real period_ns = 0.909;
  longint cycle = 0;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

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

  // Clocks
  // The cycle count moves before the rising edge, so it numbers the edge that
  // has just passed wherever it is read.
  initial begin
    real read_period;
    if ($value$plusargs("period_ns=%f", read_period))
      period_ns = read_period;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      core_clk = 1'b1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Results
  int errors = 0;

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR: %s (cycle %0d)", message, cycle);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #20000;
    report_error("timeout, the run did not finish");
    finish_run();
  end

  // Frame of 16 by 4 pixels with the model's results
  localparam string CaseFolder = "tests/cases/w16_h4/";
  localparam int InBeats = 32;
  localparam int OutBeats = 32;

  logic [31:0]  case_config [0:15];
  logic [35:0]  in_beats [0:InBeats];
  logic [131:0] out_beats [0:OutBeats];

  task automatic load_case();
    foreach (case_config[i])
      case_config[i] = 'x;
    foreach (in_beats[i])
      in_beats[i] = 'x;
    foreach (out_beats[i])
      out_beats[i] = 'x;
    $readmemh({CaseFolder, "cfg.hex"}, case_config);
    $readmemh({CaseFolder, "in.hex"}, in_beats);
    $readmemh({CaseFolder, "out.hex"}, out_beats);
    if ($isunknown(case_config[8]) || case_config[6] != InBeats || case_config[7] != OutBeats)
      report_error({"cannot read the beat counts from ", CaseFolder, "cfg.hex"});
    if ($isunknown(in_beats[InBeats - 1]) || !$isunknown(in_beats[InBeats]))
      report_error({"cannot read the input beats from ", CaseFolder, "in.hex"});
    if ($isunknown(out_beats[OutBeats - 1]) || !$isunknown(out_beats[OutBeats]))
      report_error({"cannot read the results from ", CaseFolder, "out.hex"});
    if (errors != 0)
      finish_run();
  endtask

  // Register writes
  // Inputs of both domains change on the falling edge of core_clk and are
  // sampled on the next rising edge, as are the outputs.
  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    bit address_taken;
    bit data_taken;
    int waited;
    do @(negedge core_clk); while (lite_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
      @(posedge lite_clk);
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready && !s_axil_awvalid && !s_axil_wvalid) begin
        if (s_axil_bresp !== 2'd0)
          report_error($sformatf("write of 0x%02h answered %0d", address, s_axil_bresp));
        s_axil_bready = 1'b0;
      end
      @(negedge core_clk);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
      if (++waited == 64) begin
        report_error($sformatf("write of 0x%02h not complete after 64 lite_clk cycles", address));
        finish_run();
      end
    end
  endtask

  task automatic configure();
    logic [7:0] addresses [6] = '{8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C};
    for (int i = 0; i < 6; i++)
      register_write(addresses[i], case_config[i]);
  endtask

  // Resets
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_both();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    cycles(8);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    cycles(8);
  endtask

  task automatic reset_core();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(4);
    core_rst_n = 1'b1;
    cycles(8);
  endtask

  // The pin falls half a cycle after edge at_edge - 3 and rises a cycle later,
  // so the synchronized reset is high in the cycle before edge at_edge alone.
  task automatic reset_pulse(input longint at_edge);
    while (cycle < at_edge - 3)
      @(negedge core_clk);
    if (cycle != at_edge - 3) begin
      report_error($sformatf("reset pulse for edge %0d asked for too late", at_edge));
      finish_run();
    end
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (dut.core_rst !== 1'b0)
      report_error("synchronized core reset rose one edge after the pin fell");
    @(negedge core_clk);
    if (dut.core_rst !== 1'b1)
      report_error("synchronized core reset not high two edges after the pin fell");
  endtask

  // Input stream
  bit     abandon = 1'b0;
  longint sof_edge = -1;

  task automatic send_frame();
    int index;
    index = 0;
    while (index < InBeats && !abandon) begin
      @(negedge core_clk);
      if (abandon)
        break;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = in_beats[index][31:0];
      s_axis_tuser = in_beats[index][32];
      s_axis_tlast = in_beats[index][33];
      @(posedge core_clk);
      if (s_axis_tready === 1'b1) begin
        if (index == 0)
          sof_edge = cycle;
        index++;
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Output stream
  bit quiet = 1'b0;
  int quiet_beats = 0;
  bit collecting = 1'b0;
  int results = 0;

  always @(posedge core_clk) begin
    if (quiet && m_axis_tvalid !== 1'b0 && quiet_beats++ == 0)
      report_error("m_axis_tvalid is high after the one-cycle reset, before a new frame");
    if (collecting && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (results >= OutBeats)
        report_error($sformatf("result beat %0d, more than the frame's %0d", results, OutBeats));
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_beats[results][129:0])
        report_error($sformatf("result beat %0d is %h, expected %h", results,
                               {m_axis_tlast, m_axis_tuser, m_axis_tdata}, out_beats[results][129:0]));
      results++;
    end
  end

  // A whole frame with m_axis_tready high, all of whose results must come out
  task automatic frame_through(input string what);
    longint start;
    results = 0;
    collecting = 1'b1;
    m_axis_tready = 1'b1;
    abandon = 1'b0;
    send_frame();
    start = cycle;
    while (results < OutBeats && cycle - start < 1000)
      @(negedge core_clk);
    cycles(64);
    collecting = 1'b0;
    if (results != OutBeats)
      report_error($sformatf("%s: %0d result beats, expected %0d", what, results, OutBeats));
  endtask

  // Pipeline flags
  // The property is stated on the pipeline's valid flags, and none of them
  // reaches a pin while the output FIFO is empty, so they are read by
  // hierarchical reference.
  function automatic void note(inout string names, input logic [2:0] value, input string name);
    if (value !== '0)
      names = {names, " ", name};
  endfunction

  function automatic string flags_set();
    string names;
    names = "";
    note(names, dut.u_line_buffer.stage_valid_q, "u_line_buffer.stage_valid_q");
    note(names, dut.u_line_buffer.beat_q, "u_line_buffer.beat_q");
    note(names, dut.u_line_buffer.out_valid, "u_line_buffer.out_valid");
    note(names, dut.u_window.pending_q, "u_window.pending_q");
    note(names, dut.u_window.win_valid, "u_window.win_valid");
    note(names, dut.u_guide.valid_q, "u_guide.valid_q");
    note(names, dut.u_interpolator.valid_q, "u_interpolator.valid_q");
    note(names, dut.u_stokes.stokes_valid, "u_stokes.stokes_valid");
    for (int n = 1; n <= 25; n++)
      note(names, dut.u_polarization.valid_q[n], $sformatf("u_polarization.valid_q[%0d]", n));
    note(names, dut.u_polarization.result_valid, "u_polarization.result_valid");
    return names;
  endfunction

  // Called at the falling edge after reset_pulse, so the reset acts on the next
  // rising edge. Outputs are judged from then on.
  task automatic reset_edge_checks(input string what);
    quiet_beats = 0;
    quiet = 1'b1;
    @(negedge core_clk);
    if (dut.core_rst !== 1'b0)
      report_error({what, ": synchronized core reset longer than one cycle"});
    if (flags_set() != "")
      report_error({what, ": valid flags still set after the reset edge:", flags_set()});
  endtask

  // No result until a new frame, for many line times with m_axis_tready high
  task automatic check_quiet(input int count);
    m_axis_tready = 1'b1;
    cycles(count);
    quiet = 1'b0;
    if (quiet_beats != 0)
      report_error($sformatf("m_axis_tvalid high in %0d of %0d cycles after the reset", quiet_beats, count));
  endtask

  initial begin
    longint window_sof_edge;
    longint window_sof_delay;
    longint reset_edge;
    int stalled;

    load_case();
    $display("INFO core_clk period %0.3f ns", period_ns);
    reset_both();
    configure();

    // Reference frame, and the delay from its start of frame to the edge that
    // sets the window's start-of-frame flag
    reset_core();
    window_sof_edge = -1;
    fork
      frame_through("reference frame");
      while (window_sof_edge < 0) begin
        @(negedge core_clk);
        if (dut.u_window.win_sof === 1'b1)
          window_sof_edge = cycle;
      end
    join
    window_sof_delay = window_sof_edge - sof_edge;
    $display("INFO window start of frame %0d edges after the input's", window_sof_delay);
    if (window_sof_delay < 4) begin
      report_error("window start of frame too early for a reset pulse");
      finish_run();
    end

    // Pulse while output back-pressure stalls the pipeline. A second frame runs
    // in step with the first one's flush, so every stage holds beats.
    m_axis_tready = 1'b0;
    abandon = 1'b0;
    fork
      begin
        send_frame();
        send_frame();
      end
      begin
        stalled = 0;
        while (stalled < 16) begin
          @(negedge core_clk);
          stalled = (m_axis_tvalid === 1'b1 && dut.stall === 1'b1) ? stalled + 1 : 0;
        end
        reset_edge = cycle + 3;
        reset_pulse(reset_edge);
        abandon = 1'b1;
        $display("INFO stalled reset at edge %0d, valid flags before it:%s", reset_edge, flags_set());
        if (dut.stall !== 1'b1 || flags_set() == "")
          report_error("the pipeline is not stalled with beats in it at the reset edge");
        reset_edge_checks("reset in a stall");
      end
    join
    check_quiet(400);
    frame_through("frame after the reset in a stall");

    // Pulse on the edge that would set the window's start-of-frame flag
    reset_core();
    abandon = 1'b0;
    sof_edge = -1;
    fork
      send_frame();
      begin
        while (sof_edge < 0)
          @(negedge core_clk);
        reset_edge = sof_edge + window_sof_delay;
        reset_pulse(reset_edge);
        abandon = 1'b1;
        $display("INFO reset at edge %0d, %0d edges after the start of frame", reset_edge, window_sof_delay);
        if (dut.u_window.pending_q !== 1'b1 || dut.u_window.sof_q !== 1'b1)
          report_error("the reset edge does not meet the window's start of frame");
        reset_edge_checks("reset at the window's start of frame");
      end
    join
    check_quiet(400);
    frame_through("frame after the reset at the window's start of frame");

    finish_run();
  end

endmodule
