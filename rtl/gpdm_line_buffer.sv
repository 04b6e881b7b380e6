// Line buffer sequencer, with the macro request, the read and write-back paths,
// parity and the column feed for the window. Every beat, an input pair or a
// flush pair, issues one macro access in the next cycle: the first beat of a
// word reads the next word, the second writes its own word back shifted by one
// line with the four new pixels in slot 0. We keep one set of counters for the
// frame being input and one for the frame whose flush is running, so a frame of
// the same width can run in step with the flush, and the output pair's codes
// come from the flush counters while a flush runs.
module gpdm_line_buffer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,
  input  logic                 cg_test,

  // Input queue head
  input  logic                 head_valid,
  input  logic [23:0]          head_pixels,
  input  logic                 head_sof,
  input  logic                 head_eol,
  input  logic [10:0]          head_words,
  input  logic [12:0]          head_height,
  input  logic [1:0]           head_border,
  input  logic [13:0]          head_flat_threshold,
  input  logic [10:0]          head_dolp_threshold,
  input  logic                 head_clamped,
  output logic                 head_take,
  output logic                 hold,

  // Register file
  input  logic [15:0]          cfg_flush_timeout,
  input  logic                 clear_parity,
  input  logic [5:0]           clear_errors,
  input  logic                 inject_arm,
  output logic [3:0][13:0]     bank_flat_threshold,
  output logic [3:0][10:0]     bank_dolp_threshold,
  output logic                 status_frame_open,
  output logic                 status_flushing,
  output logic                 status_in_step,
  output logic                 inject_armed,
  output logic [5:0]           errors,
  output logic [5:0][15:0]     parity_count,

  // Memory BIST
  input  logic                 mbist_active,

  // Column feed
  output logic                 beat,
  output logic [7*2*12-1:0]    column,
  output logic                 out_valid,
  output logic                 out_sof,
  output logic                 out_eol,
  output logic                 out_row_odd,
  output logic [1:0]           out_tag,
  output logic [1:0]           above,
  output logic [1:0]           below,
  output logic [1:0]           left,
  output logic [1:0]           right,
  output logic [1:0]           border,

  // Macro request
  output logic [3:0]           mem_bank_ce,
  output logic                 mem_we,
  output logic [7:0]           mem_addr,
  output logic [383:0]         mem_wdata,
  input  logic [3:0][383:0]    mem_rdata
);

  localparam int WORD_BITS = 312;
  localparam int SLOT_BITS = 52;

  localparam int NO_SOF = 0;
  localparam int SOF_MID = 1;
  localparam int TLAST_EARLY = 2;
  localparam int TLAST_MISSING = 3;
  localparam int ABORTED = 4;
  localparam int CLAMPED = 5;

  // A frame position is the place of the frame's next beat:
  // {pair[10:0], pair_last, row_odd, rows_done[2:0], rows_left[12:0]}, where
  // rows_done is the row saturated at 7 and rows_left is HEIGHT + 3 - row.
  // rows_left starts at HEIGHT and counts from row 3 on, which spares an adder
  // behind the queue head, and nothing reads it in rows 0 to 2. It changes at
  // most once a line, so its decrement comes from a register, one cycle ahead.
  localparam int POSITION_BITS = 29;

  function automatic logic [POSITION_BITS-1:0] step_position(input logic [POSITION_BITS-1:0] position,
                                                            input logic [12:0] rows_left_less1,
                                                            input logic [10:0] pairs_less2);
    logic [10:0] pair;
    logic        pair_last;
    logic        row_odd;
    logic [2:0]  rows_done;
    logic [12:0] rows_left;
    {pair, pair_last, row_odd, rows_done, rows_left} = position;
    if (pair_last) begin
      step_position = {11'd0, 1'b0, !row_odd, rows_done == 3'd7 ? 3'd7 : rows_done + 3'd1,
                       rows_done >= 3'd3 ? rows_left_less1 : rows_left};
    end else begin
      step_position = {pair + 11'd1, pair == pairs_less2, row_odd, rows_done, rows_left};
    end
  endfunction

  // Codes of the output pair completed by the beat at this position:
  // {valid, sof, eol, row_odd, above[1:0], below[1:0], left[1:0], right[1:0]}.
  // Pairs 0 and 1 of a row complete the last two pairs of the row four above,
  // every other pair j completes pair j - 2 of the row three above.
  function automatic logic [11:0] pair_codes(input logic [10:0] pair, input logic row_odd,
                                             input logic [2:0] rows_done, input logic [12:0] rows_left);
    logic        line_head;
    logic        pair_is0;
    logic        pair_is1;
    logic        pair_is2;
    logic        pair_is3;
    logic        few_left;
    logic        valid;
    logic        output_odd;
    logic [1:0]  rows_above;
    logic [1:0]  rows_below;
    logic [1:0]  columns_left;
    logic [1:0]  columns_right;
    line_head = pair[10:1] == 10'd0;
    pair_is0 = line_head && !pair[0];
    pair_is1 = line_head && pair[0];
    pair_is2 = pair[10:2] == 9'd0 && pair[1:0] == 2'd2;
    pair_is3 = pair[10:2] == 9'd0 && pair[1:0] == 2'd3;
    few_left = rows_left[12:2] == 11'd0;
    if (line_head) begin
      valid = rows_done[2];
      rows_above = rows_done[1:0];
      rows_below = few_left ? rows_left[1:0] : 2'd3;
      output_odd = row_odd;
    end else begin
      valid = rows_done >= 3'd3 && rows_left != 13'd0;
      rows_above = rows_done >= 3'd6 ? 2'd3 : rows_done[1:0] + 2'd1;
      rows_below = few_left ? rows_left[1:0] - 2'd1 : 2'd3;
      output_odd = !row_odd;
    end
    columns_left = pair_is2 ? 2'd0 : pair_is3 ? 2'd2 : 2'd3;
    columns_right = pair_is1 ? 2'd0 : pair_is0 ? 2'd2 : 2'd3;
    pair_codes = {valid, pair_is2 && rows_done == 3'd3, pair_is1, output_odd,
                  rows_above, rows_below, columns_left, columns_right};
  endfunction

  // Slots that hold rows of the frame, from its own position
  function automatic logic [5:0] input_slots(input logic [2:0] rows_done);
    for (int slot = 0; slot < 6; slot++) begin
      input_slots[slot] = rows_done > slot[2:0];
    end
  endfunction

  // Slots that hold rows 0 .. HEIGHT - 1 of a flushing frame
  function automatic logic [5:0] flush_slots(input logic [2:0] rows_done, input logic [12:0] rows_left);
    flush_slots = input_slots(rows_done);
    flush_slots[0] = flush_slots[0] && rows_left >= 13'd3;
    flush_slots[1] = flush_slots[1] && rows_left >= 13'd2;
    flush_slots[2] = flush_slots[2] && rows_left != 13'd0;
  endfunction

  function automatic logic [12:0] with_parity(input logic [11:0] value);
    with_parity = {~^value, value};
  endfunction

  // Sequencer state
  logic        phase_q;
  logic [9:0]  word_q;
  logic [9:0]  next_word_q;
  logic        next_word_last_q;
  logic [10:0] words_q;
  logic [9:0]  words_less2_q;
  logic [10:0] pairs_less2_q;
  logic [1:0]  tag_q;
  logic        discard_q;
  logic [7:0]  pause_low_q;
  logic [7:0]  pause_high_q;

  // Frame counters
  logic                     input_open_q;
  logic [POSITION_BITS-1:0] input_position_q;
  logic [POSITION_BITS-1:0] input_position_next;
  logic [12:0]              input_rows_less1_q;
  logic [1:0]               input_tag_q;
  logic [1:0]               input_border_q;
  logic                     flush_q;
  logic [POSITION_BITS-1:0] flush_position_q;
  logic [POSITION_BITS-1:0] flush_position_next;
  logic [12:0]              flush_rows_less1_q;
  logic [1:0]               flush_tag_q;
  logic [1:0]               flush_border_q;
  logic                     input_pair_last;
  logic [2:0]               input_rows_done;
  logic [2:0]               flush_rows_done;
  logic [12:0]              flush_rows_left;
  logic                     input_last;
  logic                     flush_last;

  // Beat decision
  logic ready;
  logic width_same;
  logic head_starts;
  logic frame_case;
  logic join_case;
  logic start_case;
  logic resize_case;
  logic drop_case;
  logic flush_case;
  logic pause_case;
  logic pixel_ready;
  logic beat_ready;
  logic beat_now;
  logic frame_beat;
  logic frame_start;
  logic frame_step;
  logic flush_step;
  logic abandon;
  logic read_issue;
  logic write_issue;
  logic [9:0] access_word;

  // Data path
  logic                  stage_clk;
  logic                  read_clk;
  logic                  word_clk;
  logic                  write_clk;
  logic [3:0]            read_bank_q;
  logic [WORD_BITS-1:0]  read_word_q;
  logic [WORD_BITS-1:0]  current_word_q;
  logic [WORD_BITS-1:0]  source_word;
  logic                  copy_pending_q;
  logic [25:0]           even_pixels_q;
  logic [23:0]           beat_pixels;
  logic [SLOT_BITS-1:0]  new_slot;
  logic                  inject_now;
  logic [WORD_BITS-1:0]  write_word_q;

  // Stage after the decision
  logic                  stage_valid_q;
  logic                  stage_even_q;
  logic [23:0]           stage_pixels_q;
  logic [11:0]           stage_codes_q;
  logic [1:0]            stage_tag_q;
  logic [1:0]            stage_border_q;
  logic [5:0]            stage_check_q;
  logic [11:0]           beat_codes;
  logic [5:0]            beat_check;
  logic [5:0]            read_fails;
  logic [5:0]            current_fails_q;
  logic [5:0]            source_fails;
  logic [5:0]            parity_error_q;
  logic                  beat_q;
  logic [7*2*12-1:0]     column_d;

  // Register file side
  logic       arm_seen_q;
  logic       inject_armed_q;
  logic [5:0] errors_q;
  logic [5:0] error_set;
  logic [5:0] clear_seen_q;

  // Sequencer readiness
  // After reset, after memory BIST and on a width change the pointer returns
  // to word 0 with no read: the first word of a frame that starts from idle
  // holds no line of that frame, so its stale contents are never used.
  assign ready = !mbist_active;

  // Frame counters in use
  assign input_position_next = step_position(input_position_q, input_rows_less1_q, pairs_less2_q);
  assign flush_position_next = step_position(flush_position_q, flush_rows_less1_q, pairs_less2_q);

  always_ff @(posedge clk) begin
    input_rows_less1_q <= input_position_q[12:0] - 13'd1;
    flush_rows_less1_q <= flush_position_q[12:0] - 13'd1;
  end

  assign input_pair_last = input_position_q[17];
  assign input_rows_done = input_position_q[15:13];
  assign flush_rows_done = flush_position_q[15:13];
  assign flush_rows_left = flush_position_q[12:0];
  assign input_last = input_pair_last && input_rows_done >= 3'd3 && input_position_q[12:0] == 13'd4;
  assign flush_last = flush_rows_left == 13'd0 && flush_position_q[28:18] == 11'd1;

  // Beat decision
  // A start of frame joins a running flush only on the first beat of a word,
  // so it may wait one flush beat here. A different width waits for the flush
  // to end and then restarts the pointer at word 0.
  assign width_same = head_words == words_q;
  assign head_starts = head_valid && head_sof && !input_open_q;

  assign frame_case = ready && input_open_q && head_valid;
  assign join_case = ready && head_starts && flush_q && width_same && !phase_q;
  assign start_case = ready && head_starts && !flush_q && width_same;
  assign resize_case = ready && head_starts && !flush_q && !width_same;
  assign drop_case = ready && !input_open_q && head_valid && !head_sof;
  assign flush_case = ready && flush_q && !input_open_q && !join_case;
  assign pause_case = ready && input_open_q && flush_q && !head_valid;

  assign pixel_ready = frame_case || join_case || start_case;
  assign beat_ready = pixel_ready || flush_case;

  assign head_take = advance && (pixel_ready || drop_case);
  assign beat_now = advance && beat_ready;
  assign frame_beat = advance && pixel_ready;
  assign frame_start = advance && (join_case || start_case);
  assign frame_step = advance && frame_case;
  assign flush_step = advance && flush_q && beat_ready;

  // A frame that runs in step with a flush and whose input pauses longer than
  // the flush timeout is abandoned, and the flush goes on alone.
  assign abandon = pause_case && cfg_flush_timeout != 16'd0 && pause_low_q == 8'd0 && pause_high_q == 8'd0;

  always_ff @(posedge clk) begin
    if (rst || !pause_case) begin
      {pause_high_q, pause_low_q} <= cfg_flush_timeout;
    end else if (pause_low_q != 8'd0) begin
      pause_low_q <= pause_low_q - 8'd1;
    end else if (pause_high_q != 8'd0) begin
      pause_low_q <= 8'hFF;
      pause_high_q <= pause_high_q - 8'd1;
    end
  end

  // Word pointer
  always_ff @(posedge clk) begin
    if (rst || resize_case || mbist_active) begin
      word_q <= 10'd0;
      next_word_q <= 10'd1;
      next_word_last_q <= 1'b0;
    end else if (beat_now && phase_q) begin
      word_q <= next_word_q;
      next_word_q <= next_word_last_q ? 10'd0 : next_word_q + 10'd1;
      next_word_last_q <= !next_word_last_q && next_word_q == words_less2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
    end else if (beat_now) begin
      phase_q <= !phase_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_q <= 11'd1024;
    end else if (resize_case) begin
      words_q <= head_words;
    end
  end

  // The first beat after a width change takes a cycle, and no end of line or
  // word wrap is tested before the second beat, so these may follow a cycle late.
  always_ff @(posedge clk) begin
    words_less2_q <= words_q[9:0] - 10'd2;
    pairs_less2_q <= {words_q[9:0], 1'b0} - 11'd2;
  end

  // Input frame
  always_ff @(posedge clk) begin
    if (rst) begin
      input_open_q <= 1'b0;
      tag_q <= 2'd0;
      discard_q <= 1'b0;
    end else begin
      if (frame_start) begin
        input_open_q <= 1'b1;
        tag_q <= tag_q + 2'd1;
        discard_q <= 1'b0;
      end else if ((frame_step && input_last) || abandon) begin
        input_open_q <= 1'b0;
      end
      if (abandon) begin
        discard_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_position_q <= '0;
    end else if (frame_start) begin
      input_position_q <= {11'd1, 1'b0, 1'b0, 3'd0, head_height};
    end else if (frame_step) begin
      input_position_q <= input_position_next;
    end
  end

  // The tag and border of a frame go out with every beat, valid or not, so
  // they are reset to keep unknown values out of the pixel pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_tag_q <= 2'd0;
      input_border_q <= 2'd0;
    end else if (frame_start) begin
      input_tag_q <= tag_q;
      input_border_q <= head_border;
    end
  end

  // Flush of the frame that ended last
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= 1'b0;
    end else if (frame_step && input_last) begin
      flush_q <= 1'b1;
    end else if (flush_step && flush_last) begin
      flush_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_position_q <= '0;
    end else if (frame_step && input_last) begin
      flush_position_q <= input_position_next;
    end else if (flush_step) begin
      flush_position_q <= flush_position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_tag_q <= 2'd0;
      flush_border_q <= 2'd0;
    end else if (frame_step && input_last) begin
      flush_tag_q <= input_tag_q;
      flush_border_q <= input_border_q;
    end
  end

  // Configuration banks
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_flat_threshold <= '0;
      bank_dolp_threshold <= '0;
    end else if (frame_start) begin
      bank_flat_threshold[tag_q] <= head_flat_threshold;
      bank_dolp_threshold[tag_q] <= head_dolp_threshold;
    end
  end

  // Input hold
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= mbist_active || (head_starts && !width_same && flush_q);
    end
  end

  // Macro request
  assign read_issue = beat_now && !phase_q;
  assign write_issue = beat_now && phase_q;
  assign access_word = phase_q ? word_q : next_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_bank_ce <= 4'd0;
      mem_we <= 1'b0;
    end else begin
      mem_bank_ce <= (read_issue || write_issue) ? 4'd1 << access_word[1:0] : 4'd0;
      mem_we <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= access_word[9:2];
  end

  // Read data
  // The macro output passes the bank select straight into this register in
  // the cycle after the macro edge, with nothing else on that path.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank_q <= 4'd0;
    end else begin
      read_bank_q <= mem_we ? 4'd0 : mem_bank_ce;
    end
  end

  gpdm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_bank_q != 4'd0),
    .test_enable (cg_test),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_q <= (mem_rdata[0][WORD_BITS-1:0] & {WORD_BITS{read_bank_q[0]}})
                 | (mem_rdata[1][WORD_BITS-1:0] & {WORD_BITS{read_bank_q[1]}})
                 | (mem_rdata[2][WORD_BITS-1:0] & {WORD_BITS{read_bank_q[2]}})
                 | (mem_rdata[3][WORD_BITS-1:0] & {WORD_BITS{read_bank_q[3]}});
  end

  // Word being consumed
  // The read register takes the next word two cycles after the first beat of
  // a word, whatever the stalls, so the word moves on in the cycle after that
  // beat. Until then the beat and its write-back take it from the read register.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending_q <= 1'b0;
    end else begin
      copy_pending_q <= beat_now && !phase_q;
    end
  end

  gpdm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (copy_pending_q),
    .test_enable (cg_test),
    .gated_clk   (word_clk)
  );

  // Parity is evaluated on the read register, and the slot results travel with
  // the word, which keeps the 312-bit select off the parity trees.
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      read_fails[slot] = 1'b0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        read_fails[slot] = read_fails[slot] || !(^read_word_q[slot * SLOT_BITS + pixel * 13 +: 13]);
      end
    end
  end

  always_ff @(posedge word_clk) begin
    current_word_q <= read_word_q;
    current_fails_q <= read_fails;
  end

  assign source_word = copy_pending_q ? read_word_q : current_word_q;
  assign source_fails = copy_pending_q ? read_fails : current_fails_q;

  // Write-back
  // Flush beats write placeholder pixels of 0 with valid parity.
  assign beat_pixels = pixel_ready ? head_pixels : 24'd0;

  always_ff @(posedge clk) begin
    if (beat_now && !phase_q) begin
      even_pixels_q <= {with_parity(beat_pixels[23:12]), with_parity(beat_pixels[11:0])};
    end
  end

  assign inject_now = inject_armed_q && frame_case && phase_q;
  assign new_slot = {with_parity(beat_pixels[23:12]), with_parity(beat_pixels[11:0]), even_pixels_q}
                  ^ {inject_now, 12'd0, inject_now, 12'd0, inject_now, 12'd0, inject_now, 12'd0};

  gpdm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (advance && phase_q),
    .test_enable (cg_test),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_q <= {source_word[WORD_BITS-SLOT_BITS-1:0], new_slot};
  end

  assign mem_wdata = {72'd0, write_word_q};

  // Output pair of the beat
  // While a flush runs every beat is a flush beat and completes a pair of the
  // flushing frame. Otherwise the input frame's counters give the pair, and a
  // start of frame outside a flush completes none.
  assign beat_codes = flush_q ? pair_codes(flush_position_q[28:18], flush_position_q[16],
                                           flush_position_q[15:13], flush_position_q[12:0])
                    : input_open_q ? pair_codes(input_position_q[28:18], input_position_q[16],
                                                input_position_q[15:13], input_position_q[12:0])
                    : 12'd0;

  // Parity is checked on the first beat of a word, in the slots that hold rows
  // of the frame being output or of the frame being input.
  assign beat_check = phase_q ? 6'd0
                    : (frame_case ? input_slots(input_rows_done) : 6'd0)
                    | (flush_q ? flush_slots(flush_rows_done, flush_rows_left) : 6'd0);

  gpdm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (cg_test),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= beat_ready;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_even_q <= !phase_q;
    stage_pixels_q <= beat_pixels;
    stage_codes_q <= beat_codes;
    stage_tag_q <= flush_q ? flush_tag_q : input_tag_q;
    stage_border_q <= flush_q ? flush_border_q : input_border_q;
    stage_check_q <= beat_check;
  end

  // Column feed
  // Row 0 of the column is the oldest line (slot 5), row 6 the beat's pixels.
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      for (int lane = 0; lane < 2; lane++) begin
        column_d[((5 - slot) * 2 + lane) * 12 +: 12] =
          stage_even_q ? source_word[slot * SLOT_BITS + lane * 13 +: 12]
                       : source_word[slot * SLOT_BITS + (lane + 2) * 13 +: 12];
      end
    end
    column_d[6 * 24 +: 24] = stage_pixels_q;
  end

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      beat_q <= 1'b0;
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      beat_q <= stage_valid_q;
      out_valid <= stage_valid_q && stage_codes_q[11];
      out_sof <= stage_valid_q && stage_codes_q[10];
      out_eol <= stage_valid_q && stage_codes_q[9];
    end
  end

  always_ff @(posedge stage_clk) begin
    column <= column_d;
    {out_row_odd, above, below, left, right} <= stage_codes_q[8:0];
    out_tag <= stage_tag_q;
    border <= stage_border_q;
  end

  assign beat = beat_q && advance;

  // Parity check
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error_q <= 6'd0;
    end else begin
      parity_error_q <= (advance && stage_valid_q && stage_even_q) ? stage_check_q & source_fails : 6'd0;
    end
  end

  // Parity counters
  // A clear in the cycle of a count wins. Counts come at least two cycles
  // apart, so the carry into the high byte is a flag registered after the low
  // byte last changed.
  for (genvar slot = 0; slot < 6; slot++) begin : g_parity
    logic low_full_q;

    always_ff @(posedge clk) begin
      if (rst || clear_parity) begin
        low_full_q <= 1'b0;
        parity_count[slot] <= 16'd0;
      end else begin
        low_full_q <= parity_count[slot][7:0] == 8'hFF;
        if (parity_error_q[slot] && !(low_full_q && parity_count[slot][15:8] == 8'hFF)) begin
          parity_count[slot][7:0] <= parity_count[slot][7:0] + 8'd1;
          if (low_full_q) begin
            parity_count[slot][15:8] <= parity_count[slot][15:8] + 8'd1;
          end
        end
      end
    end
  end

  // Parity injection
  // The register file strobe lasts two core cycles, so only its first cycle
  // arms, and a strobe while armed leaves a single injection pending.
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_seen_q <= 1'b0;
      inject_armed_q <= 1'b0;
    end else begin
      arm_seen_q <= inject_arm;
      if (inject_armed_q) begin
        inject_armed_q <= !(advance && inject_now);
      end else begin
        inject_armed_q <= inject_arm && !arm_seen_q;
      end
    end
  end

  assign inject_armed = inject_armed_q;

  // Error flags
  // The clear acts in the first cycle of the register file strobe only, and a
  // set in that cycle wins, so a set anywhere within the strobe stays.
  assign error_set[NO_SOF] = advance && drop_case && !discard_q;
  assign error_set[SOF_MID] = frame_step && head_sof;
  assign error_set[TLAST_EARLY] = frame_beat && head_eol && !(frame_case && input_pair_last);
  assign error_set[TLAST_MISSING] = frame_step && !head_eol && input_pair_last;
  assign error_set[ABORTED] = abandon;
  assign error_set[CLAMPED] = frame_start && head_clamped;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen_q <= 6'd0;
      errors_q <= 6'd0;
    end else begin
      clear_seen_q <= clear_errors;
      errors_q <= (errors_q & ~(clear_errors & ~clear_seen_q)) | error_set;
    end
  end

  assign errors = errors_q;

  // Status
  assign status_frame_open = input_open_q;
  assign status_flushing = flush_q;
  assign status_in_step = input_open_q && flush_q;

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((mem_bank_ce & (mem_bank_ce - 4'd1)) == 4'd0);
      assert (!(read_issue && write_issue));
      assert (!(frame_step && input_last && flush_q));
      assert (input_open_q || flush_q || !phase_q);
      assert (!input_open_q || phase_q == input_position_q[18]);
      assert (!flush_q || phase_q == flush_position_q[18]);
    end
  end

endmodule
