module catnip_expander #(
  parameter int REGION_COLS = 16,
  parameter int OUTPUT_DELAY = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  input  logic                        base_valid,
  input  logic [11:0]                 base_row,
  input  logic [11:0]                 base_col,
  input  logic                        base_sol,
  input  logic                        base_eol,
  input  logic [13:0]                 base_value,
  input  logic signed [14:0]          base_detail,
  input  logic [13:0]                 base_luma,
  input  logic [9:0]                  base_chroma,

  input  logic                        frame_start,
  input  logic [11:0]                 frame_height,
  input  logic [7:0]                  detail_gain,
  input  logic [15:0]                 peak_level,
  input  logic [8:0]                  region_width,
  input  logic [8:0]                  region_height,
  input  logic [13:0]                 region_width_recip,
  input  logic [16:0]                 region_height_recip,
  input  logic [134:0]                curve_knots,
  input  logic                        gains_valid,
  output logic                        gain_read,
  output logic [7:0]                  gain_even_address,
  output logic [7:0]                  gain_odd_address,
  input  logic [63:0]                 gain_even_data,
  input  logic [63:0]                 gain_odd_data,

  input  logic                        ack_valid,
  input  logic [23:0]                 ack_data,
  input  logic                        ack_last,

  output logic [23:0]                 m_axis_tdata,
  output logic                        m_axis_tvalid,
  output logic                        m_axis_tuser,
  output logic                        m_axis_tlast
);

  // register stages of the units below, counted from the input registers
  localparam int GAIN_LATENCY = 5;
  localparam int CURVE_LATENCY = 4;
  localparam int LOG_TABLE_LATENCY = 5;
  localparam int RATIO_QUOTIENT_WIDTH = 12;
  localparam int DIVIDER_LATENCY = RATIO_QUOTIENT_WIDTH + 1;
  localparam int CHROMA_LATENCY = 4;

  // stage of each step after the input registers (stage 0)
  localparam int PRODUCT_STAGE = GAIN_LATENCY + 1;
  localparam int EXPANDED_STAGE = PRODUCT_STAGE + 1;
  localparam int POSITIVE_STAGE = EXPANDED_STAGE + 1;
  localparam int PEAK_PRODUCT_STAGE = POSITIVE_STAGE + 1;
  localparam int PEAK_SUM_STAGE = PEAK_PRODUCT_STAGE + 1;
  localparam int LINEAR_STAGE = PEAK_SUM_STAGE + 1;
  localparam int HLG_STAGE = LINEAR_STAGE + LOG_TABLE_LATENCY;
  localparam int DIVISOR_STAGE = LOG_TABLE_LATENCY + 1;
  localparam int RATIO_STAGE = HLG_STAGE + DIVIDER_LATENCY;
  localparam int CHROMA_STAGE = RATIO_STAGE + CHROMA_LATENCY;

  // base beat in cycle t leaves m_axis in cycle t + LATENCY + OUTPUT_DELAY; read by the top level
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = CHROMA_STAGE + 2;
  /* verilator lint_on UNUSEDPARAM */

  // input registers
  logic               valid_q;
  logic               sol_q;
  logic               eol_q;
  logic               first_q;
  logic               even_q;
  logic [13:0]        value_q;
  logic signed [14:0] detail_q;
  logic [13:0]        luma_q;
  logic [9:0]         chroma_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    sol_q <= base_sol;
    eol_q <= base_eol;
    first_q <= base_row == 12'd0 && base_col == 12'd0;
    even_q <= !base_col[0];
    value_q <= base_value;
    detail_q <= base_detail;
    luma_q <= base_luma;
    chroma_q <= base_chroma;
  end

  // local gain
  logic [9:0] gain;

  catnip_gain_interp #(
    .REGION_COLS(REGION_COLS)
  ) u_gain_interp (
    .clk,
    .rst,
    .test_enable,
    .frame_start,
    .region_width,
    .region_height,
    .region_width_recip,
    .region_height_recip,
    .gains_valid,
    .gain_read,
    .gain_even_address,
    .gain_odd_address,
    .gain_even_data,
    .gain_odd_data,
    .in_valid(valid_q),
    .in_sol(sol_q),
    .in_eol(eol_q),
    .out_gain(gain)
  );

  // curve, delayed to meet the gain
  logic [14:0] curve_value;
  logic [14:0] curve_value_q;

  catnip_curve u_curve (
    .clk,
    .in_base(value_q),
    .curve_knots,
    .out_value(curve_value)
  );

  catnip_delay #(
    .WIDTH(15),
    .DEPTH(GAIN_LATENCY - CURVE_LATENCY)
  ) u_curve_delay (
    .clk,
    .in_data(curve_value),
    .out_data(curve_value_q)
  );

  // detail boost over the low and high gain nibbles
  logic signed [18:0] detail_low_product;
  logic signed [18:0] detail_high_product;
  logic signed [18:0] detail_low_product_q;
  logic signed [18:0] detail_high_product_q;
  logic signed [18:0] boost;
  logic signed [18:0] boost_q;

  assign detail_low_product = detail_q * $signed({1'b0, detail_gain[3:0]});
  assign detail_high_product = detail_q * $signed({1'b0, detail_gain[7:4]});

  always_ff @(posedge clk) begin
    detail_low_product_q <= detail_low_product;
    detail_high_product_q <= detail_high_product;
  end

  assign boost = detail_high_product_q + (detail_low_product_q >>> 4);

  catnip_delay #(
    .WIDTH(19),
    .DEPTH(EXPANDED_STAGE - 1)
  ) u_boost_delay (
    .clk,
    .in_data(boost),
    .out_data(boost_q)
  );

  // expanded base: curve times gain over the low and high 5 gain bits
  logic [19:0] expand_low_product;
  logic [19:0] expand_high_product;
  logic [20:0] expand_low_product_q;
  logic [19:0] expand_high_product_q;
  logic [20:0] expand_sum;
  logic [16:0] expanded_q;

  assign expand_low_product = curve_value_q * gain[4:0];
  assign expand_high_product = curve_value_q * gain[9:5];

  always_ff @(posedge clk) begin
    expand_low_product_q <= 21'(expand_low_product) + 21'd128;
    expand_high_product_q <= expand_high_product;
  end

  assign expand_sum = 21'(expand_high_product_q) + 21'(expand_low_product_q >> 5);

  always_ff @(posedge clk) begin
    expanded_q <= 17'(expand_sum >> 3);
  end

  // base plus boosted detail, negative sums to 0
  logic signed [19:0] boosted_sum;
  logic [18:0]        positive_q;

  assign boosted_sum = $signed({3'b000, expanded_q}) + 20'(boost_q);

  always_ff @(posedge clk) begin
    if (boosted_sum < 20'sd0) begin
      positive_q <= '0;
    end else begin
      positive_q <= boosted_sum[18:0];
    end
  end

  // peak scaling over the low and high peak bytes
  logic [26:0] peak_low_product;
  logic [26:0] peak_high_product;
  logic [26:0] peak_low_product_q;
  logic [26:0] peak_high_product_q;
  logic [23:0] peak_sum_q;
  logic [15:0] linear_q;

  assign peak_low_product = positive_q * peak_level[7:0];
  assign peak_high_product = positive_q * peak_level[15:8];

  always_ff @(posedge clk) begin
    peak_low_product_q <= peak_low_product + 27'd2048;
    peak_high_product_q <= peak_high_product;
  end

  always_ff @(posedge clk) begin
    peak_sum_q <= 24'((28'(peak_high_product_q) + 28'(peak_low_product_q >> 8)) >> 4);
  end

  always_ff @(posedge clk) begin
    if (peak_sum_q[23:16] != 8'd0) begin
      linear_q <= 16'hffff;
    end else begin
      linear_q <= peak_sum_q[15:0];
    end
  end

  // hlg encoding
  logic [11:0] hlg;

  catnip_log_table #(
    .TABLE("hlg"),
    .INPUT_WIDTH(16),
    .VALUE_WIDTH(12)
  ) u_hlg_table (
    .clk,
    .in_value(linear_q),
    .out_value(hlg)
  );

  // sdr luma code of the pixel, and the ratio divisor
  logic [9:0] sdr_code;
  logic [9:0] divisor_q;
  logic       dark_q;
  logic [9:0] divisor;
  logic       dark;

  catnip_log_table #(
    .TABLE("inv709"),
    .INPUT_WIDTH(14),
    .VALUE_WIDTH(10)
  ) u_inv709_table (
    .clk,
    .in_value(luma_q),
    .out_value(sdr_code)
  );

  always_ff @(posedge clk) begin
    divisor_q <= sdr_code - 10'd64;
    dark_q <= sdr_code < 10'd80;
  end

  catnip_delay #(
    .WIDTH(11),
    .DEPTH(HLG_STAGE - DIVISOR_STAGE)
  ) u_divisor_delay (
    .clk,
    .in_data({dark_q, divisor_q}),
    .out_data({dark, divisor})
  );

  // pixel sideband up to the divider
  logic       sideband_valid_q [HLG_STAGE];
  logic       sideband_first;
  logic       sideband_last;
  logic       sideband_even;
  logic [9:0] sideband_chroma;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < HLG_STAGE; stage++) begin
        sideband_valid_q[stage] <= 1'b0;
      end
    end else begin
      sideband_valid_q[0] <= valid_q;
      for (int stage = 1; stage < HLG_STAGE; stage++) begin
        sideband_valid_q[stage] <= sideband_valid_q[stage - 1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(13),
    .DEPTH(HLG_STAGE)
  ) u_sideband_delay (
    .clk,
    .in_data({first_q, eol_q, even_q, chroma_q}),
    .out_data({sideband_first, sideband_last, sideband_even, sideband_chroma})
  );

  // luma ratio: (hlg << 6) / (v - 64), 4095 when the quotient reaches 4096, 256 when v < 80
  localparam int RATIO_SIDEBAND_WIDTH = 27;

  logic                            overflow;
  logic [11:0]                     luma_code;
  logic [RATIO_SIDEBAND_WIDTH-1:0] ratio_sideband_in;
  logic [RATIO_SIDEBAND_WIDTH-1:0] ratio_sideband_out;
  logic                            ratio_valid;
  logic [11:0]                     quotient;

  assign overflow = 10'(hlg[11:6]) >= divisor;
  assign luma_code = hlg + 12'd256;
  assign ratio_sideband_in = {
    sideband_first,
    sideband_last,
    sideband_even,
    dark,
    overflow,
    sideband_chroma,
    luma_code
  };

  catnip_array_divider #(
    .DIVIDEND_WIDTH(18),
    .DIVISOR_WIDTH(10),
    .QUOTIENT_WIDTH(RATIO_QUOTIENT_WIDTH),
    .SIDEBAND_WIDTH(RATIO_SIDEBAND_WIDTH)
  ) u_ratio_divider (
    .clk,
    .rst,
    .in_valid(sideband_valid_q[HLG_STAGE - 1]),
    .dividend({hlg, 6'd0}),
    .divisor,
    .in_sideband(ratio_sideband_in),
    .out_valid(ratio_valid),
    .quotient,
    .out_sideband(ratio_sideband_out)
  );

  logic        ratio_first;
  logic        ratio_last;
  logic        ratio_even;
  logic        ratio_dark;
  logic        ratio_overflow;
  logic [9:0]  ratio_chroma;
  logic [11:0] ratio_luma_code;

  assign {ratio_first, ratio_last, ratio_even, ratio_dark, ratio_overflow, ratio_chroma, ratio_luma_code} = ratio_sideband_out;

  // chroma scaled by the ratio of the even column of its pair
  logic [11:0] scaled_chroma;

  catnip_chroma_scale u_chroma_scale (
    .clk,
    .in_valid(ratio_valid),
    .in_even(ratio_even),
    .in_dark(ratio_dark),
    .in_overflow(ratio_overflow),
    .in_quotient(quotient),
    .in_chroma(ratio_chroma),
    .out_chroma(scaled_chroma)
  );

  // luma and sideband alongside the chroma scaling
  logic        pixel_valid_q [CHROMA_LATENCY];
  logic        pixel_first;
  logic        pixel_last;
  logic [11:0] pixel_luma;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < CHROMA_LATENCY; stage++) begin
        pixel_valid_q[stage] <= 1'b0;
      end
    end else begin
      pixel_valid_q[0] <= ratio_valid;
      for (int stage = 1; stage < CHROMA_LATENCY; stage++) begin
        pixel_valid_q[stage] <= pixel_valid_q[stage - 1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(14),
    .DEPTH(CHROMA_LATENCY)
  ) u_pixel_delay (
    .clk,
    .in_data({ratio_first, ratio_last, ratio_luma_code}),
    .out_data({pixel_first, pixel_last, pixel_luma})
  );

  // output formatter; acknowledges come one cycle ahead of the port and meet only its register
  catnip_output_formatter #(
    .OUTPUT_DELAY(OUTPUT_DELAY)
  ) u_output_formatter (
    .clk,
    .rst,
    .pixel_valid(pixel_valid_q[CHROMA_LATENCY - 1]),
    .pixel_first,
    .pixel_last,
    .pixel_data({scaled_chroma, pixel_luma}),
    .ack_valid,
    .ack_data,
    .ack_last,
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tuser,
    .m_axis_tlast
  );

  // base rows stay inside the frame
  always_ff @(posedge clk) begin
    if (!rst && base_valid) begin
      assert (base_row < frame_height);
    end
  end

endmodule
