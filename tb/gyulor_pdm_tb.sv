// Self-checking top-level testbench of the Gyulor-PDM engine
`timescale 1ns / 1ps

module gyulor_pdm_tb;

  // Clocks and resets
  real  period_ns = 0.909;
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // Input stream
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;

  // Output stream
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tuser;
  logic         m_axis_tlast;

  // Register port
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // Test pins
  logic        test_mode = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [15:0] test_scan_in = '0;
  logic [15:0] test_scan_out;
  logic        test_mbist_en = 1'b0;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  gyulor_pdm dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lite_clk        (lite_clk),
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

  // Error count and end of run
  int      error_count = 0;
  int      errors_printed = 0;
  longint  cycle = 0;
  longint  watchdog_limit = 200000;
  string   test_name = "";

  function automatic void report_error(input string message);
    error_count++;
    if (errors_printed < 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors_printed == 40)
      $display("ERROR further errors are counted but not printed");
    errors_printed++;
  endfunction

  task automatic end_run();
    end_tready_stretch();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
    // Nothing of the calling thread runs after the verdict
    forever
      @(posedge core_clk);
  endtask

  task automatic fail_now(input string message);
    report_error(message);
    end_run();
  endtask

  // Pseudo-random streams, one per use so that they do not disturb each other
  logic [63:0] random_ready = 64'h2545F4914F6CDD1D;
  logic [63:0] random_input = 64'h9E3779B97F4A7C15;
  logic [63:0] random_traffic = 64'hD1B54A32D192ED03;
  logic [63:0] random_test = 64'hABCDEF0123456789;
  logic [63:0] random_config = 64'h3C6EF372FE94F82B;

  function automatic int unsigned next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  // Uniform in [low, high]
  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    int unsigned value;
    value = next_random(state);
    return low + int'(value % unsigned'(high - low + 1));
  endfunction

  function automatic void seed_randoms(input int seed);
    logic [63:0] mix;
    mix = 64'h9E3779B97F4A7C15 * (64'(seed) + 64'd1);
    random_ready = random_ready ^ mix;
    random_input = random_input ^ {mix[31:0], mix[63:32]};
    random_traffic = random_traffic ^ (mix << 7);
    random_test = random_test ^ (mix >> 3);
    random_config = random_config ^ (mix << 11);
    if (random_ready == 0) random_ready = 64'd1;
    if (random_input == 0) random_input = 64'd1;
    if (random_traffic == 0) random_traffic = 64'd1;
    if (random_test == 0) random_test = 64'd1;
    if (random_config == 0) random_config = 64'd1;
  endfunction

  // Clocks. lite_clk toggles on every core_clk rising edge, so its rising edges
  // coincide with every other core_clk rising edge.
  initial begin : clock_generator
    real read_period;
    if ($value$plusargs("period_ns=%f", read_period))
      period_ns = read_period;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  `include "gpdm_tb_stream.svh"
  `include "gpdm_tb_axil.svh"
  `include "gpdm_tb_tests.svh"

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      seed_randoms(seed);
    if ($value$plusargs("trace_from=%d", trace_from) && !$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 200;
    clear_vector_store();
    $display("INFO test %s, core_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":     test_workload();
      "frames":       test_frames();
      "backpressure": test_backpressure();
      "borders":      test_borders();
      "malformed":    test_malformed();
      "parity":       test_parity();
      "regs":         test_regs();
      "mbist":        test_mbist();
      "mbist_faults": test_mbist_faults();
      "resets":       test_resets();
      "random":       test_random();
      default:        fail_now($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end

endmodule
