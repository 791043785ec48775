module catnip_guided_filter (
  input  logic         clk,
  input  logic         rst,
  input  logic [11:0]  frame_height,
  input  logic [15:0]  epsilon,
  input  logic         in_valid,
  input  logic [12:0]  in_row,
  input  logic [11:0]  in_col,
  input  logic         in_sol,
  input  logic         in_eol,
  input  logic [119:0] in_rows,
  output logic         base_valid,
  output logic [11:0]  base_row,
  output logic [11:0]  base_col,
  output logic         base_sol,
  output logic         base_eol,
  output logic [13:0]  base_value,
  output logic [14:0]  base_detail,
  output logic [13:0]  base_luma,
  output logic [9:0]   base_chroma
);

  // depths of the parts, in the order of the data flow
  localparam int CLAMP_LATENCY = 2;
  localparam int COEF_CLAMP_LATENCY = 1;
  localparam int FRONT_STAGES = CLAMP_LATENCY + 2;
  localparam int BOX_LATENCY = 7;
  localparam int MOMENTS_LATENCY = 4;
  localparam int DIVIDER_LATENCY = 9;
  localparam int ENCODE_LATENCY = 6;
  localparam int CODE_STAGES = CLAMP_LATENCY - COEF_CLAMP_LATENCY;
  localparam int BUFFER_LATENCY = 6;
  localparam int BACK_STAGES = COEF_CLAMP_LATENCY + 1;
  localparam int BASE_STAGES = 7;

  // pixel (n-4, c) waits in the carry registers until the second box has its window sums
  localparam int CARRY_STAGES = FRONT_STAGES + BOX_LATENCY + MOMENTS_LATENCY + DIVIDER_LATENCY
                              + ENCODE_LATENCY + CODE_STAGES + BUFFER_LATENCY + BACK_STAGES + BOX_LATENCY;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = CARRY_STAGES + BASE_STAGES;
  /* verilator lint_on UNUSEDPARAM */

  // front: vertical clamp, guide q and q squared
  logic        front_valid [1:FRONT_STAGES];
  logic        clamped_sol;
  logic        clamped_eol;
  logic        front_sol;
  logic        front_eol;
  logic [12:0] line_row;

  logic [114:0] guide_taps;
  logic [39:0]  unused_chroma;
  logic [11:0]  unused_col;
  logic [114:0] guide_clamped;
  logic [69:0]  clamped_luma;
  logic [44:0]  clamped_guide;
  logic [13:0]  square_low [5];
  logic [12:0]  square_high [5];
  logic [89:0]  box_square_samples;

  // first box and coefficients
  logic        first_valid;
  logic        first_sol;
  logic        first_eol;
  logic [18:0] early_sum_luma;
  logic [13:0] early_sum_guide;
  logic [18:0] sum_luma;
  logic [13:0] sum_guide;
  logic [22:0] sum_square;

  logic        moments_valid;
  logic        moments_sol;
  logic        moments_eol;
  logic [27:0] variance;
  logic [27:0] total;
  logic [13:0] mean;

  logic        divider_valid;
  logic [7:0]  coefficient_a;
  logic [15:0] divider_sideband;
  logic [13:0] divider_mean;
  logic [1:0]  position;

  logic        code_valid;
  logic [18:0] code;
  logic [1:0]  code_position;
  logic        code_stage_valid [1:CODE_STAGES];
  logic        buffer_sol;
  logic        buffer_eol;
  logic [18:0] buffer_code;
  logic [11:0] buffer_col;
  logic [11:0] buffer_next_col;
  logic [12:0] coef_line_row;

  // line buffer 2 and back clamp
  logic        coef_valid;
  logic [12:0] unused_coef_row;
  logic [11:0] unused_coef_col;
  logic        coef_sol;
  logic        coef_eol;
  logic [94:0] coef_rows;
  logic [94:0] coef_clamped;

  logic        back_valid [1:BACK_STAGES];
  logic        back_sol;
  logic        back_eol;
  logic [39:0] box_a_samples;
  logic [74:0] box_b_samples;

  // second box
  logic        second_valid;
  logic        second_sol;
  logic        second_eol;
  logic [12:0] sum_a;
  logic [18:0] sum_b;

  // carry of row n-4
  logic [23:0] carry;
  logic [23:0] stage_carry;

  // base stage
  logic [12:0] height_plus_3;
  logic        row_in_frame;
  logic        stage_valid [1:BASE_STAGES-1];
  logic        stage_sol;
  logic        stage_eol;

  logic [19:0] product_low;
  logic [19:0] product_high;
  logic [18:0] sum_b_held;
  logic [27:0] weighted;
  logic [29:0] weighted_5;
  logic [27:0] weighted_held;
  logic [29:0] scaled_high;
  logic [34:0] scaled_low;
  logic [15:0] scaled;
  logic [14:0] base_rounded;
  logic [13:0] base_clamped;

  // front sideband
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= FRONT_STAGES; s++) begin
        front_valid[s] <= 1'b0;
      end
    end else begin
      front_valid[1] <= in_valid;
      for (int s = 2; s <= FRONT_STAGES; s++) begin
        front_valid[s] <= front_valid[s-1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(2),
    .DEPTH(CLAMP_LATENCY)
  ) u_clamped_delay (
    .clk(clk),
    .in_data({in_sol, in_eol}),
    .out_data({clamped_sol, clamped_eol})
  );

  catnip_delay #(
    .WIDTH(2),
    .DEPTH(FRONT_STAGES - CLAMP_LATENCY)
  ) u_front_delay (
    .clk(clk),
    .in_data({clamped_sol, clamped_eol}),
    .out_data({front_sol, front_eol})
  );

  // the row is constant over a line; taken at the line start, it reaches line buffer 2
  // with the coefficients of the same line 31 cycles later, within the line period
  always_ff @(posedge clk) begin
    if (in_valid && in_sol) begin
      line_row <= in_row;
    end
  end

  // guide q = min((I + 16) >> 5, 511) of rows n-4 to n, next to I
  for (genvar k = 0; k < 5; k++) begin : guide_tap
    logic [13:0] luma;
    logic [8:0]  guide;
    assign luma = in_rows[24*k +: 14];
    assign guide = luma >= 14'd16368 ? 9'd511 : 9'((15'(luma) + 15'd16) >> 5);
    assign guide_taps[23*k +: 23] = {guide, luma};
  end

  // only the chroma of row n-4 is carried; columns are counted where they are needed
  assign unused_col = in_col;

  for (genvar k = 1; k < 5; k++) begin : chroma_tap
    assign unused_chroma[10*(k-1) +: 10] = in_rows[24*k+14 +: 10];
  end

  // vertical clamp
  catnip_window_clamp #(
    .WIDTH(23),
    .OFFSET(4)
  ) u_guide_clamp (
    .clk(clk),
    .frame_height(frame_height),
    .row(in_row),
    .taps(guide_taps),
    .clamped(guide_clamped)
  );

  // q squared from two partial products
  for (genvar k = 0; k < 5; k++) begin : clamped_tap
    assign clamped_luma[14*k +: 14] = guide_clamped[23*k +: 14];
    assign clamped_guide[9*k +: 9] = guide_clamped[23*k+14 +: 9];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      square_low[k] <= guide_clamped[23*k+14 +: 5] * guide_clamped[23*k+14 +: 9];
      square_high[k] <= guide_clamped[23*k+19 +: 4] * guide_clamped[23*k+14 +: 9];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      box_square_samples[18*k +: 18] <= 18'(square_low[k]) + (18'(square_high[k]) << 5);
    end
  end

  // first box: S_I and S_q start as the samples leave the clamp and wait for S_qq as sums,
  // which are narrower than the samples; the three run in step, so S_qq gives the position
  /* verilator lint_off PINCONNECTEMPTY */
  catnip_box5 #(
    .SAMPLE_WIDTH(14),
    .SUM_WIDTH(19)
  ) u_box_luma (
    .clk(clk),
    .rst(rst),
    .in_valid(front_valid[CLAMP_LATENCY]),
    .in_sol(clamped_sol),
    .in_eol(clamped_eol),
    .in_samples(clamped_luma),
    .out_valid(),
    .out_sol(),
    .out_eol(),
    .out_sum(early_sum_luma)
  );

  catnip_box5 #(
    .SAMPLE_WIDTH(9),
    .SUM_WIDTH(14)
  ) u_box_guide (
    .clk(clk),
    .rst(rst),
    .in_valid(front_valid[CLAMP_LATENCY]),
    .in_sol(clamped_sol),
    .in_eol(clamped_eol),
    .in_samples(clamped_guide),
    .out_valid(),
    .out_sol(),
    .out_eol(),
    .out_sum(early_sum_guide)
  );

  catnip_delay #(
    .WIDTH(33),
    .DEPTH(FRONT_STAGES - CLAMP_LATENCY)
  ) u_sum_delay (
    .clk(clk),
    .in_data({early_sum_guide, early_sum_luma}),
    .out_data({sum_guide, sum_luma})
  );

  catnip_box5 #(
    .SAMPLE_WIDTH(18),
    .SUM_WIDTH(23)
  ) u_box_square (
    .clk(clk),
    .rst(rst),
    .in_valid(front_valid[FRONT_STAGES]),
    .in_sol(front_sol),
    .in_eol(front_eol),
    .in_samples(box_square_samples),
    .out_valid(first_valid),
    .out_sol(first_sol),
    .out_eol(first_eol),
    .out_sum(sum_square)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // variance, mean and V + E
  catnip_moments u_moments (
    .clk(clk),
    .rst(rst),
    .epsilon(epsilon),
    .in_valid(first_valid),
    .in_sol(first_sol),
    .in_eol(first_eol),
    .in_sum_luma(sum_luma),
    .in_sum_guide(sum_guide),
    .in_sum_square(sum_square),
    .out_valid(moments_valid),
    .out_sol(moments_sol),
    .out_eol(moments_eol),
    .out_variance(variance),
    .out_total(total),
    .out_mean(mean)
  );

  // a = floor(256 V / (V + E)), below 256 since E >= 625
  catnip_array_divider #(
    .DIVIDEND_WIDTH(36),
    .DIVISOR_WIDTH(28),
    .QUOTIENT_WIDTH(8),
    .SIDEBAND_WIDTH(16)
  ) u_divider (
    .clk(clk),
    .rst(rst),
    .in_valid(moments_valid),
    .dividend({variance, 8'd0}),
    .divisor(total),
    .in_sideband({moments_sol, moments_eol, mean}),
    .out_valid(divider_valid),
    .quotient(coefficient_a),
    .out_sideband(divider_sideband)
  );

  assign position = divider_sideband[15:14];
  assign divider_mean = divider_sideband[13:0];

  // b from the coded a, then the 19-bit code {a, B}
  catnip_coef_encode #(
    .SIDEBAND_WIDTH(2)
  ) u_encode (
    .clk(clk),
    .rst(rst),
    .in_valid(divider_valid),
    .in_a(coefficient_a),
    .in_mean(divider_mean),
    .in_sideband(position),
    .out_valid(code_valid),
    .out_code(code),
    .out_sideband(code_position)
  );

  // the coefficient stream waits where it is narrowest, for the single-stage back clamp
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= CODE_STAGES; s++) begin
        code_stage_valid[s] <= 1'b0;
      end
    end else begin
      code_stage_valid[1] <= code_valid;
      for (int s = 2; s <= CODE_STAGES; s++) begin
        code_stage_valid[s] <= code_stage_valid[s-1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(21),
    .DEPTH(CODE_STAGES)
  ) u_code_delay (
    .clk(clk),
    .in_data({code_position, code}),
    .out_data({buffer_sol, buffer_eol, buffer_code})
  );

  // column of the coefficient stream, counted from the line start
  assign buffer_col = buffer_sol ? 12'd0 : buffer_next_col;

  always_ff @(posedge clk) begin
    if (code_stage_valid[CODE_STAGES]) begin
      buffer_next_col <= buffer_col + 12'd1;
    end
  end

  // row of the coefficient rows, taken as they enter line buffer 2; it holds from 6 cycles
  // before their line leaves the buffer until the next line enters, at least 32 cycles
  // after the line's last coefficient has left
  always_ff @(posedge clk) begin
    if (code_stage_valid[CODE_STAGES] && buffer_sol) begin
      coef_line_row <= line_row;
    end
  end

  // line buffer 2 over the coefficients of centre row n-2
  catnip_line_buffer #(
    .WIDTH(19),
    .BANKS(4)
  ) u_coef_buffer (
    .clk(clk),
    .rst(rst),
    .in_valid(code_stage_valid[CODE_STAGES]),
    .in_row(line_row),
    .in_col(buffer_col),
    .in_sol(buffer_sol),
    .in_eol(buffer_eol),
    .in_data(buffer_code),
    .out_valid(coef_valid),
    .out_row(unused_coef_row),
    .out_col(unused_coef_col),
    .out_sol(coef_sol),
    .out_eol(coef_eol),
    .out_rows(coef_rows)
  );

  // back sideband
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= BACK_STAGES; s++) begin
        back_valid[s] <= 1'b0;
      end
    end else begin
      back_valid[1] <= coef_valid;
      for (int s = 2; s <= BACK_STAGES; s++) begin
        back_valid[s] <= back_valid[s-1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(2),
    .DEPTH(BACK_STAGES)
  ) u_back_delay (
    .clk(clk),
    .in_data({coef_sol, coef_eol}),
    .out_data({back_sol, back_eol})
  );

  // vertical clamp of coefficient rows n-6 to n-2 around output row n-4, then decoding
  catnip_window_clamp #(
    .WIDTH(19),
    .OFFSET(6),
    .ROW_AHEAD(1'b1)
  ) u_coef_clamp (
    .clk(clk),
    .frame_height(frame_height),
    .row(coef_line_row),
    .taps(coef_rows),
    .clamped(coef_clamped)
  );

  for (genvar k = 0; k < 5; k++) begin : coef_tap
    catnip_coef_decode u_decode (
      .clk(clk),
      .code(coef_clamped[19*k +: 19]),
      .a(box_a_samples[8*k +: 8]),
      .b(box_b_samples[15*k +: 15])
    );
  end

  // second box: S_a and S_b
  /* verilator lint_off PINCONNECTEMPTY */
  catnip_box5 #(
    .SAMPLE_WIDTH(8),
    .SUM_WIDTH(13)
  ) u_box_a (
    .clk(clk),
    .rst(rst),
    .in_valid(back_valid[BACK_STAGES]),
    .in_sol(back_sol),
    .in_eol(back_eol),
    .in_samples(box_a_samples),
    .out_valid(second_valid),
    .out_sol(second_sol),
    .out_eol(second_eol),
    .out_sum(sum_a)
  );

  catnip_box5 #(
    .SAMPLE_WIDTH(15),
    .SUM_WIDTH(19)
  ) u_box_b (
    .clk(clk),
    .rst(rst),
    .in_valid(back_valid[BACK_STAGES]),
    .in_sol(back_sol),
    .in_eol(back_eol),
    .in_samples(box_b_samples),
    .out_valid(),
    .out_sol(),
    .out_eol(),
    .out_sum(sum_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // luma and chroma of row n-4, column c
  catnip_delay #(
    .WIDTH(24),
    .DEPTH(CARRY_STAGES)
  ) u_carry_delay (
    .clk(clk),
    .in_data(in_rows[23:0]),
    .out_data(carry)
  );

  // output row r = n-4 and whether it is in the picture, taken at the line start of the
  // coefficient rows; the last base pixel of a line leaves 16 cycles after its line end
  // there, and the next line starts at least 32 cycles after it
  always_ff @(posedge clk) begin
    height_plus_3 <= 13'(frame_height) + 13'd3;
  end

  always_ff @(posedge clk) begin
    if (coef_valid && coef_sol) begin
      row_in_frame <= coef_line_row >= 13'd4 && coef_line_row <= height_plus_3;
      base_row <= 12'(coef_line_row - 13'd4);
    end
  end

  // base stage sideband; output rows outside the picture are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s < BASE_STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= second_valid && row_in_frame;
      for (int s = 2; s < BASE_STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(2),
    .DEPTH(BASE_STAGES - 1)
  ) u_stage_delay (
    .clk(clk),
    .in_data({second_sol, second_eol}),
    .out_data({stage_sol, stage_eol})
  );

  catnip_delay #(
    .WIDTH(24),
    .DEPTH(BASE_STAGES - 1)
  ) u_stage_carry_delay (
    .clk(clk),
    .in_data(carry),
    .out_data(stage_carry)
  );

  // base = clamp(((S_a I + 256 S_b) 5243 + 2^24) >> 25, 0, 16383); the sum is never negative
  // stage 1: partial products of S_a I
  always_ff @(posedge clk) begin
    product_low <= sum_a * carry[6:0];
    product_high <= sum_a * carry[13:7];
  end

  catnip_delay #(
    .WIDTH(19),
    .DEPTH(1)
  ) u_sum_b_delay (
    .clk(clk),
    .in_data(sum_b),
    .out_data(sum_b_held)
  );

  // stage 2: X = S_a I + 256 S_b, below 209,299,225
  always_ff @(posedge clk) begin
    weighted <= 28'(product_low) + (28'(product_high) << 7) + (28'(sum_b_held) << 8);
  end

  // stages 3 to 5: 5243 X = 1024 (5 X) + 128 X - 5 X, below 2^40
  always_ff @(posedge clk) begin
    weighted_5 <= (30'(weighted) << 2) + 30'(weighted);
  end

  catnip_delay #(
    .WIDTH(28),
    .DEPTH(1)
  ) u_weighted_delay (
    .clk(clk),
    .in_data(weighted),
    .out_data(weighted_held)
  );

  always_ff @(posedge clk) begin
    scaled_low <= (35'(weighted_held) << 7) - 35'(weighted_5);
  end

  catnip_delay #(
    .WIDTH(30),
    .DEPTH(1)
  ) u_weighted_5_delay (
    .clk(clk),
    .in_data(weighted_5),
    .out_data(scaled_high)
  );

  always_ff @(posedge clk) begin
    scaled <= 16'(((40'(scaled_high) << 10) + 40'(scaled_low)) >> 24);
  end

  // stage 6: rounding by bit 24, then the upper clamp
  assign base_rounded = scaled[15:1] + 15'(scaled[0]);

  always_ff @(posedge clk) begin
    base_clamped <= base_rounded[14] ? 14'd16383 : base_rounded[13:0];
  end

  // stage 7: detail and output registers; columns are counted from the line start
  always_ff @(posedge clk) begin
    if (rst) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= stage_valid[BASE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[BASE_STAGES-1]) begin
      base_col <= stage_sol ? 12'd0 : base_col + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    base_sol <= stage_sol;
    base_eol <= stage_eol;
    base_detail <= 15'(stage_carry[13:0]) - 15'(base_clamped);
  end

  catnip_delay #(
    .WIDTH(14),
    .DEPTH(1)
  ) u_value_delay (
    .clk(clk),
    .in_data(base_clamped),
    .out_data(base_value)
  );

  catnip_delay #(
    .WIDTH(24),
    .DEPTH(1)
  ) u_pixel_delay (
    .clk(clk),
    .in_data(stage_carry),
    .out_data({base_chroma, base_luma})
  );

endmodule
