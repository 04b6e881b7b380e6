diff -ruN a/tb/gpdm_tb_axil.svh b/tb/gpdm_tb_axil.svh
--- a/tb/gpdm_tb_axil.svh
+++ b/tb/gpdm_tb_axil.svh
@@ -11,9 +11,10 @@
   localparam logic [7:0] RegFlushTimeout = 8'h1C;
   localparam logic [7:0] RegStatus = 8'h20;
   localparam logic [7:0] RegErrors = 8'h24;
+  localparam logic [7:0] RegFrameCount = 8'h28;
   localparam logic [7:0] RegParity0 = 8'h40;
 
-  localparam logic [31:0] IdValue = 32'h47504401;
+  localparam logic [31:0] IdValue = 32'h47504402;
   localparam logic [1:0] RespOkay = 2'd0;
   localparam logic [1:0] RespSlverr = 2'd2;
 
@@ -30,7 +31,7 @@
   function automatic bit address_mapped(input logic [7:0] address);
     int word;
     word = int'(address[7:2]);
-    return word <= 9 || (word >= 16 && word <= 21);
+    return word <= 10 || (word >= 16 && word <= 21);
   endfunction
 
   function automatic logic [1:0] expected_response(input logic [7:0] address);
diff -ruN a/tb/gpdm_tb_frames.svh b/tb/gpdm_tb_frames.svh
--- a/tb/gpdm_tb_frames.svh
+++ b/tb/gpdm_tb_frames.svh
@@ -0,0 +1,917 @@
+// FRAME_COUNT: a model of both counts from the beats at the ports, and the sequences that test it
+
+  localparam logic [31:0] ControlClearFrames = 32'h2;
+  localparam logic [5:0] WordControl = 6'd1;
+  localparam logic [5:0] WordFrameCount = 6'd10;
+
+  // Port model. On every core_clk edge the register port is looked at first, with
+  // the counts as they stand before the edge, and then the counts take the input
+  // start beat of the edge before and the output start beat of two edges before.
+  // A beat taken while the register port's synchronized reset is asserted is never
+  // counted, except an output beat taken on the edge on which that reset falls.
+  // The counts then also stay 0 on the edge after the fall, as the counters' own
+  // reset register holds them there.
+  logic [15:0] model_frames_in = '0;
+  logic [15:0] model_frames_out = '0;
+  bit          input_start_taken = 1'b0;
+  bit [1:0]    output_start_taken = 2'b00;
+  bit          response_seen = 1'b0;
+  int          clear_edges_left = 0;
+  logic [7:0]  model_write_address = '0;
+  logic [31:0] model_write_data = '0;
+  logic [3:0]  model_write_strobes = '0;
+  bit          model_read_open = 1'b0;
+  bit          model_read_counts = 1'b0;
+  logic [31:0] model_read_expected = '0;
+  longint      model_read_edge = -1;
+  longint      count_read_edge = -1;
+  longint      clear_edge = -1;
+  longint      lite_release_edge = -1;
+  int          count_reads_checked = 0;
+  int          clears_seen = 0;
+
+  always @(posedge core_clk) begin : frame_count_model
+    bit shared_edge;
+    bit lite_reset;
+    bit lite_falls;
+    bit clear_now;
+    logic [15:0] input_step;
+    logic [15:0] output_step;
+    // The clock generator toggles lite_clk together with the core_clk rise
+    shared_edge = lite_clk === 1'b1;
+    lite_reset = !lite_reset_stages[1];
+    lite_falls = shared_edge && lite_reset && lite_reset_stages[0];
+
+    // Register port
+    if (shared_edge && lite_reset) begin
+      model_read_open = 1'b0;
+      if (lite_falls)
+        lite_release_edge = cycle;
+    end else if (shared_edge) begin
+      if (model_read_open && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
+        if (model_read_counts) begin
+          count_reads_checked++;
+          if (s_axil_rdata !== model_read_expected)
+            report_error($sformatf("FRAME_COUNT read accepted in cycle %0d returned in %0d out %0d, the ports give in %0d out %0d",
+                                   model_read_edge, s_axil_rdata[15:0], s_axil_rdata[31:16], model_read_expected[15:0],
+                                   model_read_expected[31:16]));
+        end
+        model_read_open = 1'b0;
+      end
+      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
+        model_read_open = 1'b1;
+        model_read_counts = s_axil_araddr[7:2] == WordFrameCount;
+        model_read_expected = {model_frames_out, model_frames_in};
+        model_read_edge = cycle;
+        if (model_read_counts)
+          count_read_edge = cycle;
+      end
+      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
+        model_write_address = s_axil_awaddr;
+      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
+        model_write_data = s_axil_wdata;
+        model_write_strobes = s_axil_wstrb;
+      end
+    end
+
+    // bvalid changes on shared edges only, so seeing it rise here means that it
+    // rose on the edge before, and the clear acts on this edge and the next
+    if (!shared_edge && s_axil_bvalid === 1'b1 && !response_seen && model_write_address[7:2] == WordControl &&
+        model_write_strobes[0] && model_write_data[1]) begin
+      clear_edges_left = 2;
+      clear_edge = cycle - 1;
+      clears_seen++;
+    end
+    response_seen = s_axil_bvalid === 1'b1;
+
+    // Counts
+    input_step = 16'(input_start_taken);
+    output_step = 16'(output_start_taken[1]);
+    clear_now = clear_edges_left > 0;
+    if (lite_reset) begin
+      model_frames_in = '0;
+      model_frames_out = '0;
+    end else if (clear_now) begin
+      model_frames_in = model_frames_in - model_frames_out - output_step + input_step;
+      model_frames_out = '0;
+    end else begin
+      model_frames_in = model_frames_in + input_step;
+      model_frames_out = model_frames_out + output_step;
+    end
+    if (clear_now)
+      clear_edges_left--;
+    input_start_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tuser === 1'b1 &&
+                        !lite_reset;
+    output_start_taken = {output_start_taken[0], m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 &&
+                          m_axis_tuser === 1'b1 && (!lite_reset || lite_falls)};
+  end
+
+  // Explicit checks. The baseline is the last count read while no frame was in
+  // flight, and the jobs posted since then account for every change.
+  logic [15:0] frames_in_seen = '0;
+  logic [15:0] frames_out_seen = '0;
+  logic [15:0] frames_base_in = '0;
+  logic [15:0] frames_base_out = '0;
+  int          frames_first_job = 0;
+
+  task automatic read_frame_count(output logic [15:0] frames_in, output logic [15:0] frames_out);
+    logic [31:0] data;
+    reg_read(RegFrameCount, data);
+    frames_in = data[15:0];
+    frames_out = data[31:16];
+  endtask
+
+  task automatic check_frame_count(input int frames_in, input int frames_out, input string what);
+    logic [15:0] wanted_in;
+    logic [15:0] wanted_out;
+    wanted_in = 16'(frames_in);
+    wanted_out = 16'(frames_out);
+    read_frame_count(frames_in_seen, frames_out_seen);
+    if (frames_in_seen !== wanted_in || frames_out_seen !== wanted_out)
+      report_error($sformatf("%s: FRAME_COUNT reads in %0d out %0d, expected in %0d out %0d", what, frames_in_seen,
+                             frames_out_seen, wanted_in, wanted_out));
+  endtask
+
+  task automatic take_frame_baseline();
+    frames_base_in = frames_in_seen;
+    frames_base_out = frames_out_seen;
+    frames_first_job = jobs_posted;
+  endtask
+
+  // Start beats of the beats that the driver had taken, over the jobs from first on
+  function automatic int start_beats_sent(input int first);
+    int total;
+    total = 0;
+    for (int j = first; j < jobs_posted; j++)
+      for (int i = 0; i < job_sent[j]; i++)
+        total += int'(in_beats[case_in_base[job_case[j]] + job_first[j] + i][32]);
+    return total;
+  endfunction
+
+  function automatic int starts_delivered(input int first);
+    int total;
+    total = 0;
+    for (int j = first; j < jobs_posted; j++)
+      if (job_output[j] && job_sof_seen[j])
+        total++;
+    return total;
+  endfunction
+
+  // Counts moved by the jobs posted since the baseline, all of them finished and none lost
+  task automatic check_jobs_counted(input string what);
+    check_frame_count(int'(frames_base_in) + start_beats_sent(frames_first_job),
+                      int'(frames_base_out) + starts_delivered(frames_first_job), what);
+    take_frame_baseline();
+  endtask
+
+  task automatic check_frames_in_flight(input int expected, input string what);
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    read_frame_count(frames_in, frames_out);
+    if (frames_in - frames_out !== 16'(expected))
+      report_error($sformatf("%s: FRAME_COUNT reads in %0d out %0d, %0d frames in flight expected", what, frames_in,
+                             frames_out, expected));
+  endtask
+
+  function automatic bit output_start_at_head();
+    return m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1;
+  endfunction
+
+  // End of every run
+  task automatic frame_count_end();
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    read_frame_count(frames_in, frames_out);
+    $display("INFO %0d FRAME_COUNT reads checked against the port model, %0d clears, last in %0d out %0d",
+             count_reads_checked, clears_seen, frames_in, frames_out);
+    if (count_reads_checked == 0)
+      report_error("no FRAME_COUNT read reached the port model");
+  endtask
+
+  // Reads of FRAME_COUNT during a run, and clears where asked for
+  bit count_traffic_on = 1'b0;
+  bit count_traffic_clears = 1'b0;
+
+  initial begin : count_traffic
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    forever begin
+      @(posedge lite_clk);
+      if (count_traffic_on) begin
+        repeat (random_range(random_frames, 10, 150))
+          @(posedge lite_clk);
+        if (count_traffic_on && count_traffic_clears && random_range(random_frames, 0, 3) == 0)
+          reg_write(RegControl, ControlClearFrames);
+        else if (count_traffic_on)
+          read_frame_count(frames_in, frames_out);
+      end
+    end
+  end
+
+  // Register map of FRAME_COUNT and CONTROL[1] (regs)
+  task automatic frame_count_registers();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    reg_check(RegId, 32'h02, "ID revision", 32'hFF);
+    read_frame_count(frames_in, frames_out);
+    if (frames_out == 16'd0)
+      report_error("FRAME_COUNT register checks need a frame delivered first");
+
+    // Read-only, OKAY both ways
+    lock_write();
+    axil_write_access(RegFrameCount, 32'hFFFFFFFF, 4'hF, 0, 0, 0, response, completed);
+    unlock_write();
+    if (!completed || response !== RespOkay)
+      report_error($sformatf("write to FRAME_COUNT answered %0d", response));
+    lock_read();
+    axil_read_access(RegFrameCount, 0, 0, data, response, completed);
+    unlock_read();
+    if (!completed || response !== RespOkay)
+      report_error($sformatf("read of FRAME_COUNT answered %0d", response));
+    if (data !== {frames_out, frames_in})
+      report_error($sformatf("FRAME_COUNT reads 0x%08h after a write, 0x%08h before it", data, {frames_out, frames_in}));
+    for (int b = 1; b < 4; b++)
+      reg_check(RegFrameCount + 8'(b), {frames_out, frames_in}, "FRAME_COUNT with low address bits set");
+
+    // CONTROL[1] needs byte 0, and CONTROL[0] leaves the counts alone
+    reg_write(RegControl, ControlClearFrames, 4'b1110);
+    check_frame_count(frames_in, frames_out, "FRAME_COUNT after a clear without its byte strobe");
+    reg_write(RegControl, 32'h1);
+    check_frame_count(frames_in, frames_out, "FRAME_COUNT after a clear of the parity counters");
+    reg_write(RegControl, ControlClearFrames);
+    reg_check(RegControl, 32'h0, "CONTROL after a clear of the frame counts");
+    check_frame_count(int'(frames_in) - int'(frames_out), 0, "FRAME_COUNT after a clear");
+    take_frame_baseline();
+  endtask
+
+  // Reads across a start beat on each side, one core_clk cycle further each time.
+  // A read accepted on lite_clk edge R holds input start beats taken up to edge
+  // R - 2 and output start beats up to R - 3.
+  task automatic lag_sweep(input int id);
+    logic [15:0] in_before;
+    logic [15:0] out_before;
+    logic [15:0] in_after;
+    logic [15:0] out_after;
+    longint distance;
+    bit counted;
+    bit uncounted_seen;
+    bit counted_seen;
+    int j;
+    configure_now(id);
+
+    // Input side
+    uncounted_seen = 1'b0;
+    counted_seen = 1'b0;
+    for (int k = 0; k < 8; k++) begin
+      read_frame_count(in_before, out_before);
+      j = jobs_posted;
+      @(posedge lite_clk);
+      fork
+        begin
+          repeat (6) @(negedge core_clk);
+          read_frame_count(in_after, out_after);
+        end
+        begin
+          repeat (k) @(posedge core_clk);
+          post_configured(id);
+        end
+      join
+      while (!job_sof_seen[j])
+        tick();
+      distance = count_read_edge - job_sof_cycle[j];
+      counted = in_after == in_before + 16'd1;
+      if (counted != (distance >= 2))
+        report_error($sformatf("read accepted %0d cycles after an input start beat: input count %0d, %0d before", distance,
+                               in_after, in_before));
+      if (distance == 1)
+        uncounted_seen = 1'b1;
+      if (distance == 2)
+        counted_seen = 1'b1;
+      wait_jobs(2000, "frame of the input lag sweep");
+    end
+    if (!uncounted_seen || !counted_seen)
+      report_error("the input lag sweep missed a read 1 or 2 cycles after the start beat");
+
+    // Output side, with the start beat held at the head until m_axis_tready rises
+    uncounted_seen = 1'b0;
+    counted_seen = 1'b0;
+    for (int k = 0; k < 8; k++) begin
+      ready_mode = ReadyOff;
+      j = jobs_posted;
+      post_configured(id);
+      while (!output_start_at_head())
+        tick();
+      read_frame_count(in_before, out_before);
+      @(posedge lite_clk);
+      fork
+        begin
+          repeat (6) @(negedge core_clk);
+          read_frame_count(in_after, out_after);
+        end
+        begin
+          // Set on a rising edge, so that the ready driver applies it on the next falling edge
+          repeat (k) @(posedge core_clk);
+          ready_mode = ReadyOn;
+        end
+      join
+      wait_jobs(2000, "frame of the output lag sweep");
+      distance = count_read_edge - job_first_out[j];
+      counted = out_after == out_before + 16'd1;
+      if (counted != (distance >= 3))
+        report_error($sformatf("read accepted %0d cycles after an output start beat: output count %0d, %0d before", distance,
+                               out_after, out_before));
+      if (distance == 2)
+        uncounted_seen = 1'b1;
+      if (distance == 3)
+        counted_seen = 1'b1;
+    end
+    if (!uncounted_seen || !counted_seen)
+      report_error("the output lag sweep missed a read 2 or 3 cycles after the start beat");
+  endtask
+
+  // A clear swept across the edge that counts an input start beat: the beat stays on the input side
+  task automatic clear_meets_input(input int id);
+    logic [15:0] in_before;
+    logic [15:0] out_before;
+    longint distance;
+    bit met;
+    int j;
+    configure_now(id);
+    met = 1'b0;
+    for (int k = 0; k < 10; k++) begin
+      read_frame_count(in_before, out_before);
+      j = jobs_posted;
+      @(posedge lite_clk);
+      fork
+        begin
+          repeat (4) @(negedge core_clk);
+          reg_write(RegControl, ControlClearFrames);
+        end
+        begin
+          repeat (k) @(posedge core_clk);
+          post_configured(id);
+        end
+      join
+      while (!job_sof_seen[j])
+        tick();
+      // Counted on edge S + 1, cleared on W + 1 and W + 2
+      distance = job_sof_cycle[j] + 1 - clear_edge;
+      if (distance == 1 || distance == 2)
+        met = 1'b1;
+      check_frame_count(int'(in_before) - int'(out_before) + 1, 0,
+                        $sformatf("clear acting %0d cycles after the count of an input start beat", 1 - distance));
+      wait_jobs(2000, "frame of the clear sweep");
+      check_frame_count(int'(in_before) - int'(out_before) + 1, 1, "after the frame of the clear sweep");
+    end
+    if (!met)
+      report_error("no clear met the edge that counts an input start beat");
+    take_frame_baseline();
+  endtask
+
+  // A clear swept across the edge that counts an output start beat: the beat is taken off the input count
+  task automatic clear_meets_output(input int id);
+    logic [15:0] in_before;
+    logic [15:0] out_before;
+    longint distance;
+    bit met;
+    bit before_seen;
+    bit after_seen;
+    int j;
+    configure_now(id);
+    met = 1'b0;
+    before_seen = 1'b0;
+    after_seen = 1'b0;
+    for (int k = 0; k < 10; k++) begin
+      ready_mode = ReadyOff;
+      j = jobs_posted;
+      post_configured(id);
+      while (!output_start_at_head())
+        tick();
+      read_frame_count(in_before, out_before);
+      @(posedge lite_clk);
+      fork
+        begin
+          repeat (4) @(negedge core_clk);
+          reg_write(RegControl, ControlClearFrames);
+        end
+        begin
+          repeat (k) @(posedge core_clk);
+          ready_mode = ReadyOn;
+        end
+      join
+      wait_jobs(2000, "frame of the output clear sweep");
+      // Counted on edge O + 2, cleared on W + 1 and W + 2
+      distance = job_first_out[j] + 2 - clear_edge;
+      if (distance <= 0)
+        before_seen = 1'b1;
+      else if (distance <= 2)
+        met = 1'b1;
+      else
+        after_seen = 1'b1;
+      if (distance <= 2)
+        check_frame_count(int'(in_before) - int'(out_before) - 1, 0,
+                          $sformatf("clear on edge %0d of the count of an output start beat", distance));
+      else
+        check_frame_count(int'(in_before) - int'(out_before), 1,
+                          $sformatf("clear %0d cycles before the count of an output start beat", distance - 2));
+    end
+    if (!met || !before_seen || !after_seen)
+      report_error("the output clear sweep missed a clear before, on or after the count of the start beat");
+    take_frame_baseline();
+  endtask
+
+  // A read of FRAME_COUNT and a clear that complete together: the read returns the counts before the clear
+  task automatic read_meets_clear(input int id);
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    bit write_completed;
+    bit read_completed;
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    bit met;
+    configure_now(id);
+    met = 1'b0;
+    for (int delay = 0; delay < 4; delay++) begin
+      post_configured(id);
+      wait_jobs(2000, "frame before a read that meets a clear");
+      read_frame_count(frames_in, frames_out);
+      lock_write();
+      lock_read();
+      fork
+        axil_write_access(RegControl, ControlClearFrames, 4'hF, 0, 0, 0, write_response, write_completed);
+        axil_read_access(RegFrameCount, delay, 0, data, read_response, read_completed);
+      join
+      unlock_write();
+      unlock_read();
+      if (!write_completed || !read_completed || write_response !== RespOkay || read_response !== RespOkay)
+        report_error("clear and read of FRAME_COUNT did not both complete with OKAY");
+      if (count_read_edge == clear_edge)
+        met = 1'b1;
+      expected = count_read_edge <= clear_edge ? {frames_out, frames_in} : {16'h0, frames_in - frames_out};
+      if (data !== expected)
+        report_error($sformatf("read of FRAME_COUNT accepted %0d cycles after the clear's response rose returned 0x%08h, expected 0x%08h",
+                               count_read_edge - clear_edge, data, expected));
+    end
+    if (!met)
+      report_error("no read of FRAME_COUNT was accepted on the edge on which a clear's response rose");
+    check_frame_count(int'(frames_in) - int'(frames_out), 0, "FRAME_COUNT after the reads that met a clear");
+    take_frame_baseline();
+  endtask
+
+  // A frame run in step with a flush is one frame in flight (frames)
+  task automatic count_in_step(input int j);
+    if (!job_sof_seen[j] || job_first_out[j] != 0)
+      report_error("the frame in step with the flush is not in flight");
+    check_frames_in_flight(1, "frame in step with the flush");
+  endtask
+
+  // Reads from before a frame's input start beat to past the end of its window (frames)
+  task automatic in_flight_window(input int id);
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    longint distance;
+    longint window_end;
+    int reads_within;
+    int reads_after;
+    int expected;
+    int j;
+    window_end = 3 * case_width(id) / 2 + 66;
+    reads_within = 0;
+    reads_after = 0;
+    j = jobs_posted;
+    post_job(id);
+    while (!job_sof_seen[j] || count_read_edge <= job_sof_cycle[j] + window_end + 10) begin
+      read_frame_count(frames_in, frames_out);
+      distance = job_sof_seen[j] ? count_read_edge - job_sof_cycle[j] : -1;
+      expected = distance >= 2 && (job_first_out[j] == 0 || count_read_edge < job_first_out[j] + 3) ? 1 : 0;
+      if (distance > window_end)
+        expected = 0;
+      if (frames_in - frames_out !== 16'(int'(frames_base_in - frames_base_out) + expected))
+        report_error($sformatf("read %0d cycles after an input start beat: in %0d out %0d, %0d in flight expected", distance,
+                               frames_in, frames_out, expected));
+      if (expected == 1)
+        reads_within++;
+      if (distance > window_end)
+        reads_after++;
+    end
+    if (reads_within == 0 || reads_after == 0)
+      report_error($sformatf("in-flight window read %0d times within and %0d times after", reads_within, reads_after));
+    wait_jobs(3000, "frame of the in-flight window");
+    check_jobs_counted("FRAME_COUNT after the in-flight window");
+  endtask
+
+  // An output start beat held 100 cycles by back-pressure, cleared while held (backpressure)
+  task automatic held_output_start(input int id);
+    int j;
+    int held;
+    int in_flight;
+    longint head_from;
+    check_jobs_counted("FRAME_COUNT after the back-pressure frames");
+    in_flight = int'(frames_base_in) - int'(frames_base_out);
+    ready_mode = ReadyOff;
+    j = jobs_posted;
+    post_job(id);
+    while (!output_start_at_head())
+      tick();
+    head_from = cycle;
+    check_frame_count(int'(frames_base_in) + 1, frames_base_out, "FRAME_COUNT with an output start beat held");
+    held = 0;
+    while (held < 100) begin
+      tick();
+      held++;
+      if (!output_start_at_head())
+        report_error("output start beat left the head while m_axis_tready was low");
+      if (held == 40)
+        reg_write(RegControl, ControlClearFrames);
+      if (held == 60)
+        check_frame_count(in_flight + 1, 0, "FRAME_COUNT cleared with a frame in flight");
+    end
+    check_frame_count(in_flight + 1, 0, "FRAME_COUNT after an output start beat held 100 cycles");
+    ready_mode = ReadyOn;
+    wait_jobs(3000, "frame with its output start beat held");
+    if (job_first_out[j] - head_from < 100)
+      report_error($sformatf("output start beat held at the head for %0d cycles, not 100", job_first_out[j] - head_from));
+    check_frame_count(in_flight + 1, 1, "FRAME_COUNT after the held frame was delivered");
+    take_frame_baseline();
+  endtask
+
+  // Core reset alone in mid-frame: the counts are kept, and the frame stays counted on the input side (resets)
+  task automatic frame_count_core_reset(input int id);
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    int a;
+    configure_now(id);
+    check_jobs_counted("FRAME_COUNT before a core reset");
+    a = jobs_posted;
+    post_configured(id);
+    while (!job_sof_seen[a])
+      tick();
+    wait_cycles(10);
+    fork
+      begin
+        reset_pins_low(1'b1, 1'b0, -1);
+        repeat (4) @(negedge core_clk);
+        core_rst_n = 1'b1;
+        abandon_jobs();
+      end
+      begin
+        wait_cycles(2);
+        read_frame_count(frames_in, frames_out);
+      end
+    join
+    if (frames_in !== frames_base_in + 16'd1 || frames_out !== frames_base_out)
+      report_error($sformatf("FRAME_COUNT during a core reset reads in %0d out %0d", frames_in, frames_out));
+
+    // First cycle after the synchronized reset ends
+    repeat (2) @(posedge core_clk);
+    check_frame_count(int'(frames_base_in) + 1, frames_base_out, "FRAME_COUNT in the first cycle after a core reset");
+    post_configured(id);
+    wait_jobs(3000, "frame after a core reset");
+    check_frame_count(int'(frames_base_in) + 2, int'(frames_base_out) + 1, "FRAME_COUNT after the frame that follows a core reset");
+    take_frame_baseline();
+  endtask
+
+  // Register port reset alone in mid-frame: both counts go to 0, and the frame's
+  // output start beat then puts the output count one above the input count (resets)
+  task automatic frame_count_lite_reset(input int id);
+    int a;
+    configure_now(id);
+    check_jobs_counted("FRAME_COUNT before a register port reset");
+    a = jobs_posted;
+    post_configured(id);
+    while (!job_sof_seen[a])
+      tick();
+    wait_cycles(8);
+    reset_pins_low(1'b0, 1'b1, -1);
+    repeat (8) @(negedge core_clk);
+    lite_rst_n = 1'b1;
+    forget_config();
+    wait_lite_release();
+    check_frame_count(0, 0, "FRAME_COUNT in the first cycle after a register port reset");
+    wait_jobs(3000, "frame through a register port reset");
+    check_frame_count(0, 1, "FRAME_COUNT after a frame in flight across a register port reset");
+
+    // Input minus output is -1 here, and the clear keeps it modulo 65,536
+    reg_write(RegControl, ControlClearFrames);
+    check_frame_count(65535, 0, "FRAME_COUNT after a clear with the output count above the input count");
+    configure_now(id);
+    post_configured(id);
+    wait_jobs(3000, "frame after a clear with the output count above the input count");
+    check_frame_count(0, 1, "FRAME_COUNT after the input count wrapped");
+    take_frame_baseline();
+  endtask
+
+  // The start beat of a second frame (SOF_MID) taken on each edge around the end
+  // of a register port reset. The first read after the reset reads 0, and only a
+  // beat taken after the edge on which the synchronized reset falls is counted (resets).
+  task automatic start_at_lite_release(input int id);
+    int middle;
+    int a;
+    int b;
+    longint distance;
+    bit on_edge_seen;
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    middle = -1;
+    for (int i = 1; i < case_in_count[id] && middle < 0; i++)
+      if (in_beats[case_in_base[id] + i][32])
+        middle = i;
+    if (middle < 0)
+      fail_now("the SOF_MID case has no second start beat");
+    on_edge_seen = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      configure_now(id);
+      reg_write(RegErrors, 32'h3F);
+      a = jobs_posted;
+      post_configured(id, 0, 1'b1, 0, middle);
+      while (job_sent[a] < job_count[a])
+        tick();
+      wait_cycles(4);
+      reset_pins_low(1'b0, 1'b1, -1);
+      repeat (8) @(negedge core_clk);
+      lite_rst_n = 1'b1;
+      forget_config();
+      b = jobs_posted;
+      fork
+        begin
+          // The first synchronizer stage takes the release here, two core_clk edges before the reset falls
+          @(posedge lite_clk);
+          repeat (k) @(posedge core_clk);
+          post_configured(id, 0, 1'b0, middle);
+        end
+        begin
+          wait_lite_release();
+          read_frame_count(frames_in, frames_out);
+        end
+      join
+      while (!job_sof_seen[b])
+        tick();
+      distance = job_sof_cycle[b] - lite_release_edge;
+      if (distance == 0)
+        on_edge_seen = 1'b1;
+      if (count_read_edge != lite_release_edge + 2)
+        report_error("FRAME_COUNT read after a register port reset not accepted in its first cycle");
+      if (frames_in !== 16'h0 || frames_out !== 16'h0)
+        report_error($sformatf("first read after a register port reset, start beat %0d cycles after the edge on which it fell: in %0d out %0d",
+                               distance, frames_in, frames_out));
+      wait_jobs(3000, "frame with a start beat at the end of a register port reset");
+      check_frame_count(distance > 0, 1,
+                        $sformatf("FRAME_COUNT after a start beat %0d cycles after a register port reset fell", distance));
+      wait_cycles(20);
+      reg_check(RegErrors, 32'h1 << 1, "ERRORS after the second start beat");
+      reg_write(RegErrors, 32'h3F);
+    end
+    if (!on_edge_seen)
+      report_error("no start beat was taken on the edge on which the register port reset fell");
+    take_frame_baseline();
+  endtask
+
+  // An output start beat held at the head through a register port reset and taken
+  // on each edge around its end. A beat taken on the edge on which the
+  // synchronized reset falls or later is counted, one edge earlier than on the
+  // input side, because the output count lags one edge more (resets).
+  task automatic output_at_lite_release(input int id);
+    int a;
+    longint distance;
+    bit lost_seen;
+    bit kept_seen;
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    lost_seen = 1'b0;
+    kept_seen = 1'b0;
+    for (int k = 0; k < 6; k++) begin
+      configure_now(id);
+      ready_mode = ReadyOff;
+      a = jobs_posted;
+      post_configured(id);
+      while (!output_start_at_head())
+        tick();
+      reset_pins_low(1'b0, 1'b1, -1);
+      repeat (6) @(negedge core_clk);
+      fork
+        begin
+          // Four core_clk edges before the one on which the synchronized reset falls
+          @(posedge lite_clk);
+          repeat (k) @(posedge core_clk);
+          ready_mode = ReadyOn;
+        end
+        begin
+          repeat (2) @(negedge core_clk);
+          lite_rst_n = 1'b1;
+          forget_config();
+          wait_lite_release();
+          read_frame_count(frames_in, frames_out);
+        end
+      join
+      wait_jobs(3000, "frame held at the head through a register port reset");
+      distance = job_first_out[a] - lite_release_edge;
+      if (distance >= 0)
+        kept_seen = 1'b1;
+      else
+        lost_seen = 1'b1;
+      if (count_read_edge != lite_release_edge + 2)
+        report_error("FRAME_COUNT read after a register port reset not accepted in its first cycle");
+      if (frames_in !== 16'h0 || frames_out !== 16'h0)
+        report_error($sformatf("first read after a register port reset, output start beat taken %0d cycles after the edge on which it fell: in %0d out %0d",
+                               distance, frames_in, frames_out));
+      check_frame_count(0, distance >= 0,
+                        $sformatf("FRAME_COUNT after an output start beat taken %0d cycles from the end of a register port reset",
+                                  distance));
+    end
+    if (!lost_seen || !kept_seen)
+      report_error("the output start beat was not taken on both sides of the end of a register port reset");
+    take_frame_baseline();
+  endtask
+
+  // Core reset while back-pressure holds an output start beat at the head. With
+  // taken set, m_axis_tready rises for the edge on which the synchronized reset
+  // asserts, and the beat leaves and is counted; otherwise the reset drops it (resets).
+  task automatic reset_at_output_head(input int id, input int length, input bit taken);
+    int a;
+    configure_now(id);
+    check_jobs_counted("FRAME_COUNT before a core reset at the output head");
+    ready_mode = ReadyOff;
+    a = jobs_posted;
+    post_configured(id);
+    while (!output_start_at_head())
+      tick();
+    wait_cycles(5);
+    check_frame_count(int'(frames_base_in) + 1, frames_base_out, "FRAME_COUNT with the output start beat stalled");
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    @(posedge core_clk);
+    if (taken)
+      ready_mode = ReadyOn;
+    repeat (length) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    abandon_jobs();
+    wait_cycles(20);
+    ready_mode = ReadyOn;
+    for (int i = 0; i < 100; i++) begin
+      tick();
+      if (m_axis_tvalid !== 1'b0)
+        report_error($sformatf("m_axis_tvalid high after a core reset of %0d cycles at the output head", length));
+    end
+    if ((job_first_out[a] != 0) != taken)
+      report_error($sformatf("output start beat %s on the edge on which the core reset asserted",
+                             taken ? "not taken" : "taken"));
+    check_frame_count(int'(frames_base_in) + 1, int'(frames_base_out) + int'(taken),
+                      $sformatf("FRAME_COUNT after a core reset of %0d cycles with the output start beat %s", length,
+                                taken ? "taken as it asserted" : "at the head"));
+    post_configured(id);
+    wait_jobs(3000, "frame after a core reset at the output head");
+    check_frame_count(int'(frames_base_in) + 2, int'(frames_base_out) + 1 + int'(taken),
+                      "FRAME_COUNT after the frame that follows a core reset at the output head");
+    take_frame_baseline();
+  endtask
+
+  // Start beat offered during a core reset and held valid across its end: counted once (resets)
+  task automatic start_held_through_reset(input int id);
+    int c;
+    longint released;
+    configure_now(id);
+    check_jobs_counted("FRAME_COUNT before a start beat held through a core reset");
+    // Posted once the synchronized reset holds s_axis_tready low
+    reset_pins_low(1'b1, 1'b0, -1);
+    repeat (2) @(negedge core_clk);
+    abandon_jobs();
+    c = jobs_posted;
+    post_configured(id);
+    @(negedge core_clk);
+    #(period_ns / 4.0);
+    if (s_axis_tvalid !== 1'b1 || s_axis_tuser !== 1'b1 || s_axis_tready !== 1'b0)
+      report_error("start beat not offered and held during the core reset");
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    released = cycle;
+    wait_jobs(3000, "frame whose start beat was held through a core reset");
+    if (job_sof_cycle[c] != released + 2)
+      report_error($sformatf("start beat held through a core reset taken %0d cycles after it ended, not in the first",
+                             job_sof_cycle[c] - released - 1));
+    check_frame_count(int'(frames_base_in) + 1, int'(frames_base_out) + 1,
+                      "FRAME_COUNT after a start beat held valid across the end of a core reset");
+    take_frame_baseline();
+  endtask
+
+  // A clear whose transfer meets a core reset in each cycle: the clear acts as it would alone (resets)
+  task automatic clear_meets_core_reset(input int id);
+    configure_now(id);
+    for (int offset = 0; offset < 10; offset++) begin
+      post_configured(id);
+      wait_jobs(3000, "frame before a clear that meets a core reset");
+      check_jobs_counted("FRAME_COUNT before a clear that meets a core reset");
+      @(posedge lite_clk);
+      fork
+        reg_write(RegControl, ControlClearFrames);
+        begin
+          repeat (offset + 1) @(negedge core_clk);
+          core_rst_n = 1'b0;
+          repeat (4) @(negedge core_clk);
+          core_rst_n = 1'b1;
+        end
+      join
+      wait_cycles(4);
+      check_frame_count(int'(frames_base_in) - int'(frames_base_out), 0,
+                        $sformatf("FRAME_COUNT after a clear with a core reset %0d cycles into it", offset));
+      take_frame_baseline();
+    end
+  endtask
+
+  // Resets at their minimum length, alone and together, from a random point of
+  // one or two frames and of a read or clear on the register port (resets)
+  task automatic frame_count_reset_mix(input int id, input int rounds);
+    int kind;
+    int level;
+    int delay;
+    int access;
+    int access_delay;
+    int a;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    logic [15:0] frames_in;
+    logic [15:0] frames_out;
+    for (int n = 0; n < rounds; n++) begin
+      kind = random_range(random_frames, 0, 2);
+      level = random_range(random_frames, 0, 1);
+      delay = random_range(random_frames, 0, 150);
+      access = random_range(random_frames, 0, 2);
+      access_delay = random_range(random_frames, 0, 10);
+      configure_now(id);
+      a = jobs_posted;
+      post_configured(id);
+      // A lite reset alone lets the core run on, and a second frame would sample the reset values
+      if (kind != 1)
+        post_configured(id);
+      while (!job_sof_seen[a])
+        tick();
+      wait_cycles(delay);
+      fork
+        begin
+          repeat (6) @(negedge core_clk);
+          reset_pins_low(kind != 1, kind != 0, level);
+          repeat (4) @(negedge core_clk);
+          if (kind != 1) begin
+            core_rst_n = 1'b1;
+            abandon_jobs();
+          end
+          if (kind != 0) begin
+            repeat (4) @(negedge core_clk);
+            lite_rst_n = 1'b1;
+          end
+        end
+        begin
+          repeat (access_delay) @(negedge core_clk);
+          if (access == 1) begin
+            lock_read();
+            axil_read_access(RegFrameCount, 0, 0, data, response, completed);
+            unlock_read();
+          end else if (access == 2) begin
+            lock_write();
+            axil_write_access(RegControl, ControlClearFrames, 4'hF, 0, 0, 0, response, completed);
+            unlock_write();
+          end
+        end
+      join
+      if (kind != 0) begin
+        forget_config();
+        wait_lite_release();
+      end else
+        repeat (2) @(posedge core_clk);
+      read_frame_count(frames_in, frames_out);
+      if (kind != 0 && (frames_in !== 16'h0 || frames_out !== 16'h0))
+        report_error($sformatf("first read after %s: in %0d out %0d", kind == 1 ? "a register port reset" : "both resets",
+                               frames_in, frames_out));
+      wait_jobs(3000, "frame after a reset of the mix");
+      configure_now(id);
+      post_configured(id);
+      wait_jobs(3000, "frame after a reset of the mix");
+      read_frame_count(frames_in_seen, frames_out_seen);
+      take_frame_baseline();
+      $display("INFO reset mix round %0d: %s reset, lite_clk %0d, %0d cycles into the frame, access %0d after %0d, counts in %0d out %0d",
+               n, kind == 0 ? "core" : kind == 1 ? "lite" : "both", level, delay, access, access_delay, frames_in_seen,
+               frames_out_seen);
+    end
+  endtask
+
+  // Everything above that needs resets, after the locked reset tests
+  task automatic frame_count_resets(input int small_case, input int sof_mid_case);
+    read_frame_count(frames_in_seen, frames_out_seen);
+    take_frame_baseline();
+    frame_count_core_reset(small_case);
+    frame_count_lite_reset(small_case);
+    start_at_lite_release(sof_mid_case);
+    output_at_lite_release(small_case);
+    reset_at_output_head(small_case, 1, 1'b0);
+    reset_at_output_head(small_case, 4, 1'b0);
+    reset_at_output_head(small_case, 1, 1'b1);
+    reset_at_output_head(small_case, 4, 1'b1);
+    start_held_through_reset(small_case);
+    clear_meets_core_reset(small_case);
+    frame_count_reset_mix(small_case, 16);
+  endtask
diff -ruN a/tb/gpdm_tb_stream.svh b/tb/gpdm_tb_stream.svh
--- a/tb/gpdm_tb_stream.svh
+++ b/tb/gpdm_tb_stream.svh
@@ -218,7 +218,11 @@
   // Input stream driver. Inputs change on the falling edge of core_clk and
   // outputs are sampled on the rising edge, so no race can arise.
   task automatic stream_cycle(input bit valid, input logic [35:0] beat, output bit accepted);
-    @(negedge core_clk);
+    // A level wait, not an edge wait. After an idle cycle the driver's two
+    // quarter-period waits end in the time step of the falling edge when the
+    // period is a multiple of 4 ps, and an edge wait would then miss that edge
+    // whenever the clock generator has already run.
+    wait (core_clk === 1'b0);
     s_axis_tvalid = valid;
     s_axis_tuser = valid & beat[32];
     s_axis_tlast = valid & beat[33];
diff -ruN a/tb/gpdm_tb_tests.svh b/tb/gpdm_tb_tests.svh
--- a/tb/gpdm_tb_tests.svh
+++ b/tb/gpdm_tb_tests.svh
@@ -49,6 +49,7 @@
                              errors_expected, errors_open));
     check_parity_zero("end of run");
     reg_check(RegStatus, 32'h0, "STATUS at the end", 32'h0FFF_001F);
+    frame_count_end();
     $display("INFO %0d frames and %0d output beats checked", frames_checked, beats_checked);
     if (timed_frames > 0)
       $display("INFO latency within its limit by at least %0d cycles over %0d frames", latency_margin, timed_frames);
@@ -157,6 +158,7 @@
       0};
     int ids [Count];
     int joined;
+    int window_case;
     longint beats;
     beats = 0;
     for (int k = 0; k < Count; k++) begin
@@ -170,6 +172,7 @@
       post_job(ids[k], gaps[k], 1'b1, 0, -1, 1'b1);
     end
     status_probe(joined, 1000, 0, 3'b111, "STATUS while a frame runs in step with the flush");
+    count_in_step(joined);
     status_probe(joined, 7000, 0, 3'b001, "STATUS while a frame is open");
     status_probe(joined, 0, 1000, 3'b010, "STATUS while the flush runs alone");
     wait_jobs(2 * beats + 80000, "frames");
@@ -179,6 +182,11 @@
       if (job_offer_cycle[k] != job_last_in_cycle[k - 1] + gaps[k] + 1)
         report_error($sformatf("frame %0d offered %0d cycles after the previous one, not %0d", k,
                                job_offer_cycle[k] - job_last_in_cycle[k - 1] - 1, gaps[k]));
+
+    // FRAME_COUNT over the frames, then reads across one frame's in-flight window
+    check_jobs_counted("FRAME_COUNT after the frames");
+    load_case("w24_h6", window_case);
+    in_flight_window(window_case);
     finish_run();
   endtask
 
@@ -197,6 +205,7 @@
       beats += case_in_count[id];
     end
     start_run(6 * beats + 60000);
+    count_traffic_on = 1'b1;
     gap_percent = 15;
     gap_longest = 6;
     for (int k = 0; k < Count; k++) begin
@@ -208,6 +217,10 @@
     vary_ready_until_done(1200);
     wait_jobs(6 * beats + 40000, "backpressure");
     check_exercise(beats / 4, beats / 20);
+    count_traffic_on = 1'b0;
+    wait_register_port_idle();
+    load_case("w16_h4", id);
+    held_output_start(id);
     finish_run();
   endtask
 
@@ -249,6 +262,7 @@
     logic [5:0] flags;
     start_run(60000);
     load_case("w16_h4", clean);
+    check_jobs_counted("FRAME_COUNT after the reset");
 
     for (int k = 0; k < Count; k++) begin
       load_case(names[k], id);
@@ -261,6 +275,7 @@
       reg_check(RegErrors, {26'h0, flags}, {names[k], ", ERRORS after the case"});
       clear_errors_by_bit(flags, names[k]);
       errors_expected = '0;
+      check_jobs_counted({names[k], ", FRAME_COUNT after the case"});
     end
 
     // A frame that joins the flush and then stops for four FLUSH_TIMEOUTs is
@@ -276,11 +291,13 @@
     reg_check(RegErrors, 32'h1 << ErrAborted, "ERRORS after an abandoned frame", ~(32'h1 << ErrNoSof));
     reg_write(RegErrors, 32'h3F);
     reg_check(RegErrors, 32'h0, "ERRORS cleared after the abandoned frame");
+    check_jobs_counted("FRAME_COUNT after an abandoned frame");
 
     // A pause shorter than FLUSH_TIMEOUT keeps the frame
     post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, 64);
     post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, 5, 20, 64);
     wait_jobs(20000, "pause below the flush timeout");
+    check_jobs_counted("FRAME_COUNT after a pause below the flush timeout");
 
     // FLUSH_TIMEOUT 0 never abandons
     post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, 0);
@@ -288,6 +305,7 @@
     wait_jobs(20000, "flush timeout 0");
     wait_cycles(20);
     reg_check(RegErrors, 32'h0, "ERRORS after frames that paused in step");
+    check_jobs_counted("FRAME_COUNT after frames that paused in step");
 
     // Both sides of the timeout. The join may leave one beat in the input queue,
     // which shortens the pause behind it by a cycle, so a pause of FLUSH_TIMEOUT
@@ -298,6 +316,7 @@
       wait_jobs(20000, "pause of exactly FLUSH_TIMEOUT");
       wait_cycles(20);
       reg_check(RegErrors, 32'h0, $sformatf("ERRORS after a pause of exactly FLUSH_TIMEOUT %0d", timeouts[t]));
+      check_jobs_counted($sformatf("FRAME_COUNT after a pause of exactly FLUSH_TIMEOUT %0d", timeouts[t]));
 
       post_job(clean, 0, 1'b1, 0, -1, 1'b0, 1'b0, -1, 0, timeouts[t]);
       post_job(clean, 0, 1'b0, 0, -1, 1'b0, 1'b0, 5, timeouts[t] + 2, timeouts[t]);
@@ -307,6 +326,7 @@
       reg_check(RegErrors, 32'h1 << ErrAborted,
                 $sformatf("ERRORS after a pause of two cycles over FLUSH_TIMEOUT %0d", timeouts[t]));
       reg_write(RegErrors, 32'h3F);
+      check_jobs_counted($sformatf("FRAME_COUNT after a pause of two cycles over FLUSH_TIMEOUT %0d", timeouts[t]));
     end
     finish_run();
   endtask
@@ -682,6 +702,13 @@
     read_meets_write();
     clear_meets_set(id);
     check_all_config("at the end");
+
+    // FRAME_COUNT: lags, register map, clears that meet a count or a read
+    lag_sweep(id);
+    frame_count_registers();
+    clear_meets_input(id);
+    clear_meets_output(id);
+    read_meets_clear(id);
     finish_run();
   endtask
 
@@ -1075,14 +1102,17 @@
   task automatic test_resets();
     int small_case;
     int framed;
+    int sof_mid_case;
     load_case("w16_h4", small_case);
     load_case("border2", framed);
+    load_case("mal_sof_mid", sof_mid_case);
     start_run(120000, 1'b1);
     auto_config = 1'b0;
     core_reset_sweep(small_case);
     lite_reset_sweep(framed, small_case);
     both_resets(framed, small_case);
     reset_with_output_full(framed);
+    frame_count_resets(small_case, sof_mid_case);
     $display("INFO %0d frames in flight lost to core resets, %0d register transfers abandoned by lite resets",
              frames_lost_in_reset, abandoned_transfers);
     ready_mode = ReadyOn;
@@ -1111,6 +1141,8 @@
     gap_percent = 12;
     gap_longest = 5;
     traffic_on = 1'b1;
+    count_traffic_on = 1'b1;
+    count_traffic_clears = 1'b1;
     config_scramble = 1'b1;
     previous = -1;
     beats = 0;
@@ -1137,6 +1169,11 @@
     vary_ready_until_done(600);
     wait_jobs(8 * beats + 40000, "random");
     check_exercise(beats / 8, beats / 40);
+    count_traffic_on = 1'b0;
+    wait_register_port_idle();
+    check_frames_in_flight(0, "FRAME_COUNT after the random frames");
+    if (clears_seen == 0)
+      report_error("no clear of the frame counts during the random frames");
     config_scramble = 1'b0;
     $display("INFO %0d register accesses of random traffic", traffic_accesses);
     finish_run();
diff -ruN a/tb/gyulor_pdm_tb.sv b/tb/gyulor_pdm_tb.sv
--- a/tb/gyulor_pdm_tb.sv
+++ b/tb/gyulor_pdm_tb.sv
@@ -133,6 +133,7 @@
   logic [63:0] random_traffic = 64'hD1B54A32D192ED03;
   logic [63:0] random_test = 64'hABCDEF0123456789;
   logic [63:0] random_config = 64'h3C6EF372FE94F82B;
+  logic [63:0] random_frames = 64'h7F4A7C159E3779B9;
 
   function automatic int unsigned next_random(inout logic [63:0] state);
     state = state ^ (state << 13);
@@ -156,11 +157,13 @@
     random_traffic = random_traffic ^ (mix << 7);
     random_test = random_test ^ (mix >> 3);
     random_config = random_config ^ (mix << 11);
+    random_frames = random_frames ^ (mix >> 5);
     if (random_ready == 0) random_ready = 64'd1;
     if (random_input == 0) random_input = 64'd1;
     if (random_traffic == 0) random_traffic = 64'd1;
     if (random_test == 0) random_test = 64'd1;
     if (random_config == 0) random_config = 64'd1;
+    if (random_frames == 0) random_frames = 64'd1;
   endfunction
 
   // Clocks. lite_clk toggles on every core_clk rising edge, so its rising edges
@@ -180,6 +183,7 @@
 
   `include "gpdm_tb_stream.svh"
   `include "gpdm_tb_axil.svh"
+  `include "gpdm_tb_frames.svh"
   `include "gpdm_tb_tests.svh"
 
   initial begin : main
