module catnip_curve (
  input  logic          clk,
  input  logic [13:0]   in_base,
  input  logic [134:0]  curve_knots,
  output logic [14:0]   out_value
);

  // knot lookup
  logic [14:0] knots [9];
  logic [14:0] low_knot_q;
  logic [14:0] high_knot_q;
  logic [10:0] fraction_q;

  for (genvar index = 0; index < 9; index++) begin : g_knot
    assign knots[index] = curve_knots[15 * index +: 15];
  end

  always_ff @(posedge clk) begin
    low_knot_q <= knots[4'(in_base[13:11])];
    high_knot_q <= knots[4'(in_base[13:11]) + 4'd1];
    fraction_q <= in_base[10:0];
  end

  // segment slope
  logic signed [15:0] slope_q;
  logic [14:0]        slope_knot_q;
  logic [10:0]        slope_fraction_q;

  always_ff @(posedge clk) begin
    slope_q <= $signed({1'b0, high_knot_q}) - $signed({1'b0, low_knot_q});
    slope_knot_q <= low_knot_q;
    slope_fraction_q <= fraction_q;
  end

  // partial products over the low 6 and high 5 fraction bits
  logic signed [22:0] low_product;
  logic signed [21:0] high_product;
  logic signed [22:0] low_product_q;
  logic signed [21:0] high_product_q;
  logic [14:0]        product_knot_q;

  assign low_product = slope_q * $signed({1'b0, slope_fraction_q[5:0]});
  assign high_product = slope_q * $signed({1'b0, slope_fraction_q[10:6]});

  always_ff @(posedge clk) begin
    low_product_q <= low_product + 23'sd1024;
    high_product_q <= high_product;
    product_knot_q <= slope_knot_q;
  end

  // knot plus rounded product over 2048
  logic signed [21:0] total;

  assign total = $signed({2'b00, product_knot_q, 5'd0}) + high_product_q + 22'(low_product_q >>> 6);

  always_ff @(posedge clk) begin
    out_value <= 15'(total >>> 5);
  end

endmodule
