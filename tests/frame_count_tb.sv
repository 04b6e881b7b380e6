// Unit testbench of the frame counters: wrap, clears that meet a count, resets
`timescale 1ns / 1ps

module frame_count_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        lite_rst = 1'b1;
  logic        clear = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic        head_valid = 1'b0;
  logic        head_sof = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic [15:0] frames_in;
  logic [15:0] frames_out;

  // The output head as the output FIFO presents it: the valid flag is gated by
  // the reset at the port, and the start-of-frame flag is not
  assign m_axis_tvalid = head_valid && !rst;
  assign m_axis_tuser = head_sof;

  gpdm_frame_count dut (
    .clk           (clk),
    .rst           (rst),
    .lite_rst      (lite_rst),
    .clear         (clear),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .head_valid    (head_valid),
    .frames_in     (frames_in),
    .frames_out    (frames_out)
  );

  always #0.5 clk = ~clk;

  int     error_count = 0;
  longint edge_count = 0;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", edge_count, message);
  endfunction

  function automatic int random_range(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return low + int'((random_state[63:32] ^ random_state[31:0]) % unsigned'(high - low + 1));
  endfunction

  // Output FIFO behind the head, one start-of-frame flag a beat
  bit     fifo [$];
  longint starts_taken = 0;

  always @(posedge clk) begin : output_head
    bit taken;
    edge_count <= edge_count + 1;
    taken = m_axis_tvalid && m_axis_tready;
    if (taken && head_sof)
      starts_taken++;
    if (rst) begin
      head_valid <= 1'b0;
      fifo.delete();
    end else if (!head_valid || taken) begin
      if (fifo.size() > 0) begin
        head_valid <= 1'b1;
        head_sof <= fifo.pop_front();
      end else
        head_valid <= 1'b0;
    end
  end

  task automatic push_frame(input int beats);
    fifo.push_back(1'b1);
    for (int i = 1; i < beats; i++)
      fifo.push_back(1'b0);
  endtask

  function automatic bit start_at_head();
    return head_valid && head_sof;
  endfunction

  // Inputs change on the falling edge
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic input_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tready = 1'b1;
    s_axis_tuser = 1'b0;
  endtask

  // One input start beat taken on the next rising edge
  task automatic input_start();
    s_axis_tvalid = 1'b1;
    s_axis_tready = 1'b1;
    s_axis_tuser = 1'b1;
    cycles(1);
    input_idle();
  endtask

  // Cycles with one or two of the three handshake terms high, which never count
  task automatic input_near_misses(input int count);
    int pattern;
    for (int i = 0; i < count; i++) begin
      pattern = random_range(0, 5);
      s_axis_tvalid = pattern inside {0, 1, 3};
      s_axis_tready = pattern inside {0, 2, 4};
      s_axis_tuser = pattern inside {1, 2, 5};
      cycles(1);
    end
    input_idle();
  endtask

  task automatic clear_pulse(input int length = 2);
    clear = 1'b1;
    cycles(length);
    clear = 1'b0;
  endtask

  // Waits until the head holds a start beat, with m_axis_tready low
  task automatic hold_start_at_head(input int beats);
    m_axis_tready = 1'b0;
    push_frame(beats);
    while (!start_at_head())
      cycles(1);
  endtask

  task automatic drain();
    m_axis_tready = 1'b1;
    while (fifo.size() > 0 || head_valid)
      cycles(1);
    m_axis_tready = 1'b0;
  endtask

  // Counts after every event has had time to reach them
  task automatic check_counts(input int expected_in, input int expected_out, input string what);
    logic [15:0] wanted_in;
    logic [15:0] wanted_out;
    wanted_in = 16'(expected_in);
    wanted_out = 16'(expected_out);
    cycles(6);
    if ($isunknown({frames_in, frames_out}) || frames_in !== wanted_in || frames_out !== wanted_out)
      report_error($sformatf("%s: in %0d out %0d, expected in %0d out %0d", what, frames_in, frames_out, wanted_in,
                             wanted_out));
  endtask

  task automatic lite_reset(input int length);
    lite_rst = 1'b1;
    cycles(length);
    lite_rst = 1'b0;
  endtask

  // Known counts: a register port reset, then the given start beats on each side
  task automatic set_counts(input int count_in, input int count_out);
    lite_reset(8);
    check_counts(0, 0, "after a register port reset");
    for (int i = 0; i < count_out; i++) begin
      push_frame(2);
      input_start();
    end
    drain();
    for (int i = count_out; i < count_in; i++)
      input_start();
    check_counts(count_in, count_out, "set up");
  endtask

  // A clear swept across an input start beat: the beat always stays on the input side
  task automatic clear_meets_input();
    for (int offset = -6; offset <= 6; offset++) begin
      set_counts(9, 4);
      fork
        begin
          cycles(8);
          input_start();
        end
        begin
          cycles(8 + offset);
          clear_pulse();
        end
      join
      check_counts(6, 0, $sformatf("clear %0d cycles from an input start beat", offset));
    end
  endtask

  // A clear swept across an output start beat: counted before the clear it is
  // taken off the input count, after it the output count reads 1. The outcome
  // must change exactly once across the sweep.
  task automatic clear_meets_output();
    bit after [17];
    int changes;
    string sweep;
    for (int offset = -8; offset <= 8; offset++) begin
      set_counts(9, 4);
      hold_start_at_head(3);
      fork
        begin
          cycles(8);
          m_axis_tready = 1'b1;
          cycles(1);
          m_axis_tready = 1'b0;
        end
        begin
          cycles(8 + offset);
          clear_pulse();
        end
      join
      drain();
      cycles(6);
      after[offset + 8] = frames_out == 16'd1;
      if (!((frames_in == 16'd4 && frames_out == 16'd0) || (frames_in == 16'd5 && frames_out == 16'd1)))
        report_error($sformatf("clear %0d cycles from an output start beat: in %0d out %0d", offset, frames_in, frames_out));
    end
    changes = 0;
    sweep = "";
    for (int offset = -8; offset <= 8; offset++) begin
      sweep = {sweep, after[offset + 8] ? "1" : "0"};
      if (offset > -8 && after[offset + 8] != after[offset + 7])
        changes++;
    end
    $display("INFO output count after a clear swept across an output start beat: %s", sweep);
    if (!after[0] || after[16] || changes != 1)
      report_error({"clear against an output start beat does not change its outcome once: ", sweep});
  endtask

  // A start beat swept across the end of a register port reset on each side. The
  // reset is high for eight edges. An input beat is counted only when it is taken
  // after the last of them, and an output beat, whose count lags one edge more,
  // when it is taken on the last of them or later.
  task automatic start_meets_lite_reset(input bit output_side);
    bit counted [13];
    string sweep;
    for (int offset = -6; offset <= 6; offset++) begin
      set_counts(3, 3);
      if (output_side)
        hold_start_at_head(2);
      fork
        lite_reset(8);
        begin
          cycles(8 + offset);
          if (output_side) begin
            m_axis_tready = 1'b1;
            cycles(1);
            m_axis_tready = 1'b0;
          end else
            input_start();
        end
      join
      drain();
      cycles(6);
      // Taken offset + 1 edges after the last edge of the reset
      counted[offset + 6] = (output_side ? frames_out : frames_in) == 16'd1;
      if ((output_side ? frames_in : frames_out) !== 16'd0 ||
          (output_side ? frames_out : frames_in) !== 16'(offset >= (output_side ? -1 : 0)))
        report_error($sformatf("%s start beat taken %0d edges after the last edge of a register port reset: in %0d out %0d",
                               output_side ? "output" : "input", offset + 1, frames_in, frames_out));
    end
    sweep = "";
    for (int offset = -6; offset <= 6; offset++)
      sweep = {sweep, counted[offset + 6] ? "1" : "0"};
    $display("INFO %s start beat swept across the end of a register port reset: %s", output_side ? "output" : "input",
             sweep);
  endtask

  // Core reset with an output start beat at the head, taken or not on the edge on which the reset asserts
  task automatic core_reset_at_head(input int length, input bit taken);
    set_counts(5, 4);
    hold_start_at_head(4);
    cycles(3);
    m_axis_tready = taken;
    cycles(1);
    rst = 1'b1;
    m_axis_tready = 1'b0;
    s_axis_tready = 1'b0;
    cycles(length);
    rst = 1'b0;
    input_idle();
    cycles(4);
    if (start_at_head() || fifo.size() != 0)
      report_error("output head not emptied by the core reset");
    m_axis_tready = 1'b1;
    check_counts(5, 4 + int'(taken), $sformatf("core reset of %0d cycles with the output start beat %s", length,
                                                 taken ? "taken as it asserted" : "at the head"));
    m_axis_tready = 1'b0;
  endtask

  // Start beat valid across a core reset and taken once ready rises
  task automatic start_held_through_core_reset();
    set_counts(2, 2);
    rst = 1'b1;
    s_axis_tready = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 1'b1;
    cycles(4);
    rst = 1'b0;
    cycles(2);
    s_axis_tready = 1'b1;
    cycles(1);
    input_idle();
    check_counts(3, 2, "start beat held valid across the end of a core reset");
  endtask

  initial begin : main
    // Power-up: the counts are known once the register port reset ends after the core reset
    input_idle();
    s_axis_tready = 1'b0;
    cycles(4);
    rst = 1'b0;
    s_axis_tready = 1'b1;
    cycles(4);
    lite_rst = 1'b0;
    check_counts(0, 0, "after power-up");

    // Counting on each side, with near misses on the input
    for (int i = 0; i < 20; i++) begin
      input_near_misses(random_range(0, 4));
      input_start();
    end
    input_near_misses(30);
    check_counts(20, 0, "input start beats among near misses");
    for (int i = 0; i < 12; i++)
      push_frame(random_range(2, 6));
    while (fifo.size() > 0 || head_valid) begin
      m_axis_tready = random_range(0, 2) != 0;
      cycles(1);
    end
    m_axis_tready = 1'b0;
    if (starts_taken != 12)
      report_error($sformatf("bench delivered %0d output start beats, not 12", starts_taken));
    check_counts(20, 12, "output start beats under random back-pressure");

    // Output start beat held 100 cycles at the head
    hold_start_at_head(3);
    cycles(100);
    check_counts(20, 12, "output start beat held at the head");
    drain();
    check_counts(20, 13, "held output start beat delivered");

    // Clears
    clear_pulse();
    check_counts(7, 0, "after a clear");
    clear_pulse();
    check_counts(7, 0, "after a second clear");
    push_frame(2);
    drain();
    check_counts(7, 1, "output start beat after a clear");
    clear_pulse(1);
    check_counts(6, 0, "after a one-cycle clear");
    clear_meets_input();
    clear_meets_output();

    // Output count above the input count: the clear leaves input minus output modulo 65,536
    set_counts(0, 0);
    hold_start_at_head(2);
    lite_reset(8);
    drain();
    check_counts(0, 1, "output start beat after a register port reset");
    clear_pulse();
    check_counts(65535, 0, "clear with the output count one above the input count");

    // Register port reset: both counts to 0, whatever meets it
    set_counts(30, 17);
    fork
      lite_reset(10);
      begin
        cycles(2);
        input_start();
        push_frame(2);
        drain();
        clear_pulse();
        input_start();
      end
    join
    check_counts(0, 0, "register port reset with start beats and a clear inside it");
    start_meets_lite_reset(1'b0);
    start_meets_lite_reset(1'b1);

    // Core reset keeps the counts
    set_counts(5, 4);
    rst = 1'b1;
    s_axis_tready = 1'b0;
    cycles(4);
    rst = 1'b0;
    input_idle();
    check_counts(5, 4, "core reset alone");
    core_reset_at_head(1, 1'b0);
    core_reset_at_head(4, 1'b0);
    core_reset_at_head(1, 1'b1);
    core_reset_at_head(4, 1'b1);
    start_held_through_core_reset();

    // A clear during a core reset acts as it would alone, and a register port reset wins over both
    set_counts(8, 3);
    rst = 1'b1;
    s_axis_tready = 1'b0;
    cycles(2);
    clear_pulse();
    cycles(2);
    rst = 1'b0;
    input_idle();
    check_counts(5, 0, "clear during a core reset");
    set_counts(8, 3);
    fork
      begin
        rst = 1'b1;
        s_axis_tready = 1'b0;
        cycles(4);
        rst = 1'b0;
        input_idle();
      end
      lite_reset(8);
      begin
        cycles(2);
        clear_pulse();
      end
    join
    check_counts(0, 0, "both resets and a clear together");

    // Wrap of both counts at 65,536
    set_counts(0, 0);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 1'b1;
    cycles(65535);
    input_idle();
    for (int i = 0; i < 65535; i++)
      push_frame(2);
    drain();
    check_counts(65535, 65535, "one start beat below the wrap");
    input_start();
    push_frame(2);
    drain();
    check_counts(0, 0, "both counts wrapped");
    input_start();
    push_frame(2);
    drain();
    check_counts(1, 1, "one start beat past the wrap");
    input_start();
    clear_pulse();
    check_counts(1, 0, "clear after the wrap");

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
