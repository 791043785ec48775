module catnip_chroma_scale (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_even,
  input  logic        in_dark,
  input  logic        in_overflow,
  input  logic [11:0] in_quotient,
  input  logic [9:0]  in_chroma,
  output logic [11:0] out_chroma
);

  // ratio of the pixel, and of the even column of its pair
  logic [11:0]        ratio;
  logic [11:0]        even_ratio_q;
  logic [11:0]        pair_ratio_q;
  logic signed [10:0] offset_q;

  always_comb begin
    if (in_dark) begin
      ratio = 12'd256;
    end else if (in_overflow) begin
      ratio = 12'd4095;
    end else begin
      ratio = in_quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_even) begin
      even_ratio_q <= ratio;
    end
  end

  always_ff @(posedge clk) begin
    if (in_even) begin
      pair_ratio_q <= ratio;
    end else begin
      pair_ratio_q <= even_ratio_q;
    end
    offset_q <= $signed({1'b0, in_chroma}) - 11'sd512;
  end

  // partial products over the low and high 6 ratio bits, with the rounding and the 2048 offset in the low one
  logic signed [18:0] low_product;
  logic signed [16:0] high_product;
  logic signed [18:0] low_product_q;
  logic signed [16:0] high_product_q;

  assign low_product = offset_q * $signed({1'b0, pair_ratio_q[5:0]});
  assign high_product = offset_q * $signed({1'b0, pair_ratio_q[11:6]});

  always_ff @(posedge clk) begin
    low_product_q <= low_product + 19'sd131104;
    high_product_q <= high_product;
  end

  // sum
  logic signed [16:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_q <= high_product_q + 17'(low_product_q >>> 6);
  end

  // clamp to the 12-bit video range of BT.2100, 16 to 4079
  always_ff @(posedge clk) begin
    if (scaled_q < 17'sd16) begin
      out_chroma <= 12'd16;
    end else if (scaled_q > 17'sd4079) begin
      out_chroma <= 12'd4079;
    end else begin
      out_chroma <= scaled_q[11:0];
    end
  end

endmodule
