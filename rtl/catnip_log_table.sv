module catnip_log_table #(
  parameter string TABLE = "hlg",
  parameter int INPUT_WIDTH = 16,
  parameter int VALUE_WIDTH = 12
) (
  input  logic                   clk,
  input  logic [INPUT_WIDTH-1:0] in_value,
  output logic [VALUE_WIDTH-1:0] out_value
);

  import catnip_tables_pkg::*;

  // eight segments per octave from 8 up, knot positions 0 to 7 below
  localparam int FRACTION_WIDTH = INPUT_WIDTH - 4;
  localparam int KNOTS = 8 * INPUT_WIDTH - 15;
  localparam int INDEX_WIDTH = $clog2(KNOTS);
  localparam int EXPONENT_WIDTH = $clog2(INPUT_WIDTH);

  function automatic int knot(input logic [INDEX_WIDTH-1:0] index);
    if (TABLE == "hlg") begin
      return int'(hlg_knot(index));
    end
    return int'(inv709_knot(index));
  endfunction

  function automatic int widest_slope();
    int widest;
    widest = 0;
    for (int index = 0; index < KNOTS - 1; index++) begin
      int slope;
      slope = knot(INDEX_WIDTH'(index + 1)) - knot(INDEX_WIDTH'(index));
      if (slope < 0) begin
        slope = -slope;
      end
      if (slope > widest) begin
        widest = slope;
      end
    end
    return widest;
  endfunction

  // slopes are signed, one bit wider than the steepest segment needs
  localparam int SLOPE_WIDTH = $clog2(widest_slope() + 1) + 1;
  localparam int PRODUCT_WIDTH = SLOPE_WIDTH + FRACTION_WIDTH + 1;

  logic [VALUE_WIDTH-1:0]          knot_values [KNOTS-1];
  logic signed [SLOPE_WIDTH-1:0]   knot_slopes [KNOTS-1];

  for (genvar index = 0; index < KNOTS - 1; index++) begin : g_knot
    assign knot_values[index] = VALUE_WIDTH'(knot(INDEX_WIDTH'(index)));
    assign knot_slopes[index] = SLOPE_WIDTH'(knot(INDEX_WIDTH'(index + 1)) - knot(INDEX_WIDTH'(index)));
  end

  // leading one
  logic [EXPONENT_WIDTH-1:0] exponent;
  logic [EXPONENT_WIDTH-1:0] exponent_q;
  logic [INPUT_WIDTH-1:0]    value_q;

  always_comb begin
    exponent = '0;
    for (int bit_index = 1; bit_index < INPUT_WIDTH; bit_index++) begin
      if (in_value[bit_index]) begin
        exponent = EXPONENT_WIDTH'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    value_q <= in_value;
  end

  // segment index and fraction; the fraction is left-aligned to FRACTION_WIDTH bits, so one fixed
  // shift by FRACTION_WIDTH replaces the shift by the segment's own fraction width
  logic [INPUT_WIDTH-2:0]    normalized;
  logic [INDEX_WIDTH-1:0]    segment;
  logic [INDEX_WIDTH-1:0]    segment_q;
  logic [FRACTION_WIDTH-1:0] fraction_q;

  assign normalized = (INPUT_WIDTH - 1)'(value_q << (EXPONENT_WIDTH'(INPUT_WIDTH - 1) - exponent_q));

  always_comb begin
    if (exponent_q < EXPONENT_WIDTH'(3)) begin
      segment = INDEX_WIDTH'(value_q[2:0]);
    end else begin
      segment = INDEX_WIDTH'({exponent_q, normalized[INPUT_WIDTH-2 -: 3]}) - INDEX_WIDTH'(16);
    end
  end

  always_ff @(posedge clk) begin
    segment_q <= segment;
    if (exponent_q < EXPONENT_WIDTH'(3)) begin
      fraction_q <= '0;
    end else begin
      fraction_q <= normalized[FRACTION_WIDTH-1:0];
    end
  end

  // knot lookup
  logic [VALUE_WIDTH-1:0]        base_q;
  logic signed [SLOPE_WIDTH-1:0] slope_q;
  logic [FRACTION_WIDTH-1:0]     lookup_fraction_q;

  always_ff @(posedge clk) begin
    base_q <= knot_values[segment_q];
    slope_q <= knot_slopes[segment_q];
    lookup_fraction_q <= fraction_q;
  end

  // slope times fraction, rounded
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [PRODUCT_WIDTH-1:0] product_q;
  logic [VALUE_WIDTH-1:0]          product_base_q;

  assign product = slope_q * $signed({1'b0, lookup_fraction_q});

  always_ff @(posedge clk) begin
    product_q <= product + PRODUCT_WIDTH'(1 << (FRACTION_WIDTH - 1));
    product_base_q <= base_q;
  end

  // interpolated value
  always_ff @(posedge clk) begin
    out_value <= product_base_q + VALUE_WIDTH'(product_q >>> FRACTION_WIDTH);
  end

endmodule
