// Gyulor-PDM polarization demosaic and Stokes engine.
// Input beats enter the line buffer, which feeds the window one column pair of
// seven rows a beat, and the result pipeline runs from the window to the output
// FIFO. The whole pixel pipeline advances whenever the output FIFO is not
// stalled, and always while the core is in reset so that the reset reaches the
// gated registers. The register file runs on lite_clk and the rest on core_clk.
module gyulor_pdm #(
  parameter int EDGE_DIRECTIONS = 5
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  // Input stream
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,

  // Register port
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Test
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [15:0]  test_scan_in,
  output logic [15:0]  test_scan_out,
  input  logic         test_mbist_en,
  output logic         test_mbist_done,
  output logic         test_mbist_fail
);

  // Resets and test control
  logic core_rst;
  logic lite_rst;
  logic cg_test;
  logic macro_disable;

  gpdm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  gpdm_reset_sync u_lite_reset_sync (
    .clk       (lite_clk),
    .rst_n     (lite_rst_n),
    .test_mode (test_mode),
    .rst       (lite_rst)
  );

  gpdm_test_ctrl u_test_ctrl (
    .test_scan_en  (test_scan_en),
    .cg_test       (cg_test),
    .macro_disable (macro_disable)
  );

  // The flow stitches the scan chains
  assign test_scan_out = 16'd0;

  // Register file
  logic [12:0]      cfg_width;
  logic [12:0]      cfg_height;
  logic [1:0]       cfg_border;
  logic [13:0]      cfg_flat_threshold;
  logic [10:0]      cfg_dolp_threshold;
  logic [15:0]      cfg_flush_timeout;
  logic             clear_parity;
  logic [5:0]       clear_errors;
  logic             inject_arm;
  logic             status_frame_open;
  logic             status_flushing;
  logic             status_in_step;
  logic             inject_armed;
  logic [5:0]       errors;
  logic [5:0][15:0] parity_count;
  logic             mbist_done;
  logic             mbist_fail;
  logic [11:0]      mbist_failmap;

  gpdm_regfile u_regfile (
    .clk                (lite_clk),
    .rst                (lite_rst),
    .s_axil_awaddr      (s_axil_awaddr[7:2]),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata[15:0]),
    .s_axil_wstrb       (s_axil_wstrb[1:0]),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr[7:2]),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_border         (cfg_border),
    .cfg_flat_threshold (cfg_flat_threshold),
    .cfg_dolp_threshold (cfg_dolp_threshold),
    .cfg_flush_timeout  (cfg_flush_timeout),
    .clear_parity       (clear_parity),
    .clear_errors       (clear_errors),
    .inject_arm         (inject_arm),
    .status_frame_open  (status_frame_open),
    .status_flushing    (status_flushing),
    .status_in_step     (status_in_step),
    .inject_armed       (inject_armed),
    .errors             (errors),
    .parity_count       (parity_count),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_failmap      (mbist_failmap)
  );

  // Pipeline advance
  logic stall;
  logic advance;

  assign advance = !stall || core_rst;

  // Input stream
  logic        head_valid;
  logic [23:0] head_pixels;
  logic        head_sof;
  logic        head_eol;
  logic [10:0] head_words;
  logic [12:0] head_height;
  logic [1:0]  head_border;
  logic [13:0] head_flat_threshold;
  logic [10:0] head_dolp_threshold;
  logic        head_clamped;
  logic        head_take;
  logic        hold;

  gpdm_axis_in u_axis_in (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .cg_test             (cg_test),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_border          (cfg_border),
    .cfg_flat_threshold  (cfg_flat_threshold),
    .cfg_dolp_threshold  (cfg_dolp_threshold),
    .head_valid          (head_valid),
    .head_pixels         (head_pixels),
    .head_sof            (head_sof),
    .head_eol            (head_eol),
    .head_words          (head_words),
    .head_height         (head_height),
    .head_border         (head_border),
    .head_flat_threshold (head_flat_threshold),
    .head_dolp_threshold (head_dolp_threshold),
    .head_clamped        (head_clamped),
    .head_take           (head_take),
    .hold                (hold)
  );

  // Line buffer
  logic                mbist_active;
  logic [3:0][13:0]    bank_flat_threshold;
  logic [3:0][10:0]    bank_dolp_threshold;
  logic                beat;
  logic [7*2*12-1:0]   column;
  logic                out_valid;
  logic                out_sof;
  logic                out_eol;
  logic                out_row_odd;
  logic [1:0]          out_tag;
  logic [1:0]          above;
  logic [1:0]          below;
  logic [1:0]          left;
  logic [1:0]          right;
  logic [1:0]          border;
  logic [3:0]          mem_bank_ce;
  logic                mem_we;
  logic [7:0]          mem_addr;
  logic [383:0]        mem_wdata;
  logic [3:0][383:0]   mem_rdata;

  gpdm_line_buffer u_line_buffer (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .advance             (advance),
    .cg_test             (cg_test),
    .head_valid          (head_valid),
    .head_pixels         (head_pixels),
    .head_sof            (head_sof),
    .head_eol            (head_eol),
    .head_words          (head_words),
    .head_height         (head_height),
    .head_border         (head_border),
    .head_flat_threshold (head_flat_threshold),
    .head_dolp_threshold (head_dolp_threshold),
    .head_clamped        (head_clamped),
    .head_take           (head_take),
    .hold                (hold),
    .cfg_flush_timeout   (cfg_flush_timeout),
    .clear_parity        (clear_parity),
    .clear_errors        (clear_errors),
    .inject_arm          (inject_arm),
    .bank_flat_threshold (bank_flat_threshold),
    .bank_dolp_threshold (bank_dolp_threshold),
    .status_frame_open   (status_frame_open),
    .status_flushing     (status_flushing),
    .status_in_step      (status_in_step),
    .inject_armed        (inject_armed),
    .errors              (errors),
    .parity_count        (parity_count),
    .mbist_active        (mbist_active),
    .beat                (beat),
    .column              (column),
    .out_valid           (out_valid),
    .out_sof             (out_sof),
    .out_eol             (out_eol),
    .out_row_odd         (out_row_odd),
    .out_tag             (out_tag),
    .above               (above),
    .below               (below),
    .left                (left),
    .right               (right),
    .border              (border),
    .mem_bank_ce         (mem_bank_ce),
    .mem_we              (mem_we),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .mem_rdata           (mem_rdata)
  );

  // Macros and memory BIST. Bank b is macros 3b to 3b + 2, column 0 in the low bits.
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_addr;
  logic [127:0]       bist_wdata;
  logic [127:0]       bist_expect;
  logic               bist_compare;
  logic [11:0]        bist_error;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    for (genvar col = 0; col < 3; col++) begin : gen_column
      gpdm_sram_256x128 u_sram (
        .clk           (core_clk),
        .rst           (core_rst),
        .macro_disable (macro_disable),
        .ce            (mem_bank_ce[bank]),
        .we            (mem_we),
        .addr          (mem_addr),
        .wdata         (mem_wdata[col*128 +: 128]),
        .rdata         (mem_rdata[bank][col*128 +: 128]),
        .bist_active   (mbist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_expect   (bist_expect),
        .bist_compare  (bist_compare),
        .bist_error    (bist_error[bank*3 + col])
      );
    end
  end

  gpdm_mbist u_mbist (
    .clk           (core_clk),
    .rst           (core_rst),
    .request       (test_mbist_en),
    .mbist_active  (mbist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_compare  (bist_compare),
    .bist_error    (bist_error),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_failmap (mbist_failmap)
  );

  assign test_mbist_done = mbist_done;
  assign test_mbist_fail = mbist_fail;

  // Window
  logic [7*8*12-1:0] win;
  logic              win_valid;
  logic              win_sof;
  logic              win_eol;
  logic              win_row_odd;
  logic [1:0]        win_tag;

  gpdm_window u_window (
    .clk         (core_clk),
    .rst         (core_rst),
    .advance     (advance),
    .cg_test     (cg_test),
    .beat        (beat),
    .column      (column),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .out_row_odd (out_row_odd),
    .out_tag     (out_tag),
    .above       (above),
    .below       (below),
    .left        (left),
    .right       (right),
    .border      (border),
    .win         (win),
    .win_valid   (win_valid),
    .win_sof     (win_sof),
    .win_eol     (win_eol),
    .win_row_odd (win_row_odd),
    .win_tag     (win_tag)
  );

  // Guide and gradients
  logic                  guide_valid;
  logic                  guide_sof;
  logic                  guide_eol;
  logic                  guide_row_odd;
  logic [1:0]            guide_tag;
  logic [1:0][11:0]      guide_centre;
  logic [1:0][15:0]      guide_value;
  logic [1:0][7:0][17:0] guide_residual;
  logic [1:0][2:0][2:0]  gradient_direction;
  logic [1:0][2:0][13:0] gradient_min;
  logic [1:0][2:0][13:0] gradient_max;
  logic [13:0]           gradient_threshold;

  gpdm_guide u_guide (
    .clk            (core_clk),
    .rst            (core_rst),
    .advance        (advance),
    .cg_test        (cg_test),
    .win            (win),
    .win_valid      (win_valid),
    .win_sof        (win_sof),
    .win_eol        (win_eol),
    .win_row_odd    (win_row_odd),
    .win_tag        (win_tag),
    .guide_valid    (guide_valid),
    .guide_sof      (guide_sof),
    .guide_eol      (guide_eol),
    .guide_row_odd  (guide_row_odd),
    .guide_tag      (guide_tag),
    .guide_centre   (guide_centre),
    .guide_value    (guide_value),
    .guide_residual (guide_residual)
  );

  gpdm_gradient #(
    .EDGE_DIRECTIONS (EDGE_DIRECTIONS)
  ) u_gradient (
    .clk                (core_clk),
    .advance            (advance),
    .cg_test            (cg_test),
    .win                (win),
    .win_tag            (win_tag),
    .flat_threshold     (bank_flat_threshold),
    .gradient_direction (gradient_direction),
    .gradient_min       (gradient_min),
    .gradient_max       (gradient_max),
    .gradient_threshold (gradient_threshold)
  );

  // Interpolator and Stokes
  logic                  interp_valid;
  logic                  interp_sof;
  logic                  interp_eol;
  logic                  interp_row_odd;
  logic [1:0]            interp_tag;
  logic [1:0][11:0]      interp_centre;
  logic [1:0][2:0][11:0] interp_estimate;
  logic                  stokes_valid;
  logic                  stokes_sof;
  logic                  stokes_eol;
  logic [1:0]            stokes_tag;
  logic [1:0][12:0]      stokes_s0;
  logic [1:0][12:0]      stokes_s1;
  logic [1:0][12:0]      stokes_s2;

  gpdm_interpolator #(
    .EDGE_DIRECTIONS (EDGE_DIRECTIONS)
  ) u_interpolator (
    .clk                (core_clk),
    .rst                (core_rst),
    .advance            (advance),
    .cg_test            (cg_test),
    .guide_valid        (guide_valid),
    .guide_sof          (guide_sof),
    .guide_eol          (guide_eol),
    .guide_row_odd      (guide_row_odd),
    .guide_tag          (guide_tag),
    .guide_centre       (guide_centre),
    .guide_value        (guide_value),
    .guide_residual     (guide_residual),
    .gradient_direction (gradient_direction),
    .gradient_min       (gradient_min),
    .gradient_max       (gradient_max),
    .gradient_threshold (gradient_threshold),
    .interp_valid       (interp_valid),
    .interp_sof         (interp_sof),
    .interp_eol         (interp_eol),
    .interp_row_odd     (interp_row_odd),
    .interp_tag         (interp_tag),
    .interp_centre      (interp_centre),
    .interp_estimate    (interp_estimate)
  );

  gpdm_stokes u_stokes (
    .clk             (core_clk),
    .rst             (core_rst),
    .advance         (advance),
    .cg_test         (cg_test),
    .interp_valid    (interp_valid),
    .interp_sof      (interp_sof),
    .interp_eol      (interp_eol),
    .interp_row_odd  (interp_row_odd),
    .interp_tag      (interp_tag),
    .interp_centre   (interp_centre),
    .interp_estimate (interp_estimate),
    .stokes_valid    (stokes_valid),
    .stokes_sof      (stokes_sof),
    .stokes_eol      (stokes_eol),
    .stokes_tag      (stokes_tag),
    .stokes_s0       (stokes_s0),
    .stokes_s1       (stokes_s1),
    .stokes_s2       (stokes_s2)
  );

  // Degree and angle
  logic         result_valid;
  logic         result_sof;
  logic         result_eol;
  logic [127:0] result_data;

  gpdm_polarization u_polarization (
    .clk            (core_clk),
    .rst            (core_rst),
    .advance        (advance),
    .cg_test        (cg_test),
    .stokes_valid   (stokes_valid),
    .stokes_sof     (stokes_sof),
    .stokes_eol     (stokes_eol),
    .stokes_tag     (stokes_tag),
    .stokes_s0      (stokes_s0),
    .stokes_s1      (stokes_s1),
    .stokes_s2      (stokes_s2),
    .dolp_threshold (bank_dolp_threshold),
    .result_valid   (result_valid),
    .result_sof     (result_sof),
    .result_eol     (result_eol),
    .result_data    (result_data)
  );

  // Output stream
  gpdm_axis_out u_axis_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .cg_test       (cg_test),
    .result_valid  (result_valid),
    .result_sof    (result_sof),
    .result_eol    (result_eol),
    .result_data   (result_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .stall         (stall)
  );

endmodule
