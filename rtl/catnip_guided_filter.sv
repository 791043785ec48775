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
  localparam int FRONT_STAGES = CLAMP_LATENCY + 2;
  localparam int BOX_LATENCY = 7;
  localparam int MOMENTS_LATENCY = 4;
  localparam int DIVIDER_LATENCY = 9;
  localparam int ENCODE_LATENCY = 6;
  localparam int BUFFER_LATENCY = 6;
  localparam int BACK_STAGES = CLAMP_LATENCY + 1;
  localparam int BASE_STAGES = 7;

  // pixel (n-4, c) waits in the carry registers until the second box has its window sums
  localparam int CARRY_STAGES = FRONT_STAGES + BOX_LATENCY + MOMENTS_LATENCY + DIVIDER_LATENCY
                              + ENCODE_LATENCY + BUFFER_LATENCY + BACK_STAGES + BOX_LATENCY;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = CARRY_STAGES + BASE_STAGES;
  /* verilator lint_on UNUSEDPARAM */

  // front: vertical clamp, guide q and q squared
  logic        front_valid [1:FRONT_STAGES];
  logic [12:0] front_row [1:FRONT_STAGES];
  logic [11:0] front_col [1:FRONT_STAGES];
  logic        front_sol [1:FRONT_STAGES];
  logic        front_eol [1:FRONT_STAGES];

  logic [114:0] guide_taps;
  logic [39:0]  unused_chroma;
  logic [114:0] guide_clamped;
  logic [13:0]  luma_square [5];
  logic [8:0]   guide_square [5];
  logic [13:0]  square_low [5];
  logic [12:0]  square_high [5];
  logic [69:0] box_luma_samples;
  logic [44:0] box_guide_samples;
  logic [89:0] box_square_samples;

  // first box and coefficients
  logic        first_valid;
  logic [12:0] first_row;
  logic        first_sol;
  logic        first_eol;
  logic [18:0] sum_luma;
  logic [13:0] sum_guide;
  logic [22:0] sum_square;

  logic        moments_valid;
  logic [12:0] moments_row;
  logic        moments_sol;
  logic        moments_eol;
  logic [27:0] variance;
  logic [27:0] total;
  logic [13:0] mean;

  logic        divider_valid;
  logic [7:0]  coefficient_a;
  logic [28:0] divider_sideband;
  logic [13:0] divider_mean;
  logic [14:0] position;

  logic        code_valid;
  logic [18:0] code;
  logic [14:0] code_position;
  logic [11:0] code_col;
  logic [11:0] code_next_col;

  // line buffer 2 and back clamp
  logic        coef_valid;
  logic [12:0] coef_row;
  logic [11:0] coef_col;
  logic        coef_sol;
  logic        coef_eol;
  logic [94:0] coef_rows;
  logic [94:0] coef_clamped;

  logic        back_valid [1:BACK_STAGES];
  logic [12:0] back_row [1:BACK_STAGES];
  logic [11:0] back_col [1:BACK_STAGES];
  logic        back_sol [1:BACK_STAGES];
  logic        back_eol [1:BACK_STAGES];
  logic [39:0] box_a_samples;
  logic [74:0] box_b_samples;

  // second box
  logic        second_valid;
  logic [12:0] second_row;
  logic        second_sol;
  logic        second_eol;
  logic [12:0] sum_a;
  logic [18:0] sum_b;

  // carry of row n-4
  logic [23:0] carry [1:CARRY_STAGES];

  // base stage
  logic [12:0] height_plus_3;
  logic        stage_valid [1:BASE_STAGES-1];
  logic [11:0] stage_row [1:BASE_STAGES-1];
  logic        stage_sol [1:BASE_STAGES-1];
  logic        stage_eol [1:BASE_STAGES-1];
  logic [13:0] stage_luma [1:BASE_STAGES-1];
  logic [9:0]  stage_chroma [1:BASE_STAGES-1];
  logic        in_frame;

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

  always_ff @(posedge clk) begin
    front_row[1] <= in_row;
    front_col[1] <= in_col;
    front_sol[1] <= in_sol;
    front_eol[1] <= in_eol;
    for (int s = 2; s <= FRONT_STAGES; s++) begin
      front_row[s] <= front_row[s-1];
      front_col[s] <= front_col[s-1];
      front_sol[s] <= front_sol[s-1];
      front_eol[s] <= front_eol[s-1];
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

  // only the chroma of row n-4 is carried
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
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      luma_square[k] <= guide_clamped[23*k +: 14];
      guide_square[k] <= guide_clamped[23*k+14 +: 9];
      square_low[k] <= guide_clamped[23*k+14 +: 5] * guide_clamped[23*k+14 +: 9];
      square_high[k] <= guide_clamped[23*k+19 +: 4] * guide_clamped[23*k+14 +: 9];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      box_luma_samples[14*k +: 14] <= luma_square[k];
      box_guide_samples[9*k +: 9] <= guide_square[k];
      box_square_samples[18*k +: 18] <= 18'(square_low[k]) + (18'(square_high[k]) << 5);
    end
  end

  // first box: S_I, S_q and S_qq; the three run in step, so one gives the position
  /* verilator lint_off PINCONNECTEMPTY */
  catnip_box5 #(
    .SAMPLE_WIDTH(14),
    .SUM_WIDTH(19)
  ) u_box_luma (
    .clk(clk),
    .rst(rst),
    .in_valid(front_valid[FRONT_STAGES]),
    .in_row(front_row[FRONT_STAGES]),
    .in_col(front_col[FRONT_STAGES]),
    .in_sol(front_sol[FRONT_STAGES]),
    .in_eol(front_eol[FRONT_STAGES]),
    .in_samples(box_luma_samples),
    .out_valid(first_valid),
    .out_row(first_row),
    .out_col(),
    .out_sol(first_sol),
    .out_eol(first_eol),
    .out_sum(sum_luma)
  );

  catnip_box5 #(
    .SAMPLE_WIDTH(9),
    .SUM_WIDTH(14)
  ) u_box_guide (
    .clk(clk),
    .rst(rst),
    .in_valid(front_valid[FRONT_STAGES]),
    .in_row(front_row[FRONT_STAGES]),
    .in_col(front_col[FRONT_STAGES]),
    .in_sol(front_sol[FRONT_STAGES]),
    .in_eol(front_eol[FRONT_STAGES]),
    .in_samples(box_guide_samples),
    .out_valid(),
    .out_row(),
    .out_col(),
    .out_sol(),
    .out_eol(),
    .out_sum(sum_guide)
  );

  catnip_box5 #(
    .SAMPLE_WIDTH(18),
    .SUM_WIDTH(23)
  ) u_box_square (
    .clk(clk),
    .rst(rst),
    .in_valid(front_valid[FRONT_STAGES]),
    .in_row(front_row[FRONT_STAGES]),
    .in_col(front_col[FRONT_STAGES]),
    .in_sol(front_sol[FRONT_STAGES]),
    .in_eol(front_eol[FRONT_STAGES]),
    .in_samples(box_square_samples),
    .out_valid(),
    .out_row(),
    .out_col(),
    .out_sol(),
    .out_eol(),
    .out_sum(sum_square)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // variance, mean and V + E
  catnip_moments u_moments (
    .clk(clk),
    .rst(rst),
    .epsilon(epsilon),
    .in_valid(first_valid),
    .in_row(first_row),
    .in_sol(first_sol),
    .in_eol(first_eol),
    .in_sum_luma(sum_luma),
    .in_sum_guide(sum_guide),
    .in_sum_square(sum_square),
    .out_valid(moments_valid),
    .out_row(moments_row),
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
    .SIDEBAND_WIDTH(29)
  ) u_divider (
    .clk(clk),
    .rst(rst),
    .in_valid(moments_valid),
    .dividend({variance, 8'd0}),
    .divisor(total),
    .in_sideband({moments_row, moments_sol, moments_eol, mean}),
    .out_valid(divider_valid),
    .quotient(coefficient_a),
    .out_sideband(divider_sideband)
  );

  assign position = divider_sideband[28:14];
  assign divider_mean = divider_sideband[13:0];

  // b from the coded a, then the 19-bit code {a, B}
  catnip_coef_encode #(
    .SIDEBAND_WIDTH(15)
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

  // column of the coefficient stream, counted from the line start
  assign code_col = code_position[1] ? 12'd0 : code_next_col;

  always_ff @(posedge clk) begin
    if (code_valid) begin
      code_next_col <= code_col + 12'd1;
    end
  end

  // line buffer 2 over the coefficients of centre row n-2
  catnip_line_buffer #(
    .WIDTH(19),
    .BANKS(4)
  ) u_coef_buffer (
    .clk(clk),
    .rst(rst),
    .in_valid(code_valid),
    .in_row(code_position[14:2]),
    .in_col(code_col),
    .in_sol(code_position[1]),
    .in_eol(code_position[0]),
    .in_data(code),
    .out_valid(coef_valid),
    .out_row(coef_row),
    .out_col(coef_col),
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

  always_ff @(posedge clk) begin
    back_row[1] <= coef_row;
    back_col[1] <= coef_col;
    back_sol[1] <= coef_sol;
    back_eol[1] <= coef_eol;
    for (int s = 2; s <= BACK_STAGES; s++) begin
      back_row[s] <= back_row[s-1];
      back_col[s] <= back_col[s-1];
      back_sol[s] <= back_sol[s-1];
      back_eol[s] <= back_eol[s-1];
    end
  end

  // vertical clamp of coefficient rows n-6 to n-2 around output row n-4, then decoding
  catnip_window_clamp #(
    .WIDTH(19),
    .OFFSET(6)
  ) u_coef_clamp (
    .clk(clk),
    .frame_height(frame_height),
    .row(coef_row),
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
    .in_row(back_row[BACK_STAGES]),
    .in_col(back_col[BACK_STAGES]),
    .in_sol(back_sol[BACK_STAGES]),
    .in_eol(back_eol[BACK_STAGES]),
    .in_samples(box_a_samples),
    .out_valid(second_valid),
    .out_row(second_row),
    .out_col(),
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
    .in_row(back_row[BACK_STAGES]),
    .in_col(back_col[BACK_STAGES]),
    .in_sol(back_sol[BACK_STAGES]),
    .in_eol(back_eol[BACK_STAGES]),
    .in_samples(box_b_samples),
    .out_valid(),
    .out_row(),
    .out_col(),
    .out_sol(),
    .out_eol(),
    .out_sum(sum_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // luma and chroma of row n-4, column c
  always_ff @(posedge clk) begin
    carry[1] <= in_rows[23:0];
    for (int s = 2; s <= CARRY_STAGES; s++) begin
      carry[s] <= carry[s-1];
    end
  end

  // base stage sideband; output rows r = n-4 outside the picture are dropped
  always_ff @(posedge clk) begin
    height_plus_3 <= 13'(frame_height) + 13'd3;
  end

  assign in_frame = second_row >= 13'd4 && second_row <= height_plus_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s < BASE_STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= second_valid && in_frame;
      for (int s = 2; s < BASE_STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_row[1] <= 12'(second_row - 13'd4);
    stage_sol[1] <= second_sol;
    stage_eol[1] <= second_eol;
    stage_luma[1] <= carry[CARRY_STAGES][13:0];
    stage_chroma[1] <= carry[CARRY_STAGES][23:14];
    for (int s = 2; s < BASE_STAGES; s++) begin
      stage_row[s] <= stage_row[s-1];
      stage_sol[s] <= stage_sol[s-1];
      stage_eol[s] <= stage_eol[s-1];
      stage_luma[s] <= stage_luma[s-1];
      stage_chroma[s] <= stage_chroma[s-1];
    end
  end

  // base = clamp(((S_a I + 256 S_b) 5243 + 2^24) >> 25, 0, 16383); the sum is never negative
  // stage 1: partial products of S_a I
  always_ff @(posedge clk) begin
    product_low <= sum_a * carry[CARRY_STAGES][6:0];
    product_high <= sum_a * carry[CARRY_STAGES][13:7];
    sum_b_held <= sum_b;
  end

  // stage 2: X = S_a I + 256 S_b, below 209,299,225
  always_ff @(posedge clk) begin
    weighted <= 28'(product_low) + (28'(product_high) << 7) + (28'(sum_b_held) << 8);
  end

  // stages 3 to 5: 5243 X = 1024 (5 X) + 128 X - 5 X, below 2^40
  always_ff @(posedge clk) begin
    weighted_5 <= (30'(weighted) << 2) + 30'(weighted);
    weighted_held <= weighted;
  end

  always_ff @(posedge clk) begin
    scaled_high <= weighted_5;
    scaled_low <= (35'(weighted_held) << 7) - 35'(weighted_5);
  end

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
      base_col <= stage_sol[BASE_STAGES-1] ? 12'd0 : base_col + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    base_row <= stage_row[BASE_STAGES-1];
    base_sol <= stage_sol[BASE_STAGES-1];
    base_eol <= stage_eol[BASE_STAGES-1];
    base_value <= base_clamped;
    base_detail <= 15'(stage_luma[BASE_STAGES-1]) - 15'(base_clamped);
    base_luma <= stage_luma[BASE_STAGES-1];
    base_chroma <= stage_chroma[BASE_STAGES-1];
  end

endmodule
