// AXI4-Lite register file in the lite_clk domain. Write address and write data
// are taken independently and held, the register is written when both are held,
// and the response follows in the next cycle. A read address is taken while no
// read response is pending and its data are registered in the same cycle. The
// core's status, error flags and parity counters are read as ordinary paths,
// because lite_clk is the core clock divided by two.
module gpdm_regfile (
  input  logic              clk,
  input  logic              rst,

  // AXI4-Lite, only the address and data bits that a register uses
  input  logic [7:2]        s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [15:0]       s_axil_wdata,
  input  logic [1:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [7:2]        s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  // Configuration
  output logic [12:0]       cfg_width,
  output logic [12:0]       cfg_height,
  output logic [1:0]        cfg_border,
  output logic [13:0]       cfg_flat_threshold,
  output logic [10:0]       cfg_dolp_threshold,
  output logic [15:0]       cfg_flush_timeout,

  // Strobes, one lite_clk cycle each
  output logic              clear_parity,
  output logic [5:0]        clear_errors,
  output logic              inject_arm,

  // Core status
  input  logic              status_frame_open,
  input  logic              status_flushing,
  input  logic              status_in_step,
  input  logic              inject_armed,
  input  logic [5:0]        errors,
  input  logic [5:0][15:0]  parity_count,
  input  logic              mbist_done,
  input  logic              mbist_fail,
  input  logic [11:0]       mbist_failmap
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Word addresses
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] WIDTH = 6'h02;
  localparam logic [5:0] HEIGHT = 6'h03;
  localparam logic [5:0] BORDER = 6'h04;
  localparam logic [5:0] FLAT_THRESHOLD = 6'h05;
  localparam logic [5:0] DOLP_THRESHOLD = 6'h06;
  localparam logic [5:0] FLUSH_TIMEOUT = 6'h07;
  localparam logic [5:0] STATUS = 6'h08;
  localparam logic [5:0] ERRORS = 6'h09;
  localparam logic [5:0] PARITY_COUNT0 = 6'h10;
  localparam logic [5:0] PARITY_COUNT5 = 6'h15;

  localparam logic [31:0] ID_VALUE = 32'h4750_4401;

  logic        aw_held_q;
  logic [5:0]  aw_word_q;
  logic        w_held_q;
  logic [15:0] w_data_q;
  logic [1:0]  w_strb_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        aw_take;
  logic        w_take;
  logic        b_done;
  logic        ar_take;
  logic        r_done;
  logic        write_now;
  logic [15:0] write_mask;
  logic [15:0] write_value;
  logic [5:0]  read_word;
  logic [31:0] read_value;

  // Every ready and valid output is low while the reset is asserted
  assign s_axil_awready = !aw_held_q && !rst;
  assign s_axil_wready = !w_held_q && !rst;
  assign s_axil_bvalid = bvalid_q && !rst;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = !rvalid_q && !rst;
  assign s_axil_rvalid = rvalid_q && !rst;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign b_done = s_axil_bvalid && s_axil_bready;
  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign r_done = s_axil_rvalid && s_axil_rready;

  function automatic logic mapped(input logic [5:0] word);
    mapped = word <= ERRORS || (word >= PARITY_COUNT0 && word <= PARITY_COUNT5);
  endfunction

  // Write channels
  always_ff @(posedge clk) begin
    if (aw_take)
      aw_word_q <= s_axil_awaddr[7:2];
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
  end

  // The address and data stay held until the response is taken, so one of each
  // is outstanding at most.
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end
    else if (b_done) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
    end
    else begin
      if (aw_take)
        aw_held_q <= 1'b1;
      if (w_take)
        w_held_q <= 1'b1;
      if (write_now) begin
        bvalid_q <= 1'b1;
        bresp_q <= mapped(aw_word_q) ? OKAY : SLVERR;
      end
    end
  end

  assign write_now = aw_held_q && w_held_q && !bvalid_q;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      write_mask[lane*8 +: 8] = {8{w_strb_q[lane]}};
    end
  end

  assign write_value = w_data_q & write_mask;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_width <= 13'd4096;
      cfg_height <= 13'd4096;
      cfg_border <= 2'd0;
      cfg_flat_threshold <= 14'd64;
      cfg_dolp_threshold <= 11'd0;
      cfg_flush_timeout <= 16'd4096;
    end
    else if (write_now) begin
      if (aw_word_q == WIDTH)
        cfg_width <= cfg_width & ~write_mask[12:0] | write_value[12:0];
      if (aw_word_q == HEIGHT)
        cfg_height <= cfg_height & ~write_mask[12:0] | write_value[12:0];
      if (aw_word_q == BORDER)
        cfg_border <= cfg_border & ~write_mask[1:0] | write_value[1:0];
      if (aw_word_q == FLAT_THRESHOLD)
        cfg_flat_threshold <= cfg_flat_threshold & ~write_mask[13:0] | write_value[13:0];
      if (aw_word_q == DOLP_THRESHOLD)
        cfg_dolp_threshold <= cfg_dolp_threshold & ~write_mask[10:0] | write_value[10:0];
      if (aw_word_q == FLUSH_TIMEOUT)
        cfg_flush_timeout <= cfg_flush_timeout & ~write_mask[15:0] | write_value[15:0];
    end
  end

  // Strobes to the core
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_parity <= 1'b0;
      clear_errors <= 6'd0;
      inject_arm <= 1'b0;
    end
    else begin
      clear_parity <= write_now && aw_word_q == CONTROL && write_value[0];
      inject_arm <= write_now && aw_word_q == CONTROL && write_value[8];
      clear_errors <= write_now && aw_word_q == ERRORS ? write_value[5:0] : 6'd0;
    end
  end

  // Read data
  assign read_word = s_axil_araddr[7:2];

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ID: read_value = ID_VALUE;
      CONTROL: read_value[8] = inject_armed;
      WIDTH: read_value[12:0] = cfg_width;
      HEIGHT: read_value[12:0] = cfg_height;
      BORDER: read_value[1:0] = cfg_border;
      FLAT_THRESHOLD: read_value[13:0] = cfg_flat_threshold;
      DOLP_THRESHOLD: read_value[10:0] = cfg_dolp_threshold;
      FLUSH_TIMEOUT: read_value[15:0] = cfg_flush_timeout;
      STATUS: read_value = {4'd0, mbist_failmap, 11'd0, mbist_fail, mbist_done, status_in_step, status_flushing, status_frame_open};
      ERRORS: read_value[5:0] = errors;
      default: begin
        if (read_word >= PARITY_COUNT0 && read_word <= PARITY_COUNT5)
          read_value[15:0] = parity_count[read_word[2:0]];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
      rdata_q <= 32'd0;
    end
    else if (ar_take) begin
      rvalid_q <= 1'b1;
      rresp_q <= mapped(read_word) ? OKAY : SLVERR;
      rdata_q <= read_value;
    end
    else if (r_done) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
