module catnip_linearize #(
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  input  logic [9:0]                in_luma,
  output logic                      out_valid,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband,
  output logic [13:0]               out_linear
);

  import catnip_tables_pkg::lin_knot;

  localparam int LATENCY = 4;

  logic [LATENCY-1:0]        valid_delay;
  logic [SIDEBAND_WIDTH-1:0] sideband_delay [LATENCY];

  logic [13:0] knot_low;
  logic [13:0] knot_high;
  logic [3:0]  fraction;
  logic [13:0] base_1;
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
    base_1 <= knot_low;
    step <= knot_high - knot_low;
    fraction_1 <= fraction;
  end

  // step times the fraction
  always_ff @(posedge clk) begin
    base_2 <= base_1;
    product <= step * fraction_1;
  end

  // rounded sum
  always_ff @(posedge clk) begin
    out_linear <= base_2 + 14'((product + 18'd8) >> 4);
  end

  // valid and sideband alongside
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    sideband_delay[0] <= in_sideband;
    for (int stage = 1; stage < LATENCY; stage++) begin
      sideband_delay[stage] <= sideband_delay[stage-1];
    end
  end

  assign out_valid = valid_delay[LATENCY-1];
  assign out_sideband = sideband_delay[LATENCY-1];

endmodule
