// Window of seven rows by eight columns around a pixel pair. Column pairs from
// the line buffer shift into a nine-column register on every beat. The border
// codes of the output pair that the beat completes are decoded at the same time
// into the source of every window column and row. On the next advance we
// register the window with every sample outside the frame replaced by its
// mirror or replicate substitute, or by zero, as the border mode says.
module gpdm_window (
  input  logic              clk,
  input  logic              rst,
  input  logic              advance,
  input  logic              cg_test,
  input  logic              beat,
  input  logic [7*2*12-1:0] column,
  input  logic              out_valid,
  input  logic              out_sof,
  input  logic              out_eol,
  input  logic              out_row_odd,
  input  logic [1:0]        out_tag,
  input  logic [1:0]        above,
  input  logic [1:0]        below,
  input  logic [1:0]        left,
  input  logic [1:0]        right,
  input  logic [1:0]        border,
  output logic [7*8*12-1:0] win,
  output logic              win_valid,
  output logic              win_sof,
  output logic              win_eol,
  output logic              win_row_odd,
  output logic [1:0]        win_tag
);

  // Stand-in for a sample at distance d beyond the last of n valid samples on
  // one side. The result is the distance of the source on the same side, so a
  // negative value lies on the other side of the centre. Zero mode gives -4.
  function automatic int stand_in(input int distance, input int valid, input int mode);
    if (distance <= valid)
      return distance;
    if (mode == 2)
      return -4;
    if (mode == 1)
      return (((distance - valid) & 1) == 0) ? valid : valid - 1;
    return 2 * valid - distance;
  endfunction

  // Window column that supplies a column, or -1 for zero
  function automatic int column_source(input int col, input int valid, input int mode);
    int distance;
    if (col <= 3) begin
      distance = stand_in(3 - col, valid, mode);
      return (distance == -4) ? -1 : 3 - distance;
    end
    distance = stand_in(col - 4, valid, mode);
    return (distance == -4) ? -1 : 4 + distance;
  endfunction

  // Window row that supplies a row, or -1 for zero
  function automatic int row_source(input int row, input int valid, input int mode);
    int distance;
    if (row <= 3) begin
      distance = stand_in(3 - row, valid, mode);
      return (distance == -4) ? -1 : 3 - distance;
    end
    distance = stand_in(row - 3, valid, mode);
    return (distance == -4) ? -1 : 3 + distance;
  endfunction

  logic                  clk_column;
  logic                  clk_stage;
  logic [6:0][1:0][11:0] column_in;
  logic [6:0][9:1][11:0] shift_q;
  logic                  sof_q;
  logic                  eol_q;
  logic                  row_odd_q;
  logic [1:0]            tag_q;
  logic                  pending_q;
  logic [7:0][7:0]       column_select;
  logic [6:0][6:0]       row_select;
  logic [7:0][7:0]       column_select_q;
  logic [6:0][6:0]       row_select_q;
  logic [6:0][7:0][11:0] across;
  logic [6:0][7:0][11:0] window_d;
  logic [6:0][7:0][11:0] window_q;

  assign column_in = column;

  // Column register
  gpdm_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (cg_test),
    .gated_clk   (clk_column)
  );

  always_ff @(posedge clk_column) begin
    for (int row = 0; row < 7; row++) begin
      for (int col = 1; col < 8; col++)
        shift_q[row][col] <= shift_q[row][col + 2];
      shift_q[row][8] <= column_in[row][0];
      shift_q[row][9] <= column_in[row][1];
    end
    sof_q           <= out_sof;
    eol_q           <= out_eol;
    row_odd_q       <= out_row_odd;
    tag_q           <= out_tag;
    column_select_q <= column_select;
    row_select_q    <= row_select;
  end

  // Sources of the output pair's window columns and rows
  always_comb begin
    for (int col = 0; col < 8; col++) begin
      column_select[col] = '0;
      for (int valid = 0; valid < 4; valid++) begin
        for (int mode = 0; mode < 4; mode++) begin
          if (column_source(col, valid, mode) >= 0
              && (col <= 3 ? int'(left) : int'(right)) == valid
              && int'(border) == mode)
            column_select[col][column_source(col, valid, mode)] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      row_select[row] = '0;
      for (int valid = 0; valid < 4; valid++) begin
        for (int mode = 0; mode < 4; mode++) begin
          if (row_source(row, valid, mode) >= 0
              && (row <= 3 ? int'(above) : int'(below)) == valid
              && int'(border) == mode)
            row_select[row][row_source(row, valid, mode)] = 1'b1;
        end
      end
    end
  end

  // Columns first, then rows
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      for (int col = 0; col < 8; col++) begin
        across[row][col] = '0;
        for (int source = 0; source < 8; source++)
          across[row][col] = across[row][col] | ({12{column_select_q[col][source]}} & shift_q[row][source + 1]);
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      for (int col = 0; col < 8; col++) begin
        window_d[row][col] = '0;
        for (int source = 0; source < 7; source++)
          window_d[row][col] = window_d[row][col] | ({12{row_select_q[row][source]}} & across[source][col]);
      end
    end
  end

  // Window register
  gpdm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (cg_test),
    .gated_clk   (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    if (rst) begin
      pending_q <= 1'b0;
      win_valid <= 1'b0;
      win_sof   <= 1'b0;
      win_eol   <= 1'b0;
    end else begin
      pending_q <= beat & out_valid;
      win_valid <= pending_q;
      win_sof   <= pending_q & sof_q;
      win_eol   <= pending_q & eol_q;
    end
  end

  always_ff @(posedge clk_stage) begin
    window_q    <= window_d;
    win_row_odd <= row_odd_q;
    win_tag     <= tag_q;
  end

  assign win = window_q;

  // The pending flag moves with advance, so a beat without it would be lost
  assert property (@(posedge clk) disable iff (rst) beat |-> advance);

endmodule
