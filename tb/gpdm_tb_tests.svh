// Test sequences, one per run

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Test threads look at bench state three quarters into a cycle, when no
  // other bench thread samples, drives or decides
  task automatic tick();
    @(posedge core_clk);
    #(period_ns * 0.75);
  endtask

  // Posts a job whose configuration the test has written itself
  task automatic post_configured(input int id, input int gap = 0, input bit output_expected = 1'b1,
                                 input int first = 0, input int count = -1);
    post_job(id, gap, output_expected, first, count);
    configs_done = jobs_posted;
  endtask

  // One beat of a case without its tuser, which no open frame will take
  task automatic send_stray_beat(input int id);
    post_job(id, 0, 1'b0, 1, 1);
    if (!auto_config)
      configs_done = jobs_posted;
    wait_jobs(1000, "stray beat");
  endtask

  task automatic wait_register_port_idle();
    lock_write();
    lock_read();
    unlock_write();
    unlock_read();
    tick();
  endtask

  // Final checks of every run: nothing left in flight, the expected error
  // flags, zero parity counts and an idle engine
  task automatic finish_run();
    logic [31:0] data;
    wait_jobs(400000, "end of run");
    ready_mode = ReadyOn;
    traffic_on = 1'b0;
    wait_cycles(100);
    wait_register_port_idle();
    reg_read(RegErrors, data);
    if ((((data[5:0] ^ errors_expected) & ~errors_open) !== '0) || data[31:6] !== '0)
      report_error($sformatf("ERRORS reads 0x%08h at the end, expected 0x%02h (bits 0x%02h free)", data,
                             errors_expected, errors_open));
    check_parity_zero("end of run");
    reg_check(RegStatus, 32'h0, "STATUS at the end", 32'h0FFF_001F);
    $display("INFO %0d frames and %0d output beats checked", frames_checked, beats_checked);
    if (timed_frames > 0)
      $display("INFO latency within its limit by at least %0d cycles over %0d frames", latency_margin, timed_frames);
  endtask

  task automatic start_run(input longint limit, input bit minimum_reset = 1'b0);
    watchdog_limit = limit;
    ready_mode = ReadyOn;
    tready_rule = 1'b1;
    power_on_reset(minimum_reset);
    tick();
  endtask

  // Changes the output ready pattern every few hundred cycles until the jobs are done
  task automatic vary_ready_until_done(input int period);
    int phase;
    phase = 0;
    while (!jobs_complete()) begin
      case (phase % 4)
        0: begin ready_mode = ReadyRandom; ready_high_longest = 8; ready_low_longest = 3; end
        1: begin ready_mode = ReadyRandom; ready_high_longest = 3; ready_low_longest = 3; end
        2: begin ready_mode = ReadyOn; end
        default: begin ready_mode = ReadyRandom; ready_high_longest = 2; ready_low_longest = 24; end
      endcase
      for (int i = 0; i < ((phase % 4 == 3) ? period / 4 : period) && !jobs_complete(); i++)
        tick();
      phase++;
    end
    ready_mode = ReadyOn;
  endtask

  // Back-pressure must have held output beats and, through a full FIFO, input beats
  task automatic check_exercise(input longint output_least, input longint input_least);
    $display("INFO %0d cycles with an output beat held, %0d with an input beat held", output_held_cycles,
             input_held_cycles);
    if (output_held_cycles < output_least || input_held_cycles < input_least)
      report_error("back-pressure held too few beats to exercise the stalls");
  endtask

  // Sustained power-virus workload: throughput and latency
  task automatic test_workload();
    int id;
    int j;
    int width;
    longint span;
    longint rate;
    longint latency;
    load_case("workload", id);
    width = case_width(id);
    start_run(2 * case_in_count[id] + 4 * width + 20000);
    j = jobs_posted;
    post_job(id);
    wait_jobs(2 * case_in_count[id] + 4 * width + 10000, "workload");
    span = job_last_out[j] - job_first_out[j] + 1;
    rate = (1000 * 2 * longint'(case_out_count[id])) / span;
    latency = job_first_out[j] - job_sof_cycle[j];
    $display("FIGURE pixels_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE workload_start_ns %0d", longint'(job_sof_time[j]));
    $display("FIGURE workload_first_output_ns %0d", longint'(job_first_out_time[j]));
    $display("FIGURE workload_end_ns %0d", longint'(job_last_out_time[j]));
    if (rate < 2000)
      report_error($sformatf("throughput %0d pixels per 1000 cycles, below 2000", rate));
    if (latency > latency_limit(width))
      report_error($sformatf("latency %0d cycles, limit %0d", latency, latency_limit(width)));
    finish_run();
  endtask

  // Frame gaps and joins during the flush (review finding D3)
  task automatic status_probe(input int j, input int beats, input int cycles_after_last, input logic [2:0] expected,
                              input string what);
    while (job_sent[j] < beats)
      tick();
    if (cycles_after_last > 0) begin
      while (job_sent[j] < job_count[j])
        tick();
      wait_cycles(cycles_after_last);
    end
    reg_check(RegStatus, {29'h0, expected}, what, 32'h7);
  endtask

  task automatic test_frames();
    localparam int Count = 25;
    string names [Count] = '{
      "w16_h4", "w16_h4", "w16_h4", "w16_h4",
      "w20_h5", "w20_h5", "w20_h5",
      "w24_h6", "w24_h6", "w24_h6",
      "w28_h7", "w28_h7", "w28_h7",
      "seq_a0", "seq_a1",
      "wchg_a0", "wchg_a1",
      "w4096_h4", "w4096_h4", "w4096_h4",
      "w4084_h4", "w4084_h4",
      "w4092_h5", "w4092_h5",
      "w16_h4096"};
    // Idle cycles before each frame; a width/2 gap is one line time
    int gaps [Count] = '{
      0, 0, 1, 2,
      0, 3, 10,
      1, 12, 300,
      2, 0, 14,
      0, 0,
      0, 0,
      0, 300, 2048,
      1, 0,
      2, 1,
      0};
    int ids [Count];
    int joined;
    longint beats;
    beats = 0;
    for (int k = 0; k < Count; k++) begin
      load_case(names[k], ids[k]);
      beats += case_in_count[ids[k]];
    end
    start_run(2 * beats + 100000);
    for (int k = 0; k < Count; k++) begin
      if (k == 18)
        joined = jobs_posted;
      post_job(ids[k], gaps[k], 1'b1, 0, -1, 1'b1);
    end
    status_probe(joined, 1000, 0, 3'b111, "STATUS while a frame runs in step with the flush");
    status_probe(joined, 7000, 0, 3'b001, "STATUS while a frame is open");
    status_probe(joined, 0, 1000, 3'b010, "STATUS while the flush runs alone");
    wait_jobs(2 * beats + 80000, "frames");

    // The bench itself must have kept every gap
    for (int k = 1; k < Count; k++)
      if (job_offer_cycle[k] != job_last_in_cycle[k - 1] + gaps[k] + 1)
        report_error($sformatf("frame %0d offered %0d cycles after the previous one, not %0d", k,
                               job_offer_cycle[k] - job_last_in_cycle[k - 1] - 1, gaps[k]));
    finish_run();
  endtask

  // Random output back-pressure and input gaps over full-width frames (D1). The
  // design's own assertion checks that no macro sees two accesses in a cycle.
  task automatic test_backpressure();
    localparam int Count = 11;
    string names [Count] = '{
      "w16_h4", "w16_h4", "w20_h5", "w24_h6", "w24_h6", "w28_h7",
      "w4084_h4", "w4084_h4", "w4092_h5", "w28_h7", "w16_h4"};
    int id;
    longint beats;
    beats = 0;
    for (int k = 0; k < Count; k++) begin
      load_case(names[k], id);
      beats += case_in_count[id];
    end
    start_run(6 * beats + 60000);
    gap_percent = 15;
    gap_longest = 6;
    for (int k = 0; k < Count; k++) begin
      load_case(names[k], id);
      // FLUSH_TIMEOUT 0 keeps stalled frames in step; the timeout has its own run
      post_job(id, random_range(random_test, 0, 3) == 0 ? random_range(random_test, 0, 40) : 0, 1'b1, 0, -1, 1'b0,
               1'b1, -1, 0, 0);
    end
    vary_ready_until_done(1200);
    wait_jobs(6 * beats + 40000, "backpressure");
    check_exercise(beats / 4, beats / 20);
    finish_run();
  endtask

  // Borders, bright pixels, black and white frames, thresholds (D4, D11)
  task automatic test_borders();
    localparam int Count = 14;
    string names [Count] = '{
      "border0", "border1", "border2", "border3",
      "bright_a0", "bright_a45", "bright_a90", "bright_a135",
      "black", "white", "dolp_thr", "flat_lo", "flat_hi", "flat_mid"};
    int id;
    start_run(100000);
    for (int k = 0; k < Count; k++) begin
      load_case(names[k], id);
      post_job(id, 0, 1'b1, 0, -1, 1'b1);
    end
    wait_jobs(60000, "borders");
    finish_run();
  endtask

  // Malformed input and the flush timeout
  task automatic clear_errors_by_bit(input logic [5:0] flags, input string what);
    logic [5:0] left;
    left = flags;
    for (int b = 0; b < 6; b++)
      if (flags[b]) begin
        reg_write(RegErrors, 32'h1 << b);
        left[b] = 1'b0;
        reg_check(RegErrors, {26'h0, left}, $sformatf("%s, ERRORS after clearing bit %0d", what, b));
      end
  endtask

  task automatic test_malformed();
    localparam int Count = 5;
    string names [Count] = '{"mal_tlast", "mal_sof_mid", "mal_no_sof", "mal_clamp", "mal_clamp_h"};
    int timeouts [2] = '{16, 6};
    int id;
    int clean;
    logic [5:0] flags;
    start_run(60000);
    load_case("w16_h4", clean);

    for (int k = 0; k < Count; k++) begin
      load_case(names[k], id);
      reg_write(RegErrors, 32'h3F);
      reg_check(RegErrors, 32'h0, {names[k], ", ERRORS before"});
      post_job(id, 0, 1'b1, 0, -1, 1'b1);
      wait_jobs(20000, names[k]);
      wait_cycles(20);
      flags = case_config[id][CfgErrors][5:0];
      reg_check(RegErrors, {26'h0, flags}, {names[k], ", ERRORS after the case"});
      clear_errors_by_bit(flags, names[k]);
      errors_expected = '0;
    end

    // A frame that joins the flush and then stops for four FLUSH_TIMEOUTs is
    // abandoned; the flushing frame still comes out, and so does a clean frame after it
    reg_write(RegErrors, 32'h3F);
    post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, 16);
    post_job(clean, 0, 1'b0, 0, 5, 1'b0, 1'b0, -1, 0, 16);
    post_job(clean, 64, 1'b0, 5, 8, 1'b0, 1'b0, -1, 0, 16);
    post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, 16);
    wait_jobs(20000, "flush timeout");
    wait_cycles(20);
    // Whether the dropped tail of the abandoned frame also flags NO_SOF is left open
    reg_check(RegErrors, 32'h1 << ErrAborted, "ERRORS after an abandoned frame", ~(32'h1 << ErrNoSof));
    reg_write(RegErrors, 32'h3F);
    reg_check(RegErrors, 32'h0, "ERRORS cleared after the abandoned frame");

    // A pause shorter than FLUSH_TIMEOUT keeps the frame
    post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, 64);
    post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, 5, 20, 64);
    wait_jobs(20000, "pause below the flush timeout");

    // FLUSH_TIMEOUT 0 never abandons
    post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, 0);
    post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, 5, 200, 0);
    wait_jobs(20000, "flush timeout 0");
    wait_cycles(20);
    reg_check(RegErrors, 32'h0, "ERRORS after frames that paused in step");

    // Both sides of the timeout. The join may leave one beat in the input queue,
    // which shortens the pause behind it by a cycle, so a pause of FLUSH_TIMEOUT
    // cycles at the pins must keep the frame and one of two more must abandon it.
    foreach (timeouts[t]) begin
      post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, timeouts[t]);
      post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, 5, timeouts[t], timeouts[t]);
      wait_jobs(20000, "pause of exactly FLUSH_TIMEOUT");
      wait_cycles(20);
      reg_check(RegErrors, 32'h0, $sformatf("ERRORS after a pause of exactly FLUSH_TIMEOUT %0d", timeouts[t]));

      post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, timeouts[t]);
      post_job(clean, 0, 1'b0, 0, -1, 1'b0, 1'b0, 5, timeouts[t] + 2, timeouts[t]);
      post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, timeouts[t]);
      wait_jobs(20000, "pause of two cycles over FLUSH_TIMEOUT");
      wait_cycles(20);
      reg_check(RegErrors, 32'h1 << ErrAborted,
                $sformatf("ERRORS after a pause of two cycles over FLUSH_TIMEOUT %0d", timeouts[t]));
      reg_write(RegErrors, 32'h3F);
    end
    finish_run();
  endtask

  // Parity injection and the exact counts (D5)
  task automatic read_parity_counts(output int counts [6]);
    logic [31:0] data;
    for (int s = 0; s < 6; s++) begin
      reg_read(RegParity0 + 8'(4 * s), data);
      counts[s] = int'(data);
    end
  endtask

  task automatic test_parity();
    int id;
    int j;
    int line;
    int ones [6] = '{1, 1, 1, 1, 1, 1};
    int counts [6];
    int set;
    int previous_set;
    bit partial_seen;
    bit shape_ok;
    start_run(60000);
    load_case("border0", id);
    line = case_width(id) / 2;
    if (int'(case_config[id][CfgHeight]) < 8)
      fail_now("the parity frame needs at least 8 lines");

    reg_write(RegControl, 32'h1);
    reg_check(RegControl, 32'h0, "CONTROL after a clear");
    check_parity_zero("after the first clear");

    // Armed twice before the frame: one injection into row 0, read as slots 0 to 5 on rows 1 to 6
    reg_write(RegControl, 32'h100);
    reg_check(RegControl, 32'h100, "CONTROL while armed");
    reg_write(RegControl, 32'h100);
    reg_check(RegControl, 32'h100, "CONTROL armed twice");
    post_job(id, 0, 1'b1, 0, -1, 1'b1);
    wait_jobs(5000, "injected frame");
    reg_check(RegControl, 32'h0, "CONTROL after the injection acted");
    check_parity_counts(ones, "injection armed before the frame");

    reg_write(RegControl, 32'h1);
    check_parity_zero("after a clear");

    // Armed during row 1, with a second frame in step that adds nothing
    j = jobs_posted;
    post_job(id, 0, 1'b1, 0, -1, 1'b1);
    post_job(id, 0, 1'b1, 0, -1, 1'b1);
    while (job_sent[j] < line + 2)
      tick();
    reg_write(RegControl, 32'h100);
    wait_jobs(5000, "frame armed during row 1");
    reg_check(RegControl, 32'h0, "CONTROL after the injection acted");
    check_parity_counts(ones, "injection armed during the frame");

    // A clear during the frame leaves zeros for the reads before it and ones after
    previous_set = 6;
    partial_seen = 1'b0;
    for (int k = 0; k < 6; k++) begin
      reg_write(RegControl, 32'h1);
      reg_write(RegControl, 32'h100);
      j = jobs_posted;
      post_job(id, 0, 1'b1, 0, -1, 1'b1);
      while (job_sent[j] < line * (k + 1) + 2)
        tick();
      reg_write(RegControl, 32'h1);
      wait_jobs(5000, "frame cleared during the injection");
      read_parity_counts(counts);
      set = 0;
      shape_ok = 1'b1;
      for (int s = 0; s < 6; s++) begin
        if (counts[s] > 1 || (s > 0 && counts[s] < counts[s - 1]))
          shape_ok = 1'b0;
        set += counts[s];
      end
      if (!shape_ok || set > previous_set)
        report_error($sformatf("counts %0d %0d %0d %0d %0d %0d after a clear in row %0d", counts[0], counts[1],
                               counts[2], counts[3], counts[4], counts[5], k + 1));
      if (set > 0 && set < 6)
        partial_seen = 1'b1;
      previous_set = set;
    end
    if (!partial_seen)
      report_error("no clear fell between the counted reads of the injected word");

    reg_write(RegControl, 32'h1);
    check_parity_zero("after the last clear");
    finish_run();
  endtask

  // Registers, byte strobes, channel order and requests that meet
  task automatic check_all_config(input string what);
    for (int i = 0; i < 6; i++)
      reg_check(config_address[i], config_shadow[i], what);
  endtask

  task automatic write_ordered(input logic [7:0] address, input logic [31:0] data, input int address_delay,
                               input int data_delay, input int response_delay, input string what);
    logic [1:0] response;
    bit completed;
    lock_write();
    axil_write_access(address, data, 4'hF, address_delay, data_delay, response_delay, response, completed);
    unlock_write();
    if (!completed || response !== RespOkay)
      report_error($sformatf("%s: write did not complete with OKAY", what));
    reg_check(address, data, what);
  endtask

  task automatic second_address_waits();
    int step;
    bit first_address;
    bit first_data;
    bit first_response;
    bit second_address;
    bit second_data;
    bit second_response;
    lock_write();
    first_address = 1'b0;
    first_data = 1'b0;
    first_response = 1'b0;
    second_address = 1'b0;
    second_data = 1'b0;
    second_response = 1'b0;
    // FLAT_THRESHOLD address alone, then the DOLP_THRESHOLD address while its data is still missing
    for (step = 0; step < 60 && !second_response; step++) begin
      @(negedge core_clk);
      s_axil_awvalid = !second_address;
      s_axil_awaddr = first_address ? RegDolp : RegFlat;
      s_axil_wvalid = (step >= 6 && !first_data) || (first_response && !second_data);
      s_axil_wdata = first_data ? 32'h0CD : 32'h0AB;
      s_axil_wstrb = 4'hF;
      s_axil_bready = 1'b1;
      @(posedge lite_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        if (first_address) begin
          second_address = 1'b1;
          if (!first_data)
            report_error("second write address accepted before the first write's data");
        end
        first_address = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        if (first_data)
          second_data = 1'b1;
        first_data = 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (first_response)
          second_response = 1'b1;
        first_response = 1'b1;
      end
    end
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    unlock_write();
    if (!second_response)
      report_error("two writes with the second address early did not both complete");
    reg_check(RegFlat, 32'h0AB, "first of two writes");
    reg_check(RegDolp, 32'h0CD, "second of two writes");
  endtask

  // A read and a write of WIDTH that complete at the same lite_clk edge: the read returns the old value
  task automatic read_meets_write();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_completed;
    bit read_completed;
    bit met;
    int offsets [5] = '{0, 1, -1, 2, -2};
    met = 1'b0;
    for (int k = 0; k < 5 && !met; k++) begin
      reg_write(RegWidth, 32'h456);
      lock_write();
      lock_read();
      fork
        axil_write_access(RegWidth, 32'h123, 4'hF, offsets[k] < 0 ? -offsets[k] : 0,
                          offsets[k] < 0 ? -offsets[k] : 0, 0, write_response, write_completed);
        axil_read_access(RegWidth, offsets[k] > 0 ? offsets[k] : 0, 0, data, read_response, read_completed);
      join
      unlock_write();
      unlock_read();
      if (!write_completed || !read_completed || write_response !== RespOkay || read_response !== RespOkay)
        report_error("read and write of one register did not both complete with OKAY");
      else if (read_request_step == write_both_step) begin
        met = 1'b1;
        $display("INFO read and write of WIDTH completed at one edge with the read %0d cycles later", offsets[k]);
        if (data !== 32'h456)
          report_error($sformatf("read meeting a write of WIDTH returned 0x%08h, expected the old 0x456", data));
      end else if (read_request_step < write_both_step && data !== 32'h456)
        report_error($sformatf("read before a write of WIDTH returned 0x%08h", data));
      reg_check(RegWidth, 32'h123, "WIDTH after the write that met a read");
    end
    if (!met)
      report_error("could not make a read and a write complete in the same cycle");
    reg_write(RegWidth, config_shadow[0]);
  endtask

  // ERRORS bit 0 cleared by W1C while a stray beat sets it, swept over the
  // beat's cycle: the result must go from cleared to set exactly once
  task automatic clear_meets_set(input int id);
    bit results [21];
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int changes;
    string sweep;
    for (int k = 0; k < 21; k++) begin
      reg_write(RegErrors, 32'h3F);
      reg_check(RegErrors, 32'h0, "ERRORS before the sweep step");
      @(posedge lite_clk);
      fork
        begin
          repeat (7) @(negedge core_clk);
          lock_write();
          axil_write_access(RegErrors, 32'h1, 4'hF, 0, 0, 0, response, completed);
          unlock_write();
        end
        begin
          repeat (k) @(posedge core_clk);
          post_job(id, 0, 1'b0, 1, 1);
          configs_done = jobs_posted;
        end
      join
      if (!completed || response !== RespOkay)
        report_error("clear of ERRORS in the sweep did not complete with OKAY");
      wait_jobs(1000, "stray beat of the sweep");
      wait_cycles(10);
      reg_read(RegErrors, data);
      results[k] = data[ErrNoSof];
    end
    changes = 0;
    sweep = "";
    for (int k = 0; k < 21; k++) begin
      sweep = {sweep, results[k] ? "1" : "0"};
      if (k > 0 && results[k] != results[k - 1])
        changes++;
    end
    $display("INFO NO_SOF after a clear swept across the cycle that sets it: %s", sweep);
    if (results[0] !== 1'b0 || results[20] !== 1'b1 || changes != 1)
      report_error({"NO_SOF does not go once from cleared to set across the sweep: ", sweep});
    reg_write(RegErrors, 32'h3F);
  endtask

  // Each byte strobe alone on every configuration register, over all ones and over zeros
  task automatic strobe_sweep();
    logic [31:0] lane;
    for (int i = 0; i < 6; i++) begin
      for (int b = 0; b < 4; b++) begin
        lane = 32'hFF << (8 * b);
        reg_write(config_address[i], 32'hFFFFFFFF);
        reg_write(config_address[i], 32'h0, 4'(1 << b));
        reg_check(config_address[i], config_mask[i] & ~lane, $sformatf("zeros written to byte %0d alone", b));
        reg_write(config_address[i], 32'h0);
        reg_write(config_address[i], 32'hFFFFFFFF, 4'(1 << b));
        reg_check(config_address[i], config_mask[i] & lane, $sformatf("ones written to byte %0d alone", b));
      end
      reg_write(config_address[i], config_reset[i]);
    end
  endtask

  task automatic test_regs();
    int id;
    logic [31:0] data;
    start_run(40000);
    load_case("w16_h4", id);
    auto_config = 1'b0;

    // Reset values
    reg_check(RegId, IdValue, "ID");
    reg_check(RegControl, 32'h0, "CONTROL reset value");
    for (int i = 0; i < 6; i++)
      reg_check(config_address[i], config_reset[i], "reset value");
    reg_check(RegStatus, 32'h0, "STATUS reset value");
    reg_check(RegErrors, 32'h0, "ERRORS reset value");
    check_parity_zero("reset value");

    // Unmapped addresses read 0 with SLVERR, and address bits 1:0 are ignored
    for (int w = 0; w < 64; w++)
      if (!address_mapped(8'(4 * w)))
        reg_check(8'(4 * w), 32'h0, "unmapped address");
    for (int b = 1; b < 4; b++)
      reg_check(RegId + 8'(b), IdValue, "ID with low address bits set");

    // Read and write; bits outside each field read 0
    for (int i = 0; i < 6; i++) begin
      reg_write(config_address[i], 32'hFFFFFFFF);
      reg_check(config_address[i], config_mask[i], "all ones written");
      reg_write(config_address[i], 32'h0);
      reg_check(config_address[i], 32'h0, "zero written");
      reg_write(config_address[i], 32'hA5A5A5A5);
      reg_check(config_address[i], 32'hA5A5A5A5 & config_mask[i], "0xA5 pattern written");
      reg_write(config_address[i], 32'h5A5A5A5A);
      reg_check(config_address[i], 32'h5A5A5A5A & config_mask[i], "0x5A pattern written");
      reg_write(config_address[i], config_reset[i]);
    end

    // Byte strobes
    strobe_sweep();
    reg_write(RegFlushTimeout, 32'h0);
    reg_write(RegFlushTimeout, 32'hFFFFFFFF, 4'b0001);
    reg_check(RegFlushTimeout, 32'h00FF, "FLUSH_TIMEOUT after a byte 0 write");
    reg_write(RegFlushTimeout, 32'h12345678, 4'b1110);
    reg_check(RegFlushTimeout, 32'h56FF, "FLUSH_TIMEOUT after a bytes 1 to 3 write");
    reg_write(RegFlushTimeout, 32'h0, 4'b0000);
    reg_check(RegFlushTimeout, 32'h56FF, "FLUSH_TIMEOUT after a write with no strobe");
    reg_write(RegWidth, 32'h0, 4'b0010);
    reg_check(RegWidth, 32'h0, "WIDTH after clearing byte 1");
    reg_write(RegWidth, 32'hFFFFFFFF, 4'b0001);
    reg_check(RegWidth, 32'h00FF, "WIDTH after setting byte 0");
    reg_write(RegHeight + 8'd3, 32'd123);
    reg_check(RegHeight, 32'd123, "HEIGHT written with address bits 1:0 set");
    reg_write(RegWidth, config_reset[0]);
    reg_write(RegHeight, config_reset[1]);
    reg_write(RegFlushTimeout, config_reset[5]);

    // Read-only registers ignore writes; unmapped writes answer SLVERR and change nothing
    reg_write(RegId, 32'h0);
    reg_write(RegStatus, 32'hFFFFFFFF);
    for (int s = 0; s < 6; s++)
      reg_write(RegParity0 + 8'(4 * s), 32'hFFFFFFFF);
    for (int w = 0; w < 64; w++)
      if (!address_mapped(8'(4 * w)))
        reg_write(8'(4 * w), 32'hFFFFFFFF);
    reg_check(RegId, IdValue, "ID after writes");
    reg_check(RegStatus, 32'h0, "STATUS after writes");
    check_parity_zero("after writes to the counters");
    reg_check(RegControl, 32'h0, "CONTROL after unmapped writes");
    reg_check(RegErrors, 32'h0, "ERRORS after unmapped writes");
    check_all_config("after unmapped writes");

    // CONTROL: clear reads 0, the arm bit needs byte 1
    reg_write(RegControl, 32'h1);
    reg_check(RegControl, 32'h0, "CONTROL after a clear");
    reg_write(RegControl, 32'h100, 4'b0001);
    reg_check(RegControl, 32'h0, "CONTROL after an arm without its strobe");
    reg_write(RegControl, 32'h100, 4'b0010);
    reg_check(RegControl, 32'h100, "CONTROL after an arm");

    // ERRORS is write-one-to-clear and needs byte 0
    send_stray_beat(id);
    reg_check(RegErrors, 32'h1 << ErrNoSof, "ERRORS after a stray beat");
    reg_write(RegErrors, 32'h1, 4'b0000);
    reg_check(RegErrors, 32'h1, "ERRORS after a clear without its strobe");
    reg_write(RegErrors, 32'h3E);
    reg_check(RegErrors, 32'h1, "ERRORS after clearing other bits");
    reg_write(RegErrors, 32'h1);
    reg_check(RegErrors, 32'h0, "ERRORS after clearing bit 0");

    // Channel order and held responses
    write_ordered(RegFlat, 32'h111, 0, 3, 0, "address before data");
    write_ordered(RegFlat, 32'h222, 3, 0, 0, "data before address");
    write_ordered(RegFlat, 32'h333, 0, 0, 0, "address and data together");
    write_ordered(RegFlat, 32'h044, 1, 1, 3, "response held three cycles");
    begin
      logic [1:0] response;
      bit completed;
      lock_read();
      axil_read_access(RegFlat, 2, 3, data, response, completed);
      unlock_read();
      if (!completed || response !== RespOkay || data !== 32'h044)
        report_error($sformatf("delayed read of FLAT_THRESHOLD returned 0x%08h", data));
    end
    second_address_waits();
    reg_write(RegFlat, config_reset[3]);
    reg_write(RegDolp, config_reset[4]);

    // Requests that meet
    read_meets_write();
    clear_meets_set(id);
    check_all_config("at the end");
    finish_run();
  endtask

  // Memory BIST: done with the expected fail map, engine held, then clean frames (D5)
  task automatic run_mbist(input int next_id, input bit frame_waiting, input logic [11:0] failmap = 12'd0,
                           input string what = "");
    longint start;
    longint done_at;
    logic fail;
    fail = failmap != 12'd0;
    start = 0;
    done_at = -1;
    @(negedge core_clk);
    test_mbist_en = 1'b1;
    start = cycle;
    if (frame_waiting)
      post_job(next_id, 6, 1'b1, 0, -1, 1'b0);
    while (done_at < 0) begin
      @(posedge core_clk);
      if (test_mbist_done === 1'b1)
        done_at = cycle;
      if (test_mbist_done === 1'b1 && test_mbist_fail !== fail)
        report_error($sformatf("test_mbist_fail %s at done%s", fail ? "low" : "high", what));
      else if (test_mbist_done !== 1'b1 && test_mbist_fail !== 1'b0)
        report_error($sformatf("test_mbist_fail high before done%s", what));
      if (cycle - start > 5120 + 256) begin
        report_error($sformatf("memory BIST not done after 5376 cycles%s", what));
        done_at = cycle;
      end
    end
    $display("INFO memory BIST done %0d cycles after test_mbist_en rose%s", done_at - start, what);
    if (done_at - start < 5120)
      report_error($sformatf("memory BIST done after %0d cycles, fewer than its 5120 operations", done_at - start));
    if (done_at - start > 5120 + 64)
      report_error($sformatf("memory BIST done after %0d cycles, more than 5120 and a few", done_at - start));
    reg_check(RegStatus, {4'd0, failmap, 11'd0, fail, 4'h8}, {"STATUS with memory BIST done", what}, 32'h0FFF_001F);
    for (int i = 0; i < 100; i++) begin
      @(posedge core_clk);
      if (test_mbist_done !== 1'b1 || test_mbist_fail !== fail) begin
        report_error({"test_mbist_done or test_mbist_fail not held while test_mbist_en is high", what});
        break;
      end
    end
    @(negedge core_clk);
    test_mbist_en = 1'b0;
    wait_cycles(3);
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      report_error({"test_mbist_done or test_mbist_fail still high after test_mbist_en fell", what});
    reg_check(RegStatus, 32'h0, {"STATUS after memory BIST", what}, 32'h0FFF_0018);
  endtask

  // A run stopped part way reports nothing, and the next one is a full run
  task automatic check_mbist_quiet(input string what);
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      report_error($sformatf("test_mbist_done or test_mbist_fail high %s", what));
  endtask

  task automatic stop_mbist(input int run_cycles);
    @(negedge core_clk);
    test_mbist_en = 1'b1;
    for (int i = 0; i < run_cycles; i++) begin
      @(posedge core_clk);
      check_mbist_quiet("before the run could end");
    end
    @(negedge core_clk);
    test_mbist_en = 1'b0;
    wait_cycles(3);
    check_mbist_quiet("after a run stopped part way");
    reg_check(RegStatus, 32'h0, "STATUS after a memory BIST stopped part way", 32'h0FFF_0018);
  endtask

  // Core reset in the middle of a run, with test_mbist_en falling inside the reset
  task automatic reset_during_mbist(input int run_cycles);
    @(negedge core_clk);
    test_mbist_en = 1'b1;
    wait_cycles(run_cycles);
    reset_pins_low(1'b1, 1'b0, -1);
    @(negedge core_clk);
    test_mbist_en = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(4);
    check_mbist_quiet("after a core reset stopped the run");
    reg_check(RegStatus, 32'h0, "STATUS after a core reset stopped memory BIST", 32'h0FFF_001F);
  endtask

  task automatic test_mbist();
    int small_case;
    int medium_case;
    start_run(60000);
    load_case("w16_h4", small_case);
    load_case("w24_h6", medium_case);

    post_job(medium_case, 0, 1'b1, 0, -1, 1'b1);
    wait_jobs(5000, "frame before memory BIST");
    wait_cycles(50);

    // A start of frame offered while BIST runs waits for it
    run_mbist(small_case, 1'b1);
    wait_jobs(5000, "frame held by memory BIST");
    check_parity_zero("after memory BIST");

    // Same width as before the BIST
    post_job(medium_case, 0, 1'b1, 0, -1, 1'b1);
    wait_jobs(5000, "frame before the second BIST");
    wait_cycles(50);
    run_mbist(small_case, 1'b0);
    post_job(medium_case, 0, 1'b1, 0, -1, 1'b1);
    post_job(medium_case, 0, 1'b1, 0, -1, 1'b1);
    wait_jobs(5000, "frames after the second BIST");
    check_parity_zero("after the second memory BIST");

    // Runs stopped part way, one of them by a core reset
    wait_cycles(50);
    stop_mbist(600);
    run_mbist(small_case, 1'b0);
    stop_mbist(150);
    run_mbist(small_case, 1'b0);
    reset_during_mbist(2000);
    run_mbist(small_case, 1'b0);
    post_job(medium_case, 0, 1'b1, 0, -1, 1'b1);
    wait_jobs(5000, "frame after the stopped BIST runs");
    check_parity_zero("after the stopped memory BIST runs");
    finish_run();
  endtask

  // Resets (D6). Pins change on a falling edge of core_clk at the level of lite_clk given.
  task automatic reset_pins_low(input bit core, input bit lite, input int lite_level);
    do
      @(negedge core_clk);
    while (lite_level >= 0 && lite_clk !== lite_level[0]);
    if (core)
      core_rst_n = 1'b0;
    if (lite)
      lite_rst_n = 1'b0;
  endtask

  // One faulty bit moved through the twelve macros, with a clean run before and
  // after. Kinds, bits and addresses vary, so every 16-bit compare group of the
  // wrappers sees a fault, at even and at odd addresses.
  task automatic test_mbist_faults();
    string kinds [3] = '{"stuck0", "stuck1", "flip"};
    start_run(120000);
    run_mbist(0, 1'b0, 12'd0, " with no fault");
    for (int macro = 0; macro < 12; macro++) begin
      fakeram_256x128_fault::macro_path = $sformatf("gen_bank[%0d].gen_column[%0d].", macro / 3, macro % 3);
      fakeram_256x128_fault::address = macro * 23;
      fakeram_256x128_fault::bit_index = macro * 11 + 3;
      fakeram_256x128_fault::kind = kinds[macro % 3];
      run_mbist(0, 1'b0, 12'd1 << macro,
                $sformatf(" with bit %0d at address %0d %s in macro %0d (bank %0d, column %0d)",
                          fakeram_256x128_fault::bit_index, fakeram_256x128_fault::address,
                          fakeram_256x128_fault::kind, macro, macro / 3, macro % 3));
    end
    fakeram_256x128_fault::macro_path = "";
    run_mbist(0, 1'b0, 12'd0, " after the faults were removed");
    finish_run();
  endtask

  // Core reset alone, swept over the cycles of two frames in step. The lines of
  // the abandoned frames stay in the macros and must never be counted (D5).
  task automatic core_reset_sweep(input int id);
    int a;
    int c;
    longint released;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int step;
    int iteration;
    configure_now(id);
    iteration = 0;
    step = 0;
    while (step < 150) begin
      send_stray_beat(id);
      reg_check(RegErrors, 32'h1 << ErrNoSof, "ERRORS before a core reset");
      tick();
      if (iteration % 3 == 1) begin
        ready_mode = ReadyRandom;
        ready_high_longest = 4;
        ready_low_longest = 4;
      end else if (iteration % 3 == 2) begin
        ready_mode = ReadyRandom;
        ready_high_longest = 2;
        ready_low_longest = 20;
      end
      a = jobs_posted;
      post_configured(id);
      post_configured(id);
      while (!job_sof_seen[a])
        tick();
      wait_cycles(step);

      fork
        begin
          reset_pins_low(1'b1, 1'b0, -1);
          repeat (4) @(negedge core_clk);
          core_rst_n = 1'b1;
          released = cycle;
          abandon_jobs();
          c = jobs_posted;
          post_configured(id);
          #(period_ns / 4.0);
          ready_mode = ReadyOn;
        end
        begin
          // The register port keeps answering while the core is in reset
          wait_cycles(2);
          if (iteration % 4 == 1)
            reg_read(RegErrors, data);
          else if (iteration % 4 == 3)
            reg_write(RegErrors, 32'h3F);
        end
      join
      wait_jobs(3000, "frame after a core reset");
      if (job_sof_cycle[c] != released + 2)
        report_error($sformatf("first beat after the core reset taken %0d cycles after the reset ended, not in the first",
                               job_sof_cycle[c] - released - 1));
      reg_check(RegErrors, 32'h0, "ERRORS after a core reset");
      if (iteration % 4 == 0)
        check_all_config("configuration kept through a core reset");
      iteration++;
      step += (step < 16) ? 1 : 5;
    end
    check_parity_zero("after the core reset sweep");
  endtask

  // Lite reset alone, swept over the cycles of a write or a read
  task automatic lite_reset_sweep(input int framed, input int id);
    int a;
    logic [31:0] data;
    logic [31:0] first_read;
    logic [1:0] response;
    logic [1:0] first_response;
    bit completed;
    bit first_read_completed;
    bit first_write_completed;
    bit with_frame;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 14; offset++) begin
        with_frame = offset % 4 == 0;
        configure_now(framed);
        send_stray_beat(framed);
        if (with_frame) begin
          a = jobs_posted;
          post_configured(framed);
          while (!job_sof_seen[a])
            tick();
          wait_cycles(8);
        end
        @(posedge lite_clk);
        completed = 1'b0;
        fork
          begin
            if (kind == 0) begin
              lock_write();
              axil_write_access(RegErrors, 32'h1 << ErrNoSof, 4'hF, 0, 1, 3, response, completed);
              unlock_write();
            end else begin
              lock_read();
              axil_read_access(RegErrors, 0, 3, data, response, completed);
              unlock_read();
            end
          end
          begin
            repeat (offset) @(negedge core_clk);
            reset_pins_low(1'b0, 1'b1, -1);
            repeat (8) @(negedge core_clk);
            lite_rst_n = 1'b1;
          end
        join
        forget_config();

        // First accesses in the first cycle out of reset
        wait_lite_release();
        lock_write();
        lock_read();
        fork
          axil_write_access(RegFlat, 32'h155, 4'hF, 0, 0, 0, first_response, first_write_completed);
          axil_read_access(RegWidth, 0, 0, first_read, response, first_read_completed);
        join
        unlock_write();
        unlock_read();
        if (!first_write_completed || first_response !== RespOkay || !first_read_completed || first_read !== 32'd4096)
          report_error($sformatf("first accesses after a lite reset: write %0d/%0d, WIDTH read %0d/0x%08h",
                                 first_write_completed, first_response, first_read_completed, first_read));
        config_shadow[3] = 32'h155;
        reg_check(RegFlat, 32'h155, "FLAT_THRESHOLD written in the first cycle after a lite reset");
        if (with_frame || offset == 1) begin
          check_all_config("configuration after a lite reset");
          reg_check(RegControl, 32'h0, "CONTROL after a lite reset");
          reg_check(RegId, IdValue, "ID after a lite reset");
        end

        // ERRORS lives in the core and survives; a clear that was answered has acted
        if (kind == 0 && completed)
          reg_check(RegErrors, 32'h0, "ERRORS after a clear answered before a lite reset");
        else if (kind == 1)
          reg_check(RegErrors, 32'h1 << ErrNoSof, "ERRORS through a lite reset");
        reg_write(RegErrors, 32'h3F);
        wait_jobs(3000, "frame through a lite reset");
      end
  endtask

  // Both resets together, on either level of lite_clk
  task automatic both_resets(input int framed, input int id);
    int a;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    for (int level = 0; level < 2; level++) begin
      configure_now(framed);
      send_stray_beat(framed);
      a = jobs_posted;
      post_configured(framed);
      while (!job_sof_seen[a])
        tick();
      wait_cycles(20 + level);
      fork
        begin
          lock_read();
          axil_read_access(RegStatus, 0, 4, data, response, completed);
          unlock_read();
        end
        begin
          wait_cycles(1);
          reset_pins_low(1'b1, 1'b1, level);
          repeat (4) @(negedge core_clk);
          core_rst_n = 1'b1;
          abandon_jobs();
          repeat (4) @(negedge core_clk);
          lite_rst_n = 1'b1;
        end
      join
      forget_config();
      wait_lite_release();
      reg_check(RegId, IdValue, "ID in the first cycle after both resets");
      for (int i = 0; i < 6; i++)
        reg_check(config_address[i], config_reset[i], "reset value after both resets");
      reg_check(RegControl, 32'h0, "CONTROL after both resets");
      reg_check(RegErrors, 32'h0, "ERRORS after both resets");
      reg_check(RegStatus, 32'h0, "STATUS after both resets", 32'h0FFF_001F);
      check_parity_zero("after both resets");
      configure_now(id);
      post_configured(id);
      wait_jobs(3000, "frame after both resets");
    end
  endtask

  // Core reset at its minimum length while the output FIFO is full and
  // m_axis_tready stays low: no beat may be offered after it, and the next
  // frame, started in the first cycle out of reset, must come out whole
  task automatic reset_with_output_full(input int id);
    int a;
    int c;
    int held;
    longint released;
    configure_now(id);
    send_stray_beat(id);
    ready_mode = ReadyOff;
    a = jobs_posted;
    post_configured(id);
    held = 0;
    while (held < 16) begin
      tick();
      held = (m_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 && s_axis_tvalid === 1'b1) ? held + 1 : 0;
      if (job_sent[a] == job_count[a])
        fail_now("the frame ended before the output FIFO filled");
    end
    reset_pins_low(1'b1, 1'b0, -1);
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    released = cycle;
    abandon_jobs();
    c = jobs_posted;
    post_configured(id);
    for (int i = 0; i < 60; i++) begin
      tick();
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid high after a core reset that emptied a full output FIFO");
    end
    ready_mode = ReadyOn;
    wait_jobs(3000, "frame after a core reset with the output FIFO full");
    if (job_sof_cycle[c] != released + 2)
      report_error($sformatf("first beat after the core reset taken %0d cycles after the reset ended, not in the first",
                             job_sof_cycle[c] - released - 1));
    reg_check(RegErrors, 32'h0, "ERRORS after a core reset with the output FIFO full");
    check_parity_zero("after a core reset with the output FIFO full");
  endtask

  task automatic test_resets();
    int small_case;
    int framed;
    load_case("w16_h4", small_case);
    load_case("border2", framed);
    start_run(120000, 1'b1);
    auto_config = 1'b0;
    core_reset_sweep(small_case);
    lite_reset_sweep(framed, small_case);
    both_resets(framed, small_case);
    reset_with_output_full(framed);
    $display("INFO %0d frames in flight lost to core resets, %0d register transfers abandoned by lite resets",
             frames_lost_in_reset, abandoned_transfers);
    ready_mode = ReadyOn;
    check_parity_zero("after the reset tests");
    finish_run();
  endtask

  // Random frames, gaps, back-pressure and register traffic
  task automatic test_random();
    int ids [32];
    int found;
    int id;
    int previous;
    int choice;
    int gap;
    bit gappy;
    longint beats;
    found = 0;
    for (int n = 0; n < 32 && case_exists($sformatf("random_%0d", n)); n++) begin
      load_case($sformatf("random_%0d", n), ids[found]);
      found++;
    end
    if (found < 2)
      fail_now("fewer than two random_<n> cases found under tests/cases");
    start_run(400000);
    gap_percent = 12;
    gap_longest = 5;
    traffic_on = 1'b1;
    config_scramble = 1'b1;
    previous = -1;
    beats = 0;
    for (int k = 0; k < 24; k++) begin
      if (previous >= 0 && random_range(random_test, 0, 2) == 0)
        id = previous;
      else
        id = ids[random_range(random_test, 0, found - 1)];
      beats += case_in_count[id];
      choice = random_range(random_test, 0, 9);
      gappy = random_range(random_test, 0, 1) == 1;
      case (choice)
        0, 1, 2: gap = 0;
        3, 4, 5: gap = random_range(random_test, 1, 4);
        6, 7, 8: gap = random_range(random_test, 5, 64);
        default: begin
          gap = random_range(random_test, 200, 1000);
          gappy = 1'b0;
        end
      endcase
      post_job(id, gap, 1'b1, 0, -1, 1'b0, gappy, -1, 0, 0);
      previous = id;
    end
    vary_ready_until_done(600);
    wait_jobs(8 * beats + 40000, "random");
    check_exercise(beats / 8, beats / 40);
    config_scramble = 1'b0;
    $display("INFO %0d register accesses of random traffic", traffic_accesses);
    finish_run();
  endtask
