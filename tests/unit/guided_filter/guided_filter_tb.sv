module guided_filter_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         slot_valid = 1'b0;
  logic [12:0]  slot_row = '0;
  logic [11:0]  slot_col = '0;
  logic         slot_sol = 1'b0;
  logic         slot_eol = 1'b0;
  logic [23:0]  slot_data = '0;
  logic [11:0]  frame_height = 12'd8;
  logic [15:0]  epsilon = 16'd64;
  logic [11:0]  sum_col = 12'd0;

  logic         rows_valid;
  logic [12:0]  rows_row;
  logic [11:0]  rows_col;
  logic         rows_sol;
  logic         rows_eol;
  logic [119:0] rows_data;

  logic         base_valid;
  logic [11:0]  base_row;
  logic [11:0]  base_col;
  logic         base_sol;
  logic         base_eol;
  logic [13:0]  base_value;
  logic [14:0]  base_detail;
  logic [13:0]  base_luma;
  logic [9:0]   base_chroma;

  int           cycle = 0;
  int           stimulus;
  int           response;
  int           fields;
  logic         done = 1'b0;

  catnip_line_buffer #(
    .WIDTH(24),
    .BANKS(5)
  ) u_line_buffer (
    .clk(clk),
    .rst(rst),
    .in_valid(slot_valid),
    .in_row(slot_row),
    .in_col(slot_col),
    .in_sol(slot_sol),
    .in_eol(slot_eol),
    .in_data(slot_data),
    .out_valid(rows_valid),
    .out_row(rows_row),
    .out_col(rows_col),
    .out_sol(rows_sol),
    .out_eol(rows_eol),
    .out_rows(rows_data)
  );

  catnip_guided_filter u_guided_filter (
    .clk(clk),
    .rst(rst),
    .frame_height(frame_height),
    .epsilon(epsilon),
    .in_valid(rows_valid),
    .in_row(rows_row),
    .in_col(rows_col),
    .in_sol(rows_sol),
    .in_eol(rows_eol),
    .in_rows(rows_data),
    .base_valid(base_valid),
    .base_row(base_row),
    .base_col(base_col),
    .base_sol(base_sol),
    .base_eol(base_eol),
    .base_value(base_value),
    .base_detail(base_detail),
    .base_luma(base_luma),
    .base_chroma(base_chroma)
  );

  always #1 clk = !clk;

  // one stimulus line a cycle: rst valid row col sol eol data frame_height epsilon
  initial begin
    string path;
    logic [31:0] value [9];
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "guided_filter_tb: no +stimulus");
    end
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("response=%s", path)) begin
      $fatal(1, "guided_filter_tb: no +response");
    end
    response = $fopen(path, "w");
    while (!done) begin
      @(negedge clk);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h\n", value[0], value[1], value[2],
                       value[3], value[4], value[5], value[6], value[7], value[8]);
      if (fields != 9) begin
        done = 1'b1;
      end else begin
        rst = value[0][0];
        slot_valid = value[1][0];
        slot_row = value[2][12:0];
        slot_col = value[3][11:0];
        slot_sol = value[4][0];
        slot_eol = value[5][0];
        slot_data = value[6][23:0];
        frame_height = value[7][11:0];
        epsilon = value[8][15:0];
      end
    end
    repeat (200) @(negedge clk);
    $fclose(response);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // outputs and two intermediate streams: first box sums and coefficient codes; their row is
  // the filter's line row, their column is counted here from the line start
  always @(posedge clk) begin
    if (u_guided_filter.first_valid) begin
      sum_col <= u_guided_filter.first_sol ? 1 : sum_col + 1;
    end
  end

  always @(negedge clk) begin
    if (base_valid) begin
      $fdisplay(response, "B %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, base_row, base_col,
                base_sol, base_eol, base_value, $signed(base_detail), base_luma, base_chroma);
    end
    if (u_guided_filter.first_valid) begin
      $fdisplay(response, "S %0d %0d %0d %0d %0d %0d", cycle, u_guided_filter.line_row,
                u_guided_filter.first_sol ? 0 : sum_col, u_guided_filter.sum_luma, u_guided_filter.sum_guide,
                u_guided_filter.sum_square);
    end
    if (u_guided_filter.code_stage_valid[1]) begin
      $fdisplay(response, "C %0d %0d %0d %0d", cycle, u_guided_filter.line_row,
                u_guided_filter.buffer_col, u_guided_filter.buffer_code);
    end
  end

endmodule
