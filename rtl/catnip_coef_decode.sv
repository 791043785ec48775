module catnip_coef_decode (
  input  logic        clk,
  input  logic [18:0] code,
  output logic [7:0]  a,
  output logic [14:0] b
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1;
  /* verilator lint_on UNUSEDPARAM */

  logic [2:0]  exponent;
  logic [7:0]  mantissa;
  logic [14:0] normal;

  // b' = (256 + u) << (e - 1), or u at exponent 0
  assign exponent = code[10:8];
  assign mantissa = code[7:0];
  assign normal = {6'd0, 1'b1, mantissa} << (exponent - 3'd1);

  catnip_delay #(
    .WIDTH(8),
    .DEPTH(1)
  ) u_a_delay (
    .clk(clk),
    .in_data(code[18:11]),
    .out_data(a)
  );

  always_ff @(posedge clk) begin
    if (exponent == 3'd0) begin
      b <= 15'(mantissa);
    end else begin
      b <= normal;
    end
  end

endmodule
