// Output stream FIFO of eight beats: the head register that drives m_axis and
// seven entries behind it. A push goes straight into the head register when
// the head is free and no entry is waiting, so a beat leaves one cycle after it
// is pushed. The stall register rises when the fill after this cycle's push
// and pop reaches eight, and the pipeline holds in every cycle that it is 1,
// so a push never finds the FIFO full.
module gpdm_axis_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         cg_test,
  input  logic         result_valid,
  input  logic         result_sof,
  input  logic         result_eol,
  input  logic [127:0] result_data,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         stall
);

  localparam int ENTRIES = 7;

  logic [ENTRIES-1:0] write_select_q;
  logic [ENTRIES-1:0] read_select_q;
  logic [2:0]         count_q;
  logic               head_valid_q;
  logic               stall_q;

  // Push and pop. m_axis_tready arrives late, so it only selects between
  // next states that are formed from registers alone.
  logic push;
  logic head_free;
  logic waiting;
  logic head_load;
  logic entry_write;
  logic entry_read;

  assign push        = result_valid && !stall_q;
  assign head_free   = !head_valid_q || m_axis_tready;
  assign waiting     = count_q != '0;
  assign head_load   = head_free && (waiting || push);
  assign entry_write = push && (waiting || !head_free);
  assign entry_read  = head_free && waiting;

  // Fill and stall
  logic [2:0] count_if_free;
  logic [2:0] count_if_held;
  logic       stall_if_held;

  assign count_if_free = count_q - 3'(waiting && !push);
  assign count_if_held = count_q + 3'(push);

  // A pop leaves at most seven beats, so only a held head can bring the fill to eight.
  assign stall_if_held = count_q == 3'(ENTRIES) || (count_q == 3'(ENTRIES - 1) && push);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select_q <= ENTRIES'(1);
      read_select_q  <= ENTRIES'(1);
      count_q        <= '0;
      head_valid_q   <= 1'b0;
      stall_q        <= 1'b0;
    end else begin
      if (entry_write) begin
        write_select_q <= {write_select_q[ENTRIES-2:0], write_select_q[ENTRIES-1]};
      end
      if (entry_read) begin
        read_select_q <= {read_select_q[ENTRIES-2:0], read_select_q[ENTRIES-1]};
      end
      count_q      <= head_free ? count_if_free : count_if_held;
      head_valid_q <= head_free ? (waiting || push) : 1'b1;
      stall_q      <= !head_free && stall_if_held;
    end
  end

  // No push into a full FIFO
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(entry_write && count_q == 3'(ENTRIES)));
    end
  end

  // Entries
  logic [129:0]              push_word;
  logic [ENTRIES-1:0][129:0] entry_selected;

  assign push_word = {result_eol, result_sof, result_data};

  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic         clk_entry;
    logic [129:0] data_q;

    gpdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && write_select_q[k]),
      .test_enable (cg_test),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data_q <= push_word;
    end

    assign entry_selected[k] = data_q & {130{read_select_q[k]}};
  end

  // Head register
  logic [129:0] entry_out;
  logic [129:0] head_next;
  logic         clk_head;
  logic [127:0] head_data_q;
  logic         head_sof_q;
  logic         head_eol_q;

  always_comb begin
    entry_out = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      entry_out = entry_out | entry_selected[k];
    end
  end

  assign head_next = waiting ? entry_out : push_word;

  gpdm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || rst),
    .test_enable (cg_test),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    head_data_q <= head_next[127:0];
  end

  always_ff @(posedge clk_head) begin
    if (rst) begin
      head_sof_q <= 1'b0;
      head_eol_q <= 1'b0;
    end else begin
      head_sof_q <= head_next[128];
      head_eol_q <= head_next[129];
    end
  end

  // Stream outputs
  assign m_axis_tdata  = head_data_q;
  assign m_axis_tvalid = head_valid_q && !rst;
  assign m_axis_tuser  = head_sof_q;
  assign m_axis_tlast  = head_eol_q;
  assign stall         = stall_q;

endmodule
