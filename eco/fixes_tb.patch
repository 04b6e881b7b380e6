diff -ruN a/tb/gpdm_tb_fixes.svh b/tb/gpdm_tb_fixes.svh
--- a/tb/gpdm_tb_fixes.svh
+++ b/tb/gpdm_tb_fixes.svh
@@ -0,0 +1,269 @@
+// Flush pauses under back-pressure, FLUSH_TIMEOUT written during a pause, and the parity arm across resets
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
 
@@ -416,6 +419,9 @@
 
     reg_write(RegControl, 32'h1);
     check_parity_zero("after the last clear");
+
+    // The arm through a core reset and a register port reset
+    arm_across_resets();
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
