// Stream window and macro accesses of a workload run, written to the file +activity_trace names
`timescale 1ns / 1ps

package gpdm_activity_trace;

  int file = 0;

  function automatic int handle();
    string path;
    if (file == 0) begin
      if (!$value$plusargs("activity_trace=%s", path))
        path = "activity_trace.txt";
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "cannot write the activity trace %s", path);
    end
    return file;
  endfunction

endpackage

// Clock period, first input beat, first output beat and last expected output beat. With
// +activity_stop the run ends three quarters of a period after the edge that takes the last output
// beat, so that an activity file started a quarter period before an edge spans whole cycles.
module gpdm_stream_probe (
  input logic core_clk,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic m_axis_tvalid,
  input logic m_axis_tready
);

  longint inputs = 0;
  longint outputs = 0;
  longint expected = 0;
  realtime last_edge = 0;
  realtime period = 0;

  initial begin
    if (!$value$plusargs("activity_outputs=%d", expected))
      expected = 0;
  end

  always @(posedge core_clk) begin
    if (last_edge > 0 && period == 0) begin
      period = $realtime - last_edge;
      $fdisplay(gpdm_activity_trace::handle(), "period %0d", longint'(period * 1000.0));
    end
    last_edge = $realtime;

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (inputs == 0)
        $fdisplay(gpdm_activity_trace::handle(), "first_input %0d", longint'($realtime * 1000.0));
      inputs++;
    end

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (outputs == 0)
        $fdisplay(gpdm_activity_trace::handle(), "first_output %0d", longint'($realtime * 1000.0));
      outputs++;
      if (outputs == expected) begin
        $fdisplay(gpdm_activity_trace::handle(), "last_output %0d inputs %0d outputs %0d",
                  longint'($realtime * 1000.0), inputs, outputs);
        if ($test$plusargs("activity_stop")) begin
          #(period * 0.75);
          $fflush(gpdm_activity_trace::handle());
          $finish;
        end
      end
    end
  end

endmodule

// Every enabled edge of one macro. An unknown enable is written as such.
module gpdm_access_probe (
  input logic clk,
  input logic ce_in
);

  always @(posedge clk) begin
    if (ce_in === 1'b1)
      $fdisplay(gpdm_activity_trace::handle(), "access %0d", longint'($realtime * 1000.0));
    else if (ce_in !== 1'b0)
      $fdisplay(gpdm_activity_trace::handle(), "unknown %0d", longint'($realtime * 1000.0));
  end

endmodule

bind gyulor_pdm gpdm_stream_probe u_stream_probe (
  .core_clk      (core_clk),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready)
);

bind fakeram_256x128 gpdm_access_probe u_access_probe (
  .clk   (clk),
  .ce_in (ce_in)
);
