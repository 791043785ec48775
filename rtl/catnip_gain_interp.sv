module catnip_gain_interp #(
  parameter int REGION_COLS = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,
  input  logic                          frame_start,
  input  logic [8:0]                    region_width,
  input  logic [8:0]                    region_height,
  input  logic [13:0]                   region_width_recip,
  input  logic [16:0]                   region_height_recip,
  input  logic                          gains_valid,
  output logic                          gain_read,
  output logic [7:0]                    gain_even_address,
  output logic [7:0]                    gain_odd_address,
  input  logic [63:0]                   gain_even_data,
  input  logic [63:0]                   gain_odd_data,
  input  logic                          in_valid,
  input  logic                          in_sol,
  input  logic                          in_eol,
  output logic [9:0]                    out_gain
);

  localparam int COLUMN_WIDTH = $clog2(REGION_COLS);
  localparam logic [COLUMN_WIDTH-1:0] LAST_COLUMN = COLUMN_WIDTH'(REGION_COLS - 1);

  // gain words of the closed statistics set: region row i in memory i mod 2, six gains a word,
  // word w of the row at address {GAIN_PAGE, i[2:1], w}, above the records (addresses 0 to 239)
  localparam logic [3:0] GAIN_PAGE = 4'hf;

  // row triggers: row 0 two cycles after the start of frame, row r+1 after the last pixel of row r
  logic [1:0] start_delay_q;
  logic       row_init;
  logic       row_step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay_q <= '0;
      row_step_q <= 1'b0;
    end else begin
      start_delay_q <= {start_delay_q[0], frame_start};
      row_step_q <= in_valid && in_eol;
    end
  end

  assign row_init = start_delay_q[1];

  // vertical position of the next row: u = r - (RH >> 1), region row i, remainder u mod RH
  logic        row_before_q;
  logic [7:0]  row_lead_q;
  logic [2:0]  row_index_q;
  logic [8:0]  row_remainder_q;
  logic [15:0] row_accumulator_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_before_q <= 1'b1;
      row_lead_q <= '0;
      row_index_q <= '0;
      row_remainder_q <= '0;
      row_accumulator_q <= '0;
    end else if (row_init) begin
      row_before_q <= region_height[8:1] != 8'd0;
      row_lead_q <= region_height[8:1];
      row_index_q <= '0;
      row_remainder_q <= '0;
      row_accumulator_q <= '0;
    end else if (row_step_q) begin
      if (row_before_q) begin
        row_lead_q <= row_lead_q - 8'd1;
        row_before_q <= row_lead_q != 8'd1;
      end else if (row_remainder_q == region_height - 9'd1) begin
        row_remainder_q <= '0;
        row_accumulator_q <= '0;
        if (row_index_q != 3'd7) begin
          row_index_q <= row_index_q + 3'd1;
        end
      end else begin
        row_remainder_q <= row_remainder_q + 9'd1;
        row_accumulator_q <= 16'(row_accumulator_q + region_height_recip);
      end
    end
  end

  // row selects and vertical fraction, static while a row is filled
  logic       odd_row_q;
  logic [7:0] row_fraction_q;

  always_ff @(posedge clk) begin
    odd_row_q <= row_index_q[0];
    if (row_before_q || row_index_q == 3'd7) begin
      row_fraction_q <= '0;
    end else begin
      row_fraction_q <= row_accumulator_q[15:8];
    end
  end

  // fill sequencer: the first read leaves with the new row index, its data comes back
  // five cycles later when the fill starts; then one region column a cycle
  logic                    start_fill_q;
  logic [3:0]              fill_wait_q;
  logic                    fill_active_q;
  logic [COLUMN_WIDTH-1:0] fill_column_q;
  logic [2:0]              fill_lane_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_fill_q <= 1'b0;
      fill_wait_q <= '0;
    end else begin
      start_fill_q <= row_init || row_step_q;
      fill_wait_q <= {fill_wait_q[2:0], start_fill_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active_q <= 1'b0;
      fill_column_q <= '0;
      fill_lane_q <= '0;
    end else if (fill_wait_q[3]) begin
      fill_active_q <= 1'b1;
      fill_column_q <= '0;
      fill_lane_q <= '0;
    end else if (fill_active_q) begin
      fill_column_q <= fill_column_q + 1'b1;
      if (fill_lane_q == 3'd5) begin
        fill_lane_q <= '0;
      end else begin
        fill_lane_q <= fill_lane_q + 3'd1;
      end
      if (fill_column_q == LAST_COLUMN) begin
        fill_active_q <= 1'b0;
      end
    end
  end

  // gain reads: the word pair of each region column is read four cycles ahead of its fill
  // cycle, since the wrapper's read data is valid only in the cycle after it returns
  logic                    read_active_q;
  logic [COLUMN_WIDTH-1:0] read_column_q;
  logic [2:0]              read_lane_q;
  logic [1:0]              read_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active_q <= 1'b0;
      read_column_q <= '0;
      read_lane_q <= '0;
      read_word_q <= '0;
    end else if (start_fill_q) begin
      read_active_q <= 1'b1;
      read_column_q <= '0;
      read_lane_q <= '0;
      read_word_q <= '0;
    end else if (read_active_q) begin
      read_column_q <= read_column_q + 1'b1;
      if (read_lane_q == 3'd5) begin
        read_lane_q <= '0;
        read_word_q <= read_word_q + 2'd1;
      end else begin
        read_lane_q <= read_lane_q + 3'd1;
      end
      if (read_column_q == LAST_COLUMN) begin
        read_active_q <= 1'b0;
      end
    end
  end

  // region rows i and i + 1 sit in different memories; at region row 7 the even address wraps to row 0,
  // which the fraction 0 of that row cancels
  assign gain_read = gains_valid && read_active_q;
  assign gain_even_address = {GAIN_PAGE, row_index_q[2:1] + 2'(row_index_q[0]), read_word_q};
  assign gain_odd_address = {GAIN_PAGE, row_index_q[2:1], read_word_q};

  // lane select; unity gains until a calculator pass has finished
  logic [9:0] even_gain_q;
  logic [9:0] odd_gain_q;
  logic       select_valid_q;

  always_ff @(posedge clk) begin
    if (gains_valid) begin
      even_gain_q <= gain_even_data[10 * fill_lane_q +: 10];
      odd_gain_q <= gain_odd_data[10 * fill_lane_q +: 10];
    end else begin
      even_gain_q <= 10'd256;
      odd_gain_q <= 10'd256;
    end
  end

  // fill stages after the lane select: difference, product, gain
  logic slope_valid_q;
  logic product_valid_q;
  logic result_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid_q <= 1'b0;
      slope_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      select_valid_q <= fill_active_q;
      slope_valid_q <= select_valid_q;
      product_valid_q <= slope_valid_q;
      result_valid_q <= product_valid_q;
    end
  end

  // horizontal position of the pixel: u = c - (RW >> 1), region column j, remainder u mod RW
  logic                    column_before_q;
  logic [7:0]              column_lead_q;
  logic [COLUMN_WIDTH-1:0] region_column_q;
  logic [8:0]              column_remainder_q;
  logic [15:0]             column_accumulator_q;
  logic                    column_step;

  assign column_step = in_valid && !in_sol && !column_before_q && column_remainder_q == region_width - 9'd1
                       && region_column_q != LAST_COLUMN;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_before_q <= 1'b1;
      column_lead_q <= '0;
      region_column_q <= '0;
    end else if (in_valid) begin
      if (in_sol) begin
        column_before_q <= region_width[8:1] != 8'd0;
        column_lead_q <= region_width[8:1];
        region_column_q <= '0;
      end else if (column_before_q) begin
        column_lead_q <= column_lead_q - 8'd1;
        column_before_q <= column_lead_q != 8'd1;
      end else if (column_step) begin
        region_column_q <= region_column_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_sol || column_before_q || column_remainder_q == region_width - 9'd1) begin
        column_remainder_q <= '0;
        column_accumulator_q <= '0;
      end else begin
        column_remainder_q <= column_remainder_q + 9'd1;
        column_accumulator_q <= 16'(column_accumulator_q + region_width_recip);
      end
    end
  end

  // vertically interpolated gains gv[j] of the current row in a shift chain: the fill shifts
  // gv[0] to gv[REGION_COLS-1] in at the top, and every region column step of the pixels
  // shifts it down once, a cycle after the step, so that gain_chain[0] holds gv[j] and
  // gain_chain[1] gv[j+1], or gain_chain[1] and gain_chain[2] in the cycle after a step
  logic [9:0] gain_chain [REGION_COLS];
  logic       column_step_q;
  logic       chain_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_step_q <= 1'b0;
    end else begin
      column_step_q <= column_step;
    end
  end

  catnip_clock_gate u_chain_gate (
    .clk(clk),
    .enable(result_valid_q || column_step_q || rst),
    .test_enable(test_enable),
    .gated_clk(chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int k = 0; k < REGION_COLS - 1; k++) begin
      gain_chain[k] <= gain_chain[k + 1];
    end
    gain_chain[REGION_COLS - 1] <= out_gain;
  end

  // gains of region columns j and j+1; the last column takes its own gain, with fraction 0
  logic [9:0] left_gain;
  logic [9:0] right_gain;
  logic [9:0] left_gain_q;
  logic [9:0] right_gain_q;
  logic [7:0] column_fraction_q;

  assign left_gain = column_step_q ? gain_chain[1] : gain_chain[0];
  assign right_gain = column_step_q ? gain_chain[2] : gain_chain[1];

  always_ff @(posedge clk) begin
    left_gain_q <= left_gain;
    if (region_column_q == LAST_COLUMN) begin
      right_gain_q <= left_gain;
    end else begin
      right_gain_q <= right_gain;
    end
    if (column_before_q || region_column_q == LAST_COLUMN) begin
      column_fraction_q <= '0;
    end else begin
      column_fraction_q <= column_accumulator_q[15:8];
    end
  end

  // one interpolation serves both directions: gv[j] between region rows i and i + 1 while a row
  // is filled in the horizontal blanking, the pixel's gain between gv[j] and gv[j+1] otherwise
  logic [9:0]         low_gain;
  logic [9:0]         high_gain;
  logic [9:0]         start_gain;
  logic [9:0]         end_gain;
  logic [7:0]         fraction;
  logic signed [10:0] slope_q;
  logic [9:0]         base_q;
  logic [7:0]         fraction_q;

  assign low_gain = odd_row_q ? odd_gain_q : even_gain_q;
  assign high_gain = odd_row_q ? even_gain_q : odd_gain_q;
  assign start_gain = select_valid_q ? low_gain : left_gain_q;
  assign end_gain = select_valid_q ? high_gain : right_gain_q;
  assign fraction = select_valid_q ? row_fraction_q : column_fraction_q;

  always_ff @(posedge clk) begin
    slope_q <= $signed({1'b0, end_gain}) - $signed({1'b0, start_gain});
    base_q <= start_gain;
    fraction_q <= fraction;
  end

  // product, rounded
  logic signed [19:0] product;
  logic signed [19:0] product_q;
  logic [9:0]         product_base_q;

  assign product = slope_q * $signed({1'b0, fraction_q});

  always_ff @(posedge clk) begin
    product_q <= product + 20'sd128;
    product_base_q <= base_q;
  end

  // gain
  always_ff @(posedge clk) begin
    out_gain <= 10'($signed({1'b0, product_base_q}) + 11'(product_q >>> 8));
  end

  // a pixel while a fill is in flight means that horizontal blanking was below its minimum
  logic fill_busy;

  assign fill_busy = start_fill_q || fill_wait_q != '0 || fill_active_q || select_valid_q || slope_valid_q
                     || product_valid_q || result_valid_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && fill_busy));
    end
  end

endmodule
