diff -ruN a/tb/gpdm_tb_fixes.svh b/tb/gpdm_tb_fixes.svh
--- a/tb/gpdm_tb_fixes.svh
+++ b/tb/gpdm_tb_fixes.svh
@@ -0,0 +1,551 @@
+// Flush pauses under back-pressure, FLUSH_TIMEOUT written during a pause, and the parity arm against resets and writes
+
+  // Edge on which s_axil_bvalid last rose. A core_clk edge sees the level that
+  // the edge before it set, so the rise is dated one edge back.
+  longint response_rise_edge = -1;
+  bit     response_level = 1'b0;
+
+  always @(posedge core_clk) begin : response_monitor
+    if (s_axil_bvalid === 1'b1 && !response_level)
+      response_rise_edge = cycle - 1;
+    response_level = s_axil_bvalid === 1'b1;
+  end
+
+  // Edge timing for the sequences below. They act an eighth of a cycle after a
+  // rising edge, ahead of the falling edge on which the ready driver and the
+  // stream driver change the pins.
+  task automatic wait_beats_taken(input int j, input int beats, output longint edge_index);
+    if (job_sent[j] >= beats)
+      report_error($sformatf("job %0d had sent %0d beats before the wait for beat %0d", j, job_sent[j], beats));
+    do begin
+      @(posedge core_clk);
+      #(period_ns / 8.0);
+    end while (job_sent[j] < beats);
+    edge_index = cycle - 1;
+  endtask
+
+  task automatic wait_edge(input longint target, input string what);
+    if (cycle - 1 > target)
+      report_error($sformatf("%s: edge %0d already passed, now at %0d", what, target, cycle - 1));
+    while (cycle - 1 < target) begin
+      @(posedge core_clk);
+      #(period_ns / 8.0);
+    end
+  endtask
+
+  task automatic read_errors_in_pause(input longint pause_edge, input int at, input bit aborted, input string what);
+    logic [31:0] data;
+    wait_edge(pause_edge + at, what);
+    reg_read(RegErrors, data);
+    if (data[ErrAborted] !== aborted)
+      report_error($sformatf("%s: ERRORS reads 0x%08h in pause cycle %0d, ABORTED should be %0d", what, data,
+                             model_read_edge - pause_edge, aborted));
+  endtask
+
+  // Checks ERRORS after the two frames, and sends a clean frame after an abandoned one
+  task automatic finish_paused_pair(input int clean, input bit abandoned, input string what);
+    wait_jobs(20000, what);
+    wait_cycles(20);
+    if (abandoned) begin
+      reg_check(RegErrors, 32'h1 << ErrAborted, {what, ", ERRORS after the frame was abandoned"});
+      reg_write(RegErrors, 32'h3F);
+      post_job(clean);
+      wait_jobs(20000, {what, ", frame after the abandoned one"});
+      wait_cycles(20);
+    end
+    reg_check(RegErrors, 32'h0, {what, ", ERRORS at the end"});
+    check_jobs_counted({what, ", FRAME_COUNT"});
+  endtask
+
+  // Frame G joins the flush of frame F two idle cycles after F's last beat,
+  // sends pause_at beats and pauses. m_axis_tready is low from pause cycle
+  // low_from up to low_to. Stalled cycles must not count towards FLUSH_TIMEOUT,
+  // and the stall must not restart the count, so a probe of ERRORS during the
+  // stall must read ABORTED 0 in every case (malformed).
+  task automatic pause_with_output_held(input int flushing, input int paused, input int clean, input int timeout,
+                                        input int pause_at, input int pause_cycles, input int low_from,
+                                        input int low_to, input int probe_at, input bit abandoned,
+                                        input string what);
+    int g;
+    longint pause_edge;
+    string outcome;
+    reg_write(RegErrors, 32'h3F);
+    post_job(flushing, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, timeout);
+    g = jobs_posted;
+    post_job(paused, 2, !abandoned, 0, -1, 1'b0, 1'b0, pause_at, pause_cycles, timeout);
+    wait_beats_taken(g, pause_at, pause_edge);
+    if (job_sent[g] != pause_at || !job_sof_seen[g] || job_offer_cycle[g] != job_last_in_cycle[g - 1] + 3)
+      report_error($sformatf("%s: frame G not sent as planned (%0d beats, offered %0d cycles after F)", what,
+                             job_sent[g], job_offer_cycle[g] - job_last_in_cycle[g - 1] - 1));
+
+    wait_edge(pause_edge + low_from, what);
+    ready_mode = ReadyOff;
+    read_errors_in_pause(pause_edge, probe_at, 1'b0, {what, ", while stalled"});
+    wait_edge(pause_edge + low_to, what);
+    // The stall needs results of F still in the pipeline when m_axis_tready falls
+    if (m_axis_tvalid !== 1'b1)
+      report_error($sformatf("%s: no result held at the end of the back-pressure, so nothing stalled", what));
+    ready_mode = ReadyOn;
+    outcome = abandoned ? "to be abandoned" : "to be kept";
+    $display("INFO %s: FLUSH_TIMEOUT %0d, pause of %0d cycles after %0d beats, m_axis_tready low in pause cycles %0d to %0d, frame G %s",
+             what, timeout, pause_cycles, pause_at, low_from, low_to - 1, outcome);
+    finish_paused_pair(clean, abandoned, what);
+  endtask
+
+  // FLUSH_TIMEOUT is first, and a write of second completes with s_axil_bvalid
+  // rising in pause cycle response_at. G must be abandoned in pause cycle
+  // abandon_at or never (-1). Output ready stays high (malformed).
+  task automatic timeout_written_in_pause(input int flushing, input int paused, input int clean, input int first,
+                                          input int second, input int response_at, input int abandon_at,
+                                          input string what);
+    localparam int PauseCycles = 400;
+    // A write started an eighth of a cycle after edge E gets its response on edge E + 3 or E + 4
+    localparam int ResponseLead = 4;
+    int g;
+    longint pause_edge;
+    longint response_cycle;
+    bit abandoned;
+    string outcome;
+    abandoned = abandon_at >= 0;
+    reg_write(RegErrors, 32'h3F);
+    post_job(flushing, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, first);
+    g = jobs_posted;
+    post_job(paused, 2, !abandoned, 0, -1, 1'b0, 1'b0, 4, PauseCycles, first);
+    wait_beats_taken(g, 4, pause_edge);
+
+    if (response_at >= 30)
+      read_errors_in_pause(pause_edge, response_at - 24, 1'b0, {what, ", before the write"});
+    wait_edge(pause_edge + response_at - ResponseLead, what);
+    write_config_value(CfgFlushTimeout, 32'(second));
+    response_cycle = response_rise_edge - pause_edge;
+    if (response_cycle < response_at - 1 || response_cycle > response_at + 1)
+      report_error($sformatf("%s: write response rose in pause cycle %0d, not %0d", what, response_cycle, response_at));
+
+    if (!abandoned)
+      read_errors_in_pause(pause_edge, 200, 1'b0, {what, ", after the write"});
+    else begin
+      if (abandon_at - response_at >= 24)
+        read_errors_in_pause(pause_edge, abandon_at - 12, 1'b0, {what, ", short of the new timeout"});
+      read_errors_in_pause(pause_edge, abandon_at + 8, 1'b1, {what, ", past the new timeout"});
+    end
+    outcome = abandoned ? $sformatf("to be abandoned in pause cycle %0d", abandon_at) : "to be kept";
+    $display("INFO %s: FLUSH_TIMEOUT %0d, then %0d with the response in pause cycle %0d, frame G %s", what, first,
+             second, response_cycle, outcome);
+    finish_paused_pair(clean, abandoned, what);
+  endtask
+
+  task automatic flush_pause_fixes();
+    int flushing;
+    int paused;
+    int clean;
+    load_case("bright_a0", flushing);
+    load_case("bright_a45", paused);
+    load_case("bright_a90", clean);
+
+    // Stall through the whole pause, then stalls that start within it. The
+    // output FIFO fills about 7 cycles after m_axis_tready falls, so the counted
+    // cycles are about low_from + 7 before the stall and pause_cycles - low_to
+    // after it: 11 and 16 of 40 keep the frame, 21 and 30 of 40 abandon it.
+    pause_with_output_held(flushing, paused, clean, 20, 6, 120, 0, 120, 60, 1'b0, "stall through the pause");
+    pause_with_output_held(flushing, paused, clean, 40, 6, 150, 4, 134, 90, 1'b0, "stall in pause cycles 4 to 133");
+    pause_with_output_held(flushing, paused, clean, 40, 6, 150, 14, 120, 90, 1'b1, "stall in pause cycles 14 to 119");
+
+    // FLUSH_TIMEOUT written during a pause
+    timeout_written_in_pause(flushing, paused, clean, 1000, 20, 104, 105, "timeout lowered below the pause");
+    timeout_written_in_pause(flushing, paused, clean, 1000, 150, 104, 151, "timeout lowered above the pause");
+    timeout_written_in_pause(flushing, paused, clean, 30, 1000, 8, -1, "timeout raised");
+    timeout_written_in_pause(flushing, paused, clean, 60, 0, 34, -1, "timeout set to 0");
+  endtask
+
+  // The frame after an arm, with CONTROL read from before its start beat on.
+  // The arm lives in the register port and clears on a lite_clk edge after the
+  // word is written, so a read may still see it a cycle after the write.
+  task automatic frame_after_arm(input int id, input bit armed, input string what);
+    localparam int ClearLimit = 16;
+    int ones [6] = '{1, 1, 1, 1, 1, 1};
+    int j;
+    logic [31:0] data;
+    longint accepted;
+    bit cleared;
+    j = jobs_posted;
+    post_job(id, 0, 1'b1, 0, -1, 1'b1);
+    cleared = !armed;
+    while (!cleared) begin
+      reg_read(RegControl, data);
+      accepted = model_read_edge;
+      if (data === 32'h0) begin
+        cleared = 1'b1;
+        if (!job_sof_seen[j] || accepted <= job_sof_cycle[j])
+          report_error($sformatf("%s: CONTROL reads 0 before the start beat", what));
+      end else if (data !== 32'h100) begin
+        report_error($sformatf("%s: CONTROL reads 0x%08h while armed", what, data));
+        cleared = 1'b1;
+      end else if (job_sof_seen[j] && accepted > job_sof_cycle[j] + ClearLimit) begin
+        report_error($sformatf("%s: CONTROL still armed %0d cycles after the start beat", what,
+                               accepted - job_sof_cycle[j]));
+        cleared = 1'b1;
+      end
+    end
+    wait_jobs(5000, what);
+    reg_check(RegControl, 32'h0, {what, ", CONTROL after the frame"});
+    if (armed)
+      check_parity_counts(ones, what);
+    else
+      check_parity_zero(what);
+    reg_write(RegControl, 32'h1);
+    check_parity_zero({what, ", after a clear"});
+  endtask
+
+  // A write of CONTROL[8] whose response rises while core_rst_n falls; lead is
+  // the number of edges from the first one that samples the reset pin low to
+  // the one on which s_axil_bvalid rises
+  task automatic arm_meets_core_reset(input int id, input int delay, output longint lead);
+    logic [1:0] response;
+    bit completed;
+    longint fall_edge;
+    longint start_edge;
+    @(posedge lite_clk);
+    start_edge = cycle;
+    fork
+      begin
+        @(posedge lite_clk);
+        lock_write();
+        axil_write_access(RegControl, 32'h100, 4'hF, 0, 0, 0, response, completed);
+        unlock_write();
+      end
+      begin
+        repeat (delay) @(negedge core_clk);
+        core_rst_n = 1'b0;
+        fall_edge = cycle;
+        repeat (5) @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+    join
+    if (response_rise_edge < start_edge)
+      report_error("arm written during a core reset: no rise of s_axil_bvalid seen");
+    lead = response_rise_edge - fall_edge;
+    if (!completed || response !== RespOkay)
+      report_error($sformatf("arm with a core reset %0d cycles ahead of its response: write answered %0d", lead,
+                             response));
+    wait_cycles(4);
+    reg_check(RegControl, 32'h100, $sformatf("CONTROL after a core reset %0d cycles ahead of the arm's response", lead));
+    frame_after_arm(id, 1'b1, $sformatf("frame after a core reset %0d cycles ahead of the arm's response", lead));
+  endtask
+
+  // A core reset keeps a pending injection, a register port reset drops it (parity)
+  task automatic arm_across_resets();
+    int id;
+    longint lead;
+    bit [4:0] leads_seen;
+    load_case("w24_h6", id);
+
+    reg_write(RegControl, 32'h100);
+    reg_check(RegControl, 32'h100, "CONTROL armed before a core reset");
+    pulse_resets(1'b1, 5, 1'b0, 0);
+    wait_cycles(4);
+    reg_check(RegControl, 32'h100, "CONTROL after a core reset");
+    frame_after_arm(id, 1'b1, "frame after a core reset with the injection armed");
+
+    leads_seen = '0;
+    for (int delay = 1; delay <= 8; delay++) begin
+      arm_meets_core_reset(id, delay, lead);
+      if (lead >= 0 && lead <= 4)
+        leads_seen[lead] = 1'b1;
+    end
+    $display("INFO core reset swept across the arm's response, leads 0 to 4 seen as %05b", leads_seen);
+    if (leads_seen != 5'b11111)
+      report_error($sformatf("core reset not swept 0 to 4 cycles ahead of the arm's response (seen %05b)", leads_seen));
+
+    for (int length = 4; length <= 6; length++) begin
+      reg_write(RegControl, 32'h100);
+      reg_check(RegControl, 32'h100, "CONTROL armed before a register port reset");
+      pulse_resets(1'b0, 0, 1'b1, 2 * length);
+      forget_config();
+      wait_lite_release();
+      reg_check(RegControl, 32'h0, $sformatf("CONTROL after a register port reset of %0d cycles", length));
+      frame_after_arm(id, 1'b0, $sformatf("frame after a register port reset of %0d cycles with the injection armed",
+                                          length));
+    end
+  endtask
+
+  // Edges of the resets and of lite_clk as the bench sees them. A reset edge is
+  // the first core_clk or lite_clk edge on which the synchronized reset acts.
+  longint lite_edge_seen = 0;
+  longint core_reset_edge = -1;
+  longint lite_reset_edge = -1;
+  bit     core_reset_level = 1'b0;
+  bit     lite_reset_level = 1'b0;
+
+  always @(posedge core_clk) begin : reset_edge_monitor
+    if (lite_clk === 1'b1) begin
+      lite_edge_seen = cycle;
+      if (lite_in_reset() && !lite_reset_level)
+        lite_reset_edge = cycle;
+      lite_reset_level = lite_in_reset();
+    end
+    if (core_in_reset() && !core_reset_level)
+      core_reset_edge = cycle;
+    core_reset_level = core_in_reset();
+  end
+
+  function automatic bit on_lite_edge(input longint edge_index);
+    return (edge_index - lite_edge_seen) % 2 == 0;
+  endfunction
+
+  function automatic longint lite_edge_after(input longint edge_index);
+    return on_lite_edge(edge_index + 1) ? edge_index + 1 : edge_index + 2;
+  endfunction
+
+  // Lags of an armed frame posted from idle with ArmGap idle cycles, measured
+  // at the pins by calibrate_arm_clear
+  localparam int ArmGap = 4;
+  longint start_lag = -1;
+  longint write_lag = -1;
+
+  task automatic post_gapped_frame(input int id, input int pause_at, input int pause_cycles, output int j,
+                                   output longint post_edge);
+    j = jobs_posted;
+    post_edge = cycle - 1;
+    post_job(id, ArmGap, 1'b1, 0, -1, 1'b0, 1'b0, pause_at, pause_cycles);
+    configs_done = jobs_posted;
+  endtask
+
+  task automatic arm_now(input string what);
+    reg_write(RegControl, 32'h100);
+    reg_check(RegControl, 32'h100, {what, ", CONTROL armed before the frame"});
+  endtask
+
+  task automatic check_start_edge(input int j, input longint planned, input string what);
+    while (!job_sof_seen[j])
+      tick();
+    if (job_sof_cycle[j] != planned)
+      report_error($sformatf("%s: start beat taken on edge %0d, planned for %0d", what, job_sof_cycle[j], planned));
+  endtask
+
+  // Finds the write-back of the injected word from CONTROL. A read accepted on
+  // the lite_clk edge that clears the arm still returns 1, and that edge is the
+  // first one after the write-back. Two trains of reads a lite cycle apart give
+  // the clear edge for a start beat on and off a lite_clk edge, and the two
+  // clear edges fix the write-back edge and its lite phase.
+  task automatic calibrate_arm_clear(input int id);
+    int ones [6] = '{1, 1, 1, 1, 1, 1};
+    longint clear_lag [2] = '{-1, -1};
+    longint last_set;
+    longint first_clear;
+    longint post_edge;
+    longint first_read;
+    longint lag;
+    logic [31:0] data;
+    bit start_on_lite;
+    int j;
+    for (int phase = 0; phase < 2; phase++) begin
+      last_set = -1;
+      first_clear = -1;
+      for (int offset = 0; offset < 2; offset++) begin
+        arm_now("calibration");
+        do
+          tick();
+        while (on_lite_edge(cycle - 1) != phase[0]);
+        post_gapped_frame(id, -1, 0, j, post_edge);
+        while (!job_sof_seen[j])
+          tick();
+        lag = job_sof_cycle[j] - post_edge;
+        if (start_lag >= 0 && lag != start_lag)
+          report_error($sformatf("calibration: start beat %0d edges after the post, before %0d", lag, start_lag));
+        start_lag = lag;
+        start_on_lite = on_lite_edge(job_sof_cycle[j]);
+
+        first_read = lite_edge_after(job_sof_cycle[j] + 1) + 2 * offset;
+        for (int i = 0; i < 5; i++) begin
+          wait_edge(first_read + 4 * i - 2, "calibration read");
+          reg_read(RegControl, data);
+          if (model_read_edge != first_read + 4 * i)
+            report_error($sformatf("calibration: CONTROL read accepted on edge %0d, planned for %0d", model_read_edge,
+                                   first_read + 4 * i));
+          lag = model_read_edge - job_sof_cycle[j];
+          if (data === 32'h100)
+            last_set = lag > last_set ? lag : last_set;
+          else if (data === 32'h0)
+            first_clear = (first_clear < 0 || lag < first_clear) ? lag : first_clear;
+          else
+            report_error($sformatf("calibration: CONTROL reads 0x%08h", data));
+        end
+        wait_jobs(5000, "calibration frame");
+        reg_check(RegControl, 32'h0, "calibration, CONTROL after the frame");
+        check_parity_counts(ones, "calibration frame");
+        reg_write(RegControl, 32'h1);
+      end
+      if (last_set < 0 || first_clear != last_set + 2)
+        report_error($sformatf("calibration: CONTROL last read 1 at %0d and first read 0 at %0d edges after the start beat",
+                               last_set, first_clear));
+      clear_lag[start_on_lite] = last_set;
+    end
+
+    // The write-back lies one or two edges ahead of the clear, by its lite phase
+    if (clear_lag[0] < 0 || clear_lag[1] < 0 || (clear_lag[1] - clear_lag[0] != 1 && clear_lag[0] - clear_lag[1] != 1))
+      fail_now($sformatf("calibration: arm cleared %0d and %0d edges after a start beat off and on a lite_clk edge",
+                         clear_lag[0], clear_lag[1]));
+    write_lag = (clear_lag[0] < clear_lag[1] ? clear_lag[0] : clear_lag[1]) - 1;
+    $display("INFO arm cleared %0d and %0d edges after a start beat off and on a lite_clk edge, so the injected word is written %0d edges after it",
+             clear_lag[0], clear_lag[1], write_lag);
+  endtask
+
+  // Posts a frame whose first word is written back on a lite_clk edge or between two
+  task automatic post_aligned_frame(input int id, input bit on_lite, input int pause_at, input int pause_cycles,
+                                    output int j, output longint start_edge, output longint write_edge);
+    longint post_edge;
+    do
+      tick();
+    while (on_lite_edge(cycle - 1 + start_lag + write_lag) != on_lite);
+    post_gapped_frame(id, pause_at, pause_cycles, j, post_edge);
+    start_edge = post_edge + start_lag;
+    write_edge = start_edge + write_lag;
+  endtask
+
+  function automatic string phase_name(input bit on_lite);
+    return on_lite ? "on a lite_clk edge" : "between lite_clk edges";
+  endfunction
+
+  // A core reset of 5 cycles that first acts lead edges after the injecting
+  // write-back. With lead 0 the write-back falls in a reset cycle, does not
+  // count, and the arm must act on the next frame. After that the arm is spent
+  // and the core reset must not let it inject again.
+  task automatic core_reset_after_injection(input int id, input bit on_lite, input int lead);
+    int j;
+    longint start_edge;
+    longint write_edge;
+    longint planned;
+    string what;
+    what = $sformatf("core reset %0d edges after the injected write-back %s", lead, phase_name(on_lite));
+    arm_now(what);
+    post_aligned_frame(id, on_lite, -1, 0, j, start_edge, write_edge);
+    planned = write_edge + lead;
+    wait_edge(planned - 3, what);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (5) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    abandon_jobs();
+    check_start_edge(j, start_edge, what);
+    if (core_reset_edge != planned)
+      report_error($sformatf("%s: reset acts on edge %0d, planned for %0d", what, core_reset_edge, planned));
+    $display("INFO %s: start beat on edge %0d, write-back on %0d, reset from %0d", what, start_edge, write_edge,
+             core_reset_edge);
+    wait_cycles(4);
+    reg_check(RegControl, lead == 0 ? 32'h100 : 32'h0, {what, ", CONTROL after the reset"});
+    frame_after_arm(id, lead == 0, {what, ", next frame"});
+  endtask
+
+  // A register port reset of 4 lite cycles that first acts on the count-th
+  // lite_clk edge after the injecting write-back. The core keeps the frame and
+  // its injected word.
+  task automatic lite_reset_after_injection(input int id, input bit on_lite, input int count);
+    int ones [6] = '{1, 1, 1, 1, 1, 1};
+    int j;
+    longint start_edge;
+    longint write_edge;
+    longint planned;
+    string what;
+    what = $sformatf("register port reset on lite_clk edge %0d after the injected write-back %s", count,
+                     phase_name(on_lite));
+    arm_now(what);
+    post_aligned_frame(id, on_lite, -1, 0, j, start_edge, write_edge);
+    planned = lite_edge_after(write_edge) + 2 * (count - 1);
+    wait_edge(planned - 5, what);
+    @(negedge core_clk);
+    lite_rst_n = 1'b0;
+    repeat (8) @(negedge core_clk);
+    lite_rst_n = 1'b1;
+    forget_config();
+    wait_lite_release();
+    check_start_edge(j, start_edge, what);
+    if (lite_reset_edge != planned)
+      report_error($sformatf("%s: reset acts on edge %0d, planned for %0d", what, lite_reset_edge, planned));
+    $display("INFO %s: start beat on edge %0d, write-back on %0d, reset from %0d", what, start_edge, write_edge,
+             lite_reset_edge);
+    reg_check(RegControl, 32'h0, {what, ", CONTROL after the reset"});
+    wait_jobs(5000, what);
+    check_parity_counts(ones, {what, ", injected frame"});
+    reg_write(RegControl, 32'h1);
+    frame_after_arm(id, 1'b0, {what, ", next frame"});
+  endtask
+
+  // The arm is written while a frame pauses ahead of its last word, so that
+  // the injection lands on that word and no later word of the frame can take a
+  // second arm. A second write of CONTROL[8] then completes on the edge that
+  // clears the arm, which counts as a write while armed, or one lite cycle
+  // later, which arms the next frame.
+  task automatic write_meets_arm_clear(input int id, input bit on_lite, input bit later);
+    localparam int PauseCycles = 6;
+    int last_words [6] = '{1, 1, 1, 0, 0, 0};
+    int beats;
+    int j;
+    longint start_edge;
+    longint write_edge;
+    longint last_write_edge;
+    longint arm_edge;
+    longint clear_edge;
+    longint second_edge;
+    logic [31:0] data;
+    string what;
+    what = $sformatf("CONTROL[8] written %s the arm clears, last word written back %s", later ? "a cycle after" : "as",
+                     phase_name(on_lite));
+    reg_check(RegControl, 32'h0, {what, ", CONTROL before the frame"});
+    beats = case_in_count[id];
+    post_aligned_frame(id, on_lite, beats - 2, PauseCycles, j, start_edge, write_edge);
+    last_write_edge = write_edge + beats - 2 + PauseCycles;
+    clear_edge = lite_edge_after(last_write_edge);
+    arm_edge = clear_edge - 6;
+    second_edge = clear_edge + (later ? 2 : 0);
+
+    wait_edge(arm_edge - 4, what);
+    reg_write(RegControl, 32'h100);
+    if (response_rise_edge != arm_edge)
+      report_error($sformatf("%s: arm's response rose on edge %0d, planned for %0d", what, response_rise_edge,
+                             arm_edge));
+    fork
+      begin
+        wait_edge(second_edge - 4, what);
+        reg_write(RegControl, 32'h100);
+        if (response_rise_edge != second_edge)
+          report_error($sformatf("%s: second response rose on edge %0d, planned for %0d", what, response_rise_edge,
+                                 second_edge));
+      end
+      begin
+        // The arm must be down one lite cycle after its clear edge, whatever the write
+        wait_edge(clear_edge, what);
+        reg_read(RegControl, data);
+        if (model_read_edge != clear_edge + 2)
+          report_error($sformatf("%s: CONTROL read accepted on edge %0d, planned for %0d", what, model_read_edge,
+                                 clear_edge + 2));
+        if (data !== 32'h0)
+          report_error($sformatf("%s: CONTROL reads 0x%08h a lite cycle after the arm's clear edge", what, data));
+      end
+    join
+    check_start_edge(j, start_edge, what);
+    $display("INFO %s: last word on edge %0d, responses on %0d and %0d", what, last_write_edge, arm_edge,
+             second_edge);
+
+    wait_jobs(5000, what);
+    reg_check(RegControl, later ? 32'h100 : 32'h0, {what, ", CONTROL after the frame"});
+    check_parity_counts(last_words, {what, ", frame injected in its last word"});
+    reg_write(RegControl, 32'h1);
+    frame_after_arm(id, later, {what, ", next frame"});
+  endtask
+
+  // The arm against resets and writes right after the injection (parity)
+  task automatic arm_after_injection();
+    int id;
+    load_case("w24_h6", id);
+    configure_now(id);
+    calibrate_arm_clear(id);
+    for (int phase = 0; phase < 2; phase++)
+      for (int lead = 0; lead <= 3; lead++)
+        core_reset_after_injection(id, phase[0], lead);
+    for (int phase = 0; phase < 2; phase++)
+      for (int count = 1; count <= 3; count++)
+        lite_reset_after_injection(id, phase[0], count);
+    for (int phase = 0; phase < 2; phase++)
+      for (int later = 0; later < 2; later++)
+        write_meets_arm_clear(id, phase[0], later[0]);
+  endtask
diff -ruN a/tb/gpdm_tb_tests.svh b/tb/gpdm_tb_tests.svh
--- a/tb/gpdm_tb_tests.svh
+++ b/tb/gpdm_tb_tests.svh
@@ -328,6 +328,9 @@
       reg_write(RegErrors, 32'h3F);
       check_jobs_counted($sformatf("FRAME_COUNT after a pause of two cycles over FLUSH_TIMEOUT %0d", timeouts[t]));
     end
+
+    // Pauses under back-pressure and FLUSH_TIMEOUT written during a pause
+    flush_pause_fixes();
     finish_run();
   endtask
 
@@ -416,6 +419,12 @@
 
     reg_write(RegControl, 32'h1);
     check_parity_zero("after the last clear");
+
+    // The arm through a core reset and a register port reset
+    arm_across_resets();
+
+    // Resets and a second arm right after the injection
+    arm_after_injection();
     finish_run();
   endtask
 
diff -ruN a/tb/gyulor_pdm_tb.sv b/tb/gyulor_pdm_tb.sv
--- a/tb/gyulor_pdm_tb.sv
+++ b/tb/gyulor_pdm_tb.sv
@@ -184,6 +184,7 @@
   `include "gpdm_tb_stream.svh"
   `include "gpdm_tb_axil.svh"
   `include "gpdm_tb_frames.svh"
+  `include "gpdm_tb_fixes.svh"
   `include "gpdm_tb_tests.svh"
 
   initial begin : main
