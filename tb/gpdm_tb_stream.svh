// Vector store, stream driver and output checker

  // Vector store
  localparam int InDepth = 1 << 17;
  localparam int OutDepth = 1 << 17;
  localparam int CaseMax = 64;
  localparam logic [35:0] InEmpty = '1;
  localparam logic [131:0] OutEmpty = '1;
  localparam logic [31:0] ConfigEmpty = '1;

  logic [35:0]  in_beats [0:InDepth-1];
  logic [131:0] out_beats [0:OutDepth-1];
  int           in_used = 0;
  int           out_used = 0;
  int           case_total = 0;
  string        case_name [CaseMax];
  int           case_in_base [CaseMax];
  int           case_in_count [CaseMax];
  int           case_out_base [CaseMax];
  int           case_out_count [CaseMax];
  logic [31:0]  case_config [CaseMax][9];

  // Fields of cfg.hex
  localparam int CfgWidth = 0;
  localparam int CfgHeight = 1;
  localparam int CfgFlushTimeout = 5;
  localparam int CfgInBeats = 6;
  localparam int CfgOutBeats = 7;
  localparam int CfgErrors = 8;

  task automatic clear_vector_store();
    for (int i = 0; i < InDepth; i++)
      in_beats[i] = InEmpty;
    for (int i = 0; i < OutDepth; i++)
      out_beats[i] = OutEmpty;
  endtask

  function automatic bit case_exists(input string name);
    int handle;
    handle = $fopen({"tests/cases/", name, "/cfg.hex"}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Loads one case folder once; a missing or short file ends the run
  task automatic load_case(input string name, output int id);
    logic [31:0] words [0:15];
    string folder;
    int in_count;
    int out_count;
    for (int i = 0; i < case_total; i++)
      if (case_name[i] == name) begin
        id = i;
        return;
      end
    if (case_total == CaseMax)
      fail_now("too many cases");
    folder = {"tests/cases/", name, "/"};
    foreach (words[i])
      words[i] = ConfigEmpty;
    $readmemh({folder, "cfg.hex"}, words);
    if (words[CfgErrors] === ConfigEmpty || words[CfgErrors + 1] !== ConfigEmpty)
      fail_now({"cannot read nine values from ", folder, "cfg.hex"});
    in_count = int'(words[CfgInBeats]);
    out_count = int'(words[CfgOutBeats]);
    if (in_count < 1 || in_used + in_count > InDepth - 1 || out_used + out_count > OutDepth - 1)
      fail_now({"beat counts of ", folder, "cfg.hex do not fit the bench"});

    $readmemh({folder, "in.hex"}, in_beats, in_used);
    if (in_beats[in_used + in_count - 1] === InEmpty || in_beats[in_used + in_count] !== InEmpty)
      fail_now({folder, "in.hex does not hold the beat count of cfg.hex"});
    if (out_count > 0) begin
      $readmemh({folder, "out.hex"}, out_beats, out_used);
      if (out_beats[out_used + out_count - 1] === OutEmpty || out_beats[out_used + out_count] !== OutEmpty)
        fail_now({folder, "out.hex does not hold the beat count of cfg.hex"});
    end

    id = case_total;
    case_total++;
    case_name[id] = name;
    case_in_base[id] = in_used;
    case_in_count[id] = in_count;
    case_out_base[id] = out_used;
    case_out_count[id] = out_count;
    for (int i = 0; i < 9; i++)
      case_config[id][i] = words[i];
    in_used += in_count;
    out_used += out_count;
  endtask

  // Sampled width and height after the clamp at start of frame
  function automatic int clamped_width(input int value);
    if (value < 16)
      return 16;
    if (value > 4096)
      return 4096;
    return value - (value % 4);
  endfunction

  function automatic int case_width(input int id);
    return clamped_width(int'(case_config[id][CfgWidth] & 32'h1FFF));
  endfunction

  // Latency limit of the interface document
  function automatic int latency_limit(input int width);
    return 3 * width / 2 + 64;
  endfunction

  // Frame jobs
  localparam int JobMax = 1024;
  int     job_case [JobMax];
  int     job_gap [JobMax];
  int     job_first [JobMax];
  int     job_count [JobMax];
  bit     job_output [JobMax];
  int     job_pause_at [JobMax];
  int     job_pause_cycles [JobMax];
  bit     job_gappy [JobMax];
  bit     job_timed [JobMax];
  int     job_flush_timeout [JobMax];
  int     job_sent [JobMax];
  bit     job_sof_seen [JobMax];
  bit     job_waited [JobMax];
  bit     job_driven [JobMax];
  longint job_sof_cycle [JobMax];
  longint job_last_in_cycle [JobMax];
  longint job_offer_cycle [JobMax];
  longint job_first_out [JobMax];
  longint job_last_out [JobMax];
  real    job_sof_time [JobMax];
  real    job_first_out_time [JobMax];
  real    job_last_out_time [JobMax];
  int     jobs_posted = 0;
  int     jobs_driven = 0;
  int     configs_done = 0;
  int     frames_checked = 0;
  int     timed_frames = 0;
  longint latency_margin = 1 << 30;
  longint beats_checked = 0;

  // Driver controls
  bit     driver_abort = 1'b0;
  int     driver_skip_to = 0;
  int     gap_percent = 0;
  int     gap_longest = 1;
  int     last_sof_width = -1;
  bit     width_wait = 1'b0;
  int     width_wait_job = -1;
  bit     driver_busy = 1'b0;

  // Errors that the posted cases must leave in ERRORS, and bits whose state is left open
  logic [5:0] errors_expected = '0;
  logic [5:0] errors_open = '0;

  // Expected output frames, in order
  int     expect_job [JobMax];
  int     expect_head = 0;
  int     expect_tail = 0;
  int     expect_beat = 0;

  task automatic post_job(input int id, input int gap = 0, input bit output_expected = 1'b1,
                          input int first = 0, input int count = -1, input bit timed = 1'b0,
                          input bit gappy = 1'b0, input int pause_at = -1, input int pause_cycles = 0,
                          input int flush_timeout = -1);
    int j;
    if (jobs_posted == JobMax)
      fail_now("too many jobs");
    j = jobs_posted;
    job_case[j] = id;
    job_gap[j] = gap;
    job_first[j] = first;
    job_count[j] = (count < 0) ? case_in_count[id] - first : count;
    job_output[j] = output_expected;
    job_pause_at[j] = pause_at;
    job_pause_cycles[j] = pause_cycles;
    job_gappy[j] = gappy;
    job_timed[j] = timed;
    job_flush_timeout[j] = flush_timeout;
    job_sent[j] = 0;
    job_sof_seen[j] = 1'b0;
    job_waited[j] = 1'b0;
    job_driven[j] = 1'b0;
    job_sof_cycle[j] = 0;
    job_last_in_cycle[j] = 0;
    job_offer_cycle[j] = 0;
    job_first_out[j] = 0;
    job_last_out[j] = 0;
    if (first == 0 && job_count[j] == case_in_count[id])
      errors_expected = errors_expected | case_config[id][CfgErrors][5:0];
    jobs_posted++;
  endtask

  function automatic bit outputs_pending();
    return expect_head != expect_tail;
  endfunction

  function automatic bit jobs_complete();
    return jobs_driven == jobs_posted && !driver_busy && !outputs_pending();
  endfunction

  // Waits for every posted job to be sent and every expected beat to come out
  task automatic wait_jobs(input longint limit_cycles, input string what);
    longint start;
    start = cycle;
    while (!jobs_complete()) begin
      @(posedge core_clk);
      #(period_ns * 0.75);
      if (cycle - start > limit_cycles) begin
        report_error($sformatf("%s: frames not complete after %0d cycles (%0d of %0d jobs sent, %0d frames awaiting output)",
                               what, limit_cycles, jobs_driven, jobs_posted, expect_tail - expect_head));
        end_run();
      end
    end
  endtask

  // Input stream driver. Inputs change on the falling edge of core_clk and
  // outputs are sampled on the rising edge, so no race can arise.
  task automatic stream_cycle(input bit valid, input logic [35:0] beat, output bit accepted);
    @(negedge core_clk);
    s_axis_tvalid = valid;
    s_axis_tuser = valid & beat[32];
    s_axis_tlast = valid & beat[33];
    s_axis_tdata = valid ? beat[31:0] : 32'h0;
    @(posedge core_clk);
    accepted = valid && s_axis_tready === 1'b1;
  endtask

  task automatic beat_accepted(input int j, input logic [35:0] beat);
    int id;
    id = job_case[j];
    job_sent[j]++;
    if (!job_sof_seen[j] && beat[32]) begin
      if (trace_from >= 0)
        $display("TRACE %0d start of frame of job %0d (%s) accepted", cycle, j, case_name[id]);
      job_sof_seen[j] = 1'b1;
      job_sof_cycle[j] = cycle;
      job_sof_time[j] = $realtime;
      last_sof_width = case_width(id);
      if (job_output[j]) begin
        expect_job[expect_tail % JobMax] = j;
        expect_tail++;
      end
    end
    if (width_wait && width_wait_job == j && (job_sent[j] >= 8 || job_sent[j] == job_count[j]))
      width_wait = 1'b0;
    if (job_sent[j] == job_count[j])
      job_last_in_cycle[j] = cycle;
  endtask

  // An idle cycle that ends a quarter cycle after the rising edge, where the
  // driver takes its decisions
  task automatic idle_cycle();
    bit accepted;
    stream_cycle(1'b0, '0, accepted);
    #(period_ns / 4.0);
  endtask

  task automatic drive_job(input int j);
    int id;
    int index;
    bit accepted;
    logic [35:0] beat;
    id = job_case[j];
    for (int g = 0; g < job_gap[j] && !driver_abort; g++)
      idle_cycle();
    while (configs_done <= j && !driver_abort)
      idle_cycle();
    index = 0;
    while (index < job_count[j] && !driver_abort) begin
      beat = in_beats[case_in_base[id] + job_first[j] + index];
      if (index == job_pause_at[j])
        for (int p = 0; p < job_pause_cycles[j] && !driver_abort; p++)
          idle_cycle();
      if (job_gappy[j] && index > 0)
        while (random_range(random_input, 0, 99) < gap_percent && !driver_abort)
          for (int p = random_range(random_input, 1, gap_longest); p > 0; p--)
            idle_cycle();
      // A start of frame of another width waits for the flush and for word 0 to be read again
      if (beat[32] && !job_sof_seen[j] && last_sof_width >= 0 && case_width(id) != last_sof_width) begin
        width_wait = 1'b1;
        width_wait_job = j;
        job_waited[j] = outputs_pending();
      end
      accepted = 1'b0;
      if (!driver_abort) begin
        stream_cycle(1'b1, beat, accepted);
        if (index == 0)
          job_offer_cycle[j] = cycle;
      end
      while (!accepted && !driver_abort)
        stream_cycle(1'b1, beat, accepted);
      if (accepted)
        beat_accepted(j, beat);
      index++;
    end
    job_driven[j] = 1'b1;
  endtask

  // The driver decides a quarter cycle after each rising edge of core_clk
  initial begin : stream_driver
    int current;
    current = -1;
    forever begin
      #(period_ns / 4.0);
      if (current >= 0) begin
        jobs_driven = current + 1;
        current = -1;
      end
      if (driver_abort) begin
        if (jobs_driven < driver_skip_to)
          jobs_driven = driver_skip_to;
        driver_abort = 1'b0;
        width_wait = 1'b0;
      end
      if (jobs_driven < jobs_posted) begin
        current = jobs_driven;
        driver_busy = 1'b1;
        drive_job(current);
      end else begin
        driver_busy = 1'b0;
        idle_cycle();
      end
    end
  end

  // Abandons every job posted so far, including the one on the wire
  task automatic abandon_jobs();
    driver_skip_to = jobs_posted;
    driver_abort = 1'b1;
  endtask

  // Output ready: held high, held low, or random runs of high and low
  localparam int ReadyOn = 0;
  localparam int ReadyOff = 1;
  localparam int ReadyRandom = 2;
  int ready_mode = ReadyOn;
  int ready_high_longest = 8;
  int ready_low_longest = 4;

  initial begin : ready_driver
    int run_left;
    bit level;
    run_left = 0;
    level = 1'b1;
    forever begin
      @(negedge core_clk);
      if (ready_mode == ReadyOn)
        m_axis_tready = 1'b1;
      else if (ready_mode == ReadyOff)
        m_axis_tready = 1'b0;
      else begin
        if (run_left == 0) begin
          level = !level;
          run_left = level ? random_range(random_ready, 1, ready_high_longest)
                           : random_range(random_ready, 1, ready_low_longest);
        end
        run_left--;
        m_axis_tready = level;
      end
    end
  end

  // Beat decoding for messages
  function automatic string describe_lane(input logic [63:0] lane);
    return $sformatf("S0 %0d S1 %0d S2 %0d DoLP %0d AoLP %0d", lane[13:0], $signed(lane[27:14]),
                     $signed(lane[41:28]), lane[52:42], lane[63:53]);
  endfunction

  function automatic string describe_beat(input logic [131:0] beat);
    return $sformatf("user %0d last %0d | even %s | odd %s", beat[128], beat[129],
                     describe_lane(beat[63:0]), describe_lane(beat[127:64]));
  endfunction

  // Core domain reset as the two-stage synchronizer sees it; bit 1 low means
  // that the synchronized reset is asserted in the cycle that ends at this edge
  logic [1:0] core_reset_stages = 2'b00;
  bit         core_checks_on = 1'b0;
  int         core_edges = 0;
  bit         tready_rule = 1'b0;
  int         ready_high_run = 0;
  int         mbist_high_run = 0;
  int         mbist_quiet = 0;
  bit         held_valid = 1'b0;
  logic [129:0] held_beat = '0;

  int         frames_lost_in_reset = 0;
  longint     output_held_cycles = 0;
  longint     input_held_cycles = 0;
  longint     tready_low_from = -1;
  longint     mbist_open_from = -1;
  longint     trace_from = -1;
  longint     trace_to = -1;

  function automatic void end_tready_stretch();
    if (tready_low_from >= 0)
      report_error($sformatf("s_axis_tready low in cycles %0d to %0d while m_axis_tready was high", tready_low_from,
                             cycle - 1));
    tready_low_from = -1;
  endfunction

  function automatic bit core_in_reset();
    return !core_reset_stages[1];
  endfunction

  task automatic check_output_beat();
    int j;
    int id;
    int width;
    int index;
    longint latency;
    logic [131:0] expected;
    logic [131:0] seen;
    seen = {2'b00, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (!outputs_pending()) begin
      report_error($sformatf("output beat with no frame expected: %s", describe_beat(seen)));
      return;
    end
    j = expect_job[expect_head % JobMax];
    id = job_case[j];
    width = case_width(id);
    index = expect_beat;
    expected = out_beats[case_out_base[id] + index];
    if (seen !== expected)
      report_error($sformatf("%s job %0d beat %0d (row %0d, pair %0d) differs\n  expected %s\n  seen     %s",
                             case_name[id], j, index, index / (width / 2), index % (width / 2),
                             describe_beat(expected), describe_beat(seen)));
    beats_checked++;
    if (index == 0) begin
      job_first_out[j] = cycle;
      job_first_out_time[j] = $realtime;
      latency = cycle - job_sof_cycle[j];
      if (job_timed[j] && !job_waited[j]) begin
        timed_frames++;
        if (latency_limit(width) - latency < latency_margin)
          latency_margin = latency_limit(width) - latency;
        if (latency > latency_limit(width))
          report_error($sformatf("%s job %0d latency %0d cycles, limit %0d", case_name[id], j, latency,
                                 latency_limit(width)));
      end
    end
    expect_beat++;
    if (expect_beat == case_out_count[id]) begin
      job_last_out[j] = cycle;
      job_last_out_time[j] = $realtime;
      frames_checked++;
      expect_beat = 0;
      expect_head++;
    end
  endtask

  always @(posedge core_clk) begin : core_monitor
    cycle <= cycle + 1;
    core_reset_stages <= {core_reset_stages[0], core_rst_n};
    core_edges <= core_edges + 1;
    if (core_edges == 2)
      core_checks_on <= 1'b1;

    if (core_checks_on) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, test_mbist_done, test_mbist_fail}))
        report_error("unknown value on a core control output");

      if (core_in_reset()) begin
        // No handshake while in reset, and the frames in flight are lost
        if (s_axis_tready !== 1'b0)
          report_error("s_axis_tready high while the core is in reset");
        if (m_axis_tvalid !== 1'b0)
          report_error("m_axis_tvalid high while the core is in reset");
        if (outputs_pending())
          frames_lost_in_reset += expect_tail - expect_head;
        expect_head = expect_tail;
        expect_beat = 0;
        last_sof_width = -1;
        held_valid <= 1'b0;
      end else begin
        // Output beat held until taken
        if (held_valid && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat))
          report_error("output beat changed or withdrawn before m_axis_tready took it");
        held_valid <= m_axis_tvalid && !m_axis_tready;
        held_beat <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};

        if (m_axis_tvalid && m_axis_tready)
          check_output_beat();

        // Input held only by back-pressure, a width change, reset or memory BIST
        if (tready_rule && ready_high_run >= 16 && !width_wait && mbist_quiet == 0 && s_axis_tready !== 1'b1) begin
          if (tready_low_from < 0)
            tready_low_from = cycle;
        end else
          end_tready_stretch();

        // Engine held while memory BIST runs
        if (mbist_high_run >= 4 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
          if (mbist_open_from < 0)
            mbist_open_from = cycle;
        end else if (mbist_open_from >= 0) begin
          report_error($sformatf("stream ready or valid high in cycles %0d to %0d while test_mbist_en is 1",
                                 mbist_open_from, cycle - 1));
          mbist_open_from = -1;
        end
      end
    end

    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE %0d rst %0d%0d in v%0d r%0d u%0d l%0d %08h out v%0d r%0d u%0d l%0d bist %0d%0d%0d ww %0d",
               cycle, core_rst_n, lite_rst_n, s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast,
               s_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tuser, m_axis_tlast, test_mbist_en,
               test_mbist_done, test_mbist_fail, width_wait);

    if (m_axis_tvalid && !m_axis_tready)
      output_held_cycles++;
    if (s_axis_tvalid && !s_axis_tready && !core_in_reset())
      input_held_cycles++;
    ready_high_run <= m_axis_tready ? ready_high_run + 1 : 0;
    mbist_high_run <= test_mbist_en ? mbist_high_run + 1 : 0;
    if (test_mbist_en)
      mbist_quiet <= 6;
    else if (mbist_quiet > 0)
      mbist_quiet <= mbist_quiet - 1;

    if (cycle >= watchdog_limit) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      end_run();
    end
  end

  // Reset pins change on a falling edge of core_clk; the length is in core_clk cycles
  task automatic pulse_resets(input bit core, input int core_cycles, input bit lite, input int lite_core_cycles);
    int longest;
    @(negedge core_clk);
    if (core)
      core_rst_n = 1'b0;
    if (lite)
      lite_rst_n = 1'b0;
    longest = core_cycles > lite_core_cycles ? core_cycles : lite_core_cycles;
    for (int i = 1; i <= longest; i++) begin
      @(negedge core_clk);
      if (core && i == core_cycles)
        core_rst_n = 1'b1;
      if (lite && i == lite_core_cycles)
        lite_rst_n = 1'b1;
    end
  endtask

  // Start-up reset of both domains; minimum lengths are 4 core_clk and 4 lite_clk cycles
  task automatic power_on_reset(input bit minimum);
    int core_cycles;
    int lite_core_cycles;
    core_cycles = minimum ? 4 : 12;
    lite_core_cycles = minimum ? 8 : 16;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    // The pins are low from time zero; count the cycles from the first lite_clk edge
    @(posedge lite_clk);
    @(negedge core_clk);
    for (int i = 1; i <= lite_core_cycles; i++) begin
      if (i == core_cycles)
        core_rst_n = 1'b1;
      if (i == lite_core_cycles)
        lite_rst_n = 1'b1;
      if (i < lite_core_cycles)
        @(negedge core_clk);
    end
    repeat (4) @(posedge lite_clk);
  endtask
