diff -ruN a/rtl/gpdm_axis_out.sv b/rtl/gpdm_axis_out.sv
--- a/rtl/gpdm_axis_out.sv
+++ b/rtl/gpdm_axis_out.sv
@@ -17,6 +17,7 @@
   output logic         m_axis_tvalid,
   output logic         m_axis_tuser,
   output logic         m_axis_tlast,
+  output logic         head_valid,
   output logic         stall
 );
 
@@ -149,6 +150,7 @@
   assign m_axis_tvalid = head_valid_q && !rst;
   assign m_axis_tuser  = head_sof_q;
   assign m_axis_tlast  = head_eol_q;
+  assign head_valid    = head_valid_q;
   assign stall         = stall_q;
 
 endmodule
diff -ruN a/rtl/gpdm_frame_count.sv b/rtl/gpdm_frame_count.sv
--- a/rtl/gpdm_frame_count.sv
+++ b/rtl/gpdm_frame_count.sv
@@ -0,0 +1,112 @@
+// Frame counters of FRAME_COUNT, in the core_clk domain. One counts the
+// start-of-frame beats that the input port accepts, the other those that the
+// output port delivers. The counts keep their values through the core reset,
+// which is the reset that loses frames, and clear on the register port's reset.
+// A clear request keeps the frames in flight: the input count becomes input
+// minus output and the output count 0.
+(* keep_hierarchy *)
+module gpdm_frame_count (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        lite_rst,
+  input  logic        clear,
+
+  // Port-side stream handshakes, after their reset gates
+  input  logic        s_axis_tvalid,
+  input  logic        s_axis_tready,
+  input  logic        s_axis_tuser,
+  input  logic        m_axis_tvalid,
+  input  logic        m_axis_tuser,
+  input  logic        head_valid,
+
+  output logic [15:0] frames_in,
+  output logic [15:0] frames_out
+);
+
+  logic in_event_q;
+  logic out_head_q;
+  logic out_event_q;
+  logic out_gone;
+  logic lite_rst_q;
+
+  // Events
+  // m_axis_tready arrives late, so the output event is read from the head
+  // register instead: a start-of-frame beat that is valid at the port in one
+  // cycle and gone from the head in the next has been taken. A reset empties
+  // the head without a transfer, and out_head_q is clear after every reset cycle.
+  assign out_gone = !(head_valid && m_axis_tuser);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      in_event_q <= 1'b0;
+      out_head_q <= 1'b0;
+    end else begin
+      in_event_q <= s_axis_tvalid && s_axis_tready && s_axis_tuser;
+      out_head_q <= m_axis_tvalid && m_axis_tuser;
+    end
+  end
+
+  // A beat taken on the edge at which the reset asserts has left the block, so
+  // its event is kept.
+  always_ff @(posedge clk) begin
+    out_event_q <= out_head_q && out_gone;
+  end
+
+  // Counters
+  // frames_diff follows input minus output, so a clear only selects it and needs
+  // no subtraction. clear comes from a lite_clk register and lasts two core_clk
+  // cycles, and a clear gives the same counts when it acts twice. Each count
+  // moves by one at most in a cycle. Each bit of a step takes its carry from all
+  // the bits below it at once, because adders or a chain of carry terms came out
+  // of synthesis as ripple chains that miss the period.
+  function automatic logic [15:0] step_up(input logic [15:0] value);
+    logic [15:0] below;
+    for (int index = 0; index < 16; index++) begin
+      below = (16'd1 << index) - 16'd1;
+      step_up[index] = value[index] ^ (&(value | ~below));
+    end
+  endfunction
+
+  function automatic logic [15:0] step_down(input logic [15:0] value);
+    logic [15:0] below;
+    for (int index = 0; index < 16; index++) begin
+      below = (16'd1 << index) - 16'd1;
+      step_down[index] = value[index] ^ !(|(value & below));
+    end
+  endfunction
+
+  logic [15:0] frames_diff;
+  logic [15:0] in_next;
+  logic [15:0] out_next;
+  logic [15:0] diff_next;
+
+  assign in_next = in_event_q ? step_up(frames_in) : frames_in;
+  assign out_next = out_event_q ? step_up(frames_out) : frames_out;
+
+  always_comb begin
+    diff_next = frames_diff;
+    if (in_event_q && !out_event_q)
+      diff_next = step_up(frames_diff);
+    if (out_event_q && !in_event_q)
+      diff_next = step_down(frames_diff);
+  end
+
+  // The register port's reset is taken into this domain first, so that the
+  // counters see it from one register and not from the end of its reset tree.
+  always_ff @(posedge clk) begin
+    lite_rst_q <= lite_rst;
+  end
+
+  always_ff @(posedge clk) begin
+    if (lite_rst_q) begin
+      frames_in <= 16'd0;
+      frames_out <= 16'd0;
+      frames_diff <= 16'd0;
+    end else begin
+      frames_in <= clear ? diff_next : in_next;
+      frames_out <= clear ? 16'd0 : out_next;
+      frames_diff <= diff_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/gpdm_frame_register.sv b/rtl/gpdm_frame_register.sv
--- a/rtl/gpdm_frame_register.sv
+++ b/rtl/gpdm_frame_register.sv
@@ -0,0 +1,76 @@
+// FRAME_COUNT and CONTROL[1] of the register file, in the lite_clk domain. It
+// takes the next values of the read data and response registers as release 2.0
+// forms them and changes them for FRAME_COUNT and the ID revision, so that the
+// register file's own decode stays as it was. It also holds the clear request
+// to the frame counters.
+(* keep_hierarchy *)
+module gpdm_frame_register (
+  input  logic        clk,
+  input  logic        rst,
+
+  // Register file state
+  input  logic [7:2]  s_axil_araddr,
+  input  logic        s_axil_arvalid,
+  input  logic        rvalid_q,
+  input  logic        bvalid_q,
+  input  logic        aw_held_q,
+  input  logic        w_held_q,
+  input  logic [5:0]  aw_word_q,
+  input  logic        w_data_q,
+  input  logic        w_strb_q,
+
+  // Next values without FRAME_COUNT
+  input  logic [31:0] rdata_base,
+  input  logic [1:0]  rresp_base,
+  input  logic [1:0]  bresp_base,
+  output logic [31:0] rdata_d,
+  output logic [1:0]  rresp_d,
+  output logic [1:0]  bresp_d,
+
+  input  logic [15:0] frames_in,
+  input  logic [15:0] frames_out,
+  output logic        clear_frames
+);
+
+  localparam logic [1:0] OKAY = 2'd0;
+  localparam logic [5:0] ID = 6'h00;
+  localparam logic [5:0] CONTROL = 6'h01;
+  localparam logic [5:0] FRAME_COUNT = 6'h0A;
+  localparam logic [7:0] REVISION = 8'h02;
+
+  logic read_take;
+  logic write_now;
+  logic frames_read;
+  logic id_read;
+  logic frames_write;
+
+  assign read_take = s_axil_arvalid && !rvalid_q && !rst;
+  assign write_now = aw_held_q && w_held_q && !bvalid_q && !rst;
+
+  assign frames_read = read_take && s_axil_araddr == FRAME_COUNT;
+  assign id_read = read_take && s_axil_araddr == ID;
+
+  // bvalid_q is clear whenever a write is due, so no response is being taken
+  assign frames_write = write_now && aw_word_q == FRAME_COUNT;
+
+  // Read data and responses
+  always_comb begin
+    rdata_d = rdata_base;
+    if (frames_read)
+      rdata_d = {frames_out, frames_in};
+    if (id_read)
+      rdata_d[7:0] = REVISION;
+  end
+
+  assign rresp_d = frames_read ? OKAY : rresp_base;
+  assign bresp_d = frames_write ? OKAY : bresp_base;
+
+  // Clear request, one lite_clk cycle
+  always_ff @(posedge clk) begin
+    if (rst)
+      clear_frames <= 1'b0;
+    else
+      clear_frames <= write_now && aw_word_q == CONTROL && w_data_q && w_strb_q;
+  end
+
+endmodule
diff -ruN a/rtl/gpdm_regfile.sv b/rtl/gpdm_regfile.sv
--- a/rtl/gpdm_regfile.sv
+++ b/rtl/gpdm_regfile.sv
@@ -49,7 +49,12 @@
   input  logic [5:0][15:0]  parity_count,
   input  logic              mbist_done,
   input  logic              mbist_fail,
-  input  logic [11:0]       mbist_failmap
+  input  logic [11:0]       mbist_failmap,
+
+  // Frame counters
+  input  logic [15:0]       frames_in,
+  input  logic [15:0]       frames_out,
+  output logic              clear_frames
 );
 
   localparam logic [1:0] OKAY = 2'd0;
@@ -69,6 +74,7 @@
   localparam logic [5:0] PARITY_COUNT0 = 6'h10;
   localparam logic [5:0] PARITY_COUNT5 = 6'h15;
 
+  // The frame register replaces the revision byte
   localparam logic [31:0] ID_VALUE = 32'h4750_4401;
 
   logic        aw_held_q;
@@ -92,6 +98,12 @@
   logic [15:0] write_value;
   logic [5:0]  read_word;
   logic [31:0] read_value;
+  logic [1:0]  bresp_base;
+  logic [1:0]  rresp_base;
+  logic [31:0] rdata_base;
+  logic [1:0]  bresp_d;
+  logic [1:0]  rresp_d;
+  logic [31:0] rdata_d;
 
   // Every ready and valid output is low while the reset is asserted
   assign s_axil_awready = !aw_held_q && !rst;
@@ -130,7 +142,6 @@
       aw_held_q <= 1'b0;
       w_held_q <= 1'b0;
       bvalid_q <= 1'b0;
-      bresp_q <= OKAY;
     end
     else if (b_done) begin
       aw_held_q <= 1'b0;
@@ -142,13 +153,25 @@
         aw_held_q <= 1'b1;
       if (w_take)
         w_held_q <= 1'b1;
-      if (write_now) begin
+      if (write_now)
         bvalid_q <= 1'b1;
-        bresp_q <= mapped(aw_word_q) ? OKAY : SLVERR;
-      end
     end
   end
 
+  // The response registers take their next values from the frame register, which
+  // changes them for FRAME_COUNT ahead of the registers.
+  always_comb begin
+    bresp_base = bresp_q;
+    if (rst)
+      bresp_base = OKAY;
+    else if (!b_done && write_now)
+      bresp_base = mapped(aw_word_q) ? OKAY : SLVERR;
+  end
+
+  always_ff @(posedge clk) begin
+    bresp_q <= bresp_d;
+  end
+
   assign write_now = aw_held_q && w_held_q && !bvalid_q;
 
   always_comb begin
@@ -223,19 +246,54 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst)
       rvalid_q <= 1'b0;
-      rresp_q <= OKAY;
-      rdata_q <= 32'd0;
-    end
-    else if (ar_take) begin
+    else if (ar_take)
       rvalid_q <= 1'b1;
-      rresp_q <= mapped(read_word) ? OKAY : SLVERR;
-      rdata_q <= read_value;
-    end
-    else if (r_done) begin
+    else if (r_done)
       rvalid_q <= 1'b0;
+  end
+
+  always_comb begin
+    rresp_base = rresp_q;
+    rdata_base = rdata_q;
+    if (rst) begin
+      rresp_base = OKAY;
+      rdata_base = 32'd0;
+    end
+    else if (ar_take) begin
+      rresp_base = mapped(read_word) ? OKAY : SLVERR;
+      rdata_base = read_value;
     end
   end
 
+  always_ff @(posedge clk) begin
+    rresp_q <= rresp_d;
+    rdata_q <= rdata_d;
+  end
+
+  // FRAME_COUNT and the frame counters' clear
+  gpdm_frame_register u_frame_register (
+    .clk            (clk),
+    .rst            (rst),
+    .s_axil_araddr  (s_axil_araddr),
+    .s_axil_arvalid (s_axil_arvalid),
+    .rvalid_q       (rvalid_q),
+    .bvalid_q       (bvalid_q),
+    .aw_held_q      (aw_held_q),
+    .w_held_q       (w_held_q),
+    .aw_word_q      (aw_word_q),
+    .w_data_q       (w_data_q[1]),
+    .w_strb_q       (w_strb_q[0]),
+    .rdata_base     (rdata_base),
+    .rresp_base     (rresp_base),
+    .bresp_base     (bresp_base),
+    .rdata_d        (rdata_d),
+    .rresp_d        (rresp_d),
+    .bresp_d        (bresp_d),
+    .frames_in      (frames_in),
+    .frames_out     (frames_out),
+    .clear_frames   (clear_frames)
+  );
+
 endmodule
diff -ruN a/rtl/gyulor_pdm.sv b/rtl/gyulor_pdm.sv
--- a/rtl/gyulor_pdm.sv
+++ b/rtl/gyulor_pdm.sv
@@ -104,6 +104,9 @@
   logic             mbist_done;
   logic             mbist_fail;
   logic [11:0]      mbist_failmap;
+  logic [15:0]      frames_in;
+  logic [15:0]      frames_out;
+  logic             clear_frames;
 
   gpdm_regfile u_regfile (
     .clk                (lite_clk),
@@ -142,7 +145,10 @@
     .parity_count       (parity_count),
     .mbist_done         (mbist_done),
     .mbist_fail         (mbist_fail),
-    .mbist_failmap      (mbist_failmap)
+    .mbist_failmap      (mbist_failmap),
+    .frames_in          (frames_in),
+    .frames_out         (frames_out),
+    .clear_frames       (clear_frames)
   );
 
   // Pipeline advance
@@ -469,6 +475,7 @@
   logic         result_sof;
   logic         result_eol;
   logic [127:0] result_data;
+  logic         out_head_valid;
 
   gpdm_polarization u_polarization (
     .clk            (core_clk),
@@ -503,7 +510,24 @@
     .m_axis_tready (m_axis_tready),
     .m_axis_tuser  (m_axis_tuser),
     .m_axis_tlast  (m_axis_tlast),
+    .head_valid    (out_head_valid),
     .stall         (stall)
   );
 
+  // Frame counters
+  gpdm_frame_count u_frame_count (
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .lite_rst      (lite_rst),
+    .clear         (clear_frames),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tready (s_axis_tready),
+    .s_axis_tuser  (s_axis_tuser),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tuser  (m_axis_tuser),
+    .head_valid    (out_head_valid),
+    .frames_in     (frames_in),
+    .frames_out    (frames_out)
+  );
+
 endmodule
