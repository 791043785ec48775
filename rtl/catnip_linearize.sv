module catnip_linearize (
  input  logic        clk,
  input  logic [9:0]  in_luma,
  output logic [13:0] out_linear
);

  import catnip_tables_pkg::lin_knot;

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */

  logic [13:0] knot_low;
  logic [13:0] knot_high;
  logic [3:0]  fraction;
  logic [13:0] step;
  logic [3:0]  fraction_1;
  logic [13:0] base_2;
  logic [17:0] product;

  // knots LIN[k] and LIN[k+1], k = y >> 4
  always_ff @(posedge clk) begin
    knot_low <= lin_knot({1'b0, in_luma[9:4]});
    knot_high <= lin_knot({1'b0, in_luma[9:4]} + 7'd1);
    fraction <= in_luma[3:0];
  end

  // step between the knots
  always_ff @(posedge clk) begin
    step <= knot_high - knot_low;
    fraction_1 <= fraction;
  end

  catnip_delay #(
    .WIDTH(14),
    .DEPTH(2)
  ) u_base_delay (
    .clk(clk),
    .in_data(knot_low),
    .out_data(base_2)
  );

  // step times the fraction
  always_ff @(posedge clk) begin
    product <= step * fraction_1;
  end

  // rounded sum
  always_ff @(posedge clk) begin
    out_linear <= base_2 + 14'((product + 18'd8) >> 4);
  end

endmodule
