// Input stream queue ahead of the line buffer sequencer.
// Every accepted beat is written into a small queue together with the frame
// configuration as it stands in that cycle, so a start of frame keeps the
// configuration of its acceptance even while it waits in the queue for a flush.
// Ready comes from a register and falls when the queue could not take another
// beat in the next cycle, or while the sequencer holds the input.
module gpdm_axis_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        cg_test,

  // Input stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Configuration registers
  input  logic [12:0] cfg_width,
  input  logic [12:0] cfg_height,
  input  logic [1:0]  cfg_border,
  input  logic [13:0] cfg_flat_threshold,
  input  logic [10:0] cfg_dolp_threshold,

  // Queue head
  output logic        head_valid,
  output logic [23:0] head_pixels,
  output logic        head_sof,
  output logic        head_eol,
  output logic [10:0] head_words,
  output logic [12:0] head_height,
  output logic [1:0]  head_border,
  output logic [13:0] head_flat_threshold,
  output logic [10:0] head_dolp_threshold,
  output logic        head_clamped,
  input  logic        head_take,
  input  logic        hold
);

  // The queue has three entries rather than two. One holds the beat in flight,
  // one takes the beat accepted in a cycle of output stall that the registered
  // ready cannot foresee, and one absorbs the beat by which a start of frame
  // waits for a word boundary when it joins a flush, so ready stays high there.
  localparam int ENTRIES = 3;
  localparam int ENTRY_BITS = 78;

  logic [ENTRY_BITS-1:0] entry_d;
  logic [ENTRY_BITS-1:0] selected [ENTRIES];
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRIES-1:0]    write_slot_q;
  logic [ENTRIES-1:0]    read_slot_q;
  logic [1:0]            fill_q;
  logic [1:0]            fill_d;
  logic                  ready_q;
  logic                  push;
  logic                  pop;

  // Configuration clamp
  logic        width_small;
  logic        width_large;
  logic        height_small;
  logic        height_large;
  logic [10:0] words;
  logic [12:0] height;
  logic        clamped;

  assign width_small = cfg_width[12:4] == 9'd0;
  assign width_large = cfg_width[12] && cfg_width[11:0] != 12'd0;
  assign words = width_small ? 11'd4 : width_large ? 11'd1024 : cfg_width[12:2];

  assign height_small = cfg_height[12:2] == 11'd0;
  assign height_large = cfg_height[12] && cfg_height[11:0] != 12'd0;
  assign height = height_small ? 13'd4 : height_large ? 13'd4096 : cfg_height;

  assign clamped = width_small || width_large || cfg_width[1:0] != 2'd0 || height_small || height_large;

  assign entry_d = {clamped, cfg_dolp_threshold, cfg_flat_threshold, cfg_border, height, words,
                    s_axis_tlast, s_axis_tuser, s_axis_tdata[27:16], s_axis_tdata[11:0]};

  // Queue entries
  // The free entry at the write position follows the pins in every cycle, so
  // its gate depends on registers only and never on tvalid or on the take.
  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    gpdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot_q[slot] && fill_q != 2'd3),
      .test_enable (cg_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_d;
    end

    assign selected[slot] = entry_q & {ENTRY_BITS{read_slot_q[slot]}};
  end

  // Head select
  always_comb begin
    head = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      head = head | selected[slot];
    end
  end

  assign head_valid = fill_q != 2'd0;
  assign {head_clamped, head_dolp_threshold, head_flat_threshold, head_border, head_height, head_words,
          head_eol, head_sof, head_pixels} = head;

  // Fill and ready
  assign s_axis_tready = ready_q && !rst;
  assign push = s_axis_tvalid && s_axis_tready;
  assign pop = head_take;
  assign fill_d = fill_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= 3'b001;
      read_slot_q <= 3'b001;
      fill_q <= 2'd0;
      ready_q <= 1'b1;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[1:0], write_slot_q[2]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[1:0], read_slot_q[2]};
      end
      fill_q <= fill_d;
      ready_q <= fill_d != 2'd3 && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pop || head_valid);
      assert (!push || fill_q != 2'd3);
    end
  end

endmodule
