module catnip_coef_encode #(
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [7:0]                in_a,
  input  logic [13:0]               in_mean,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  output logic                      out_valid,
  output logic [18:0]               out_code,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  localparam int LATENCY = 6;
  localparam int STAGES = LATENCY - 1;

  logic                      stage_valid [1:STAGES];
  logic [7:0]                held_a;

  logic [7:0]  product_low;
  logic [14:0] product_high;
  logic [13:0] product_rounded;
  logic [13:0] mean_rounded;
  logic [13:0] b;
  logic [2:0]  exponent;
  logic [13:0] b_held;
  logic [2:0]  exponent_held;
  logic [14:0] b_rounded;
  logic [2:0]  exponent_rounded;
  logic        mantissa_carry;
  logic [7:0]  mantissa;

  // sideband and a
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= in_valid;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  catnip_delay #(
    .WIDTH(SIDEBAND_WIDTH),
    .DEPTH(LATENCY)
  ) u_sideband_delay (
    .clk(clk),
    .in_data(in_sideband),
    .out_data(out_sideband)
  );

  catnip_delay #(
    .WIDTH(8),
    .DEPTH(STAGES)
  ) u_a_delay (
    .clk(clk),
    .in_data(in_a),
    .out_data(held_a)
  );

  // stage 1: partial products of a m
  always_ff @(posedge clk) begin
    product_low <= 8'((15'(in_a) * 15'(in_mean[6:0])) >> 7);
    product_high <= in_a * in_mean[13:7];
  end

  // stage 2: (a m + 128) >> 8, with a m = 128 high + low
  always_ff @(posedge clk) begin
    product_rounded <= 14'((16'(product_high) + 16'(product_low) + 16'd1) >> 1);
  end

  // m alongside
  catnip_delay #(
    .WIDTH(14),
    .DEPTH(2)
  ) u_mean_delay (
    .clk(clk),
    .in_data(in_mean),
    .out_data(mean_rounded)
  );

  // stage 3: b = m - ((a m + 128) >> 8), never negative
  always_ff @(posedge clk) begin
    b <= mean_rounded - product_rounded;
  end

  // stage 4: exponent floor(log2(b)) - 7, or 0 below 256
  always_comb begin
    if (b[13]) begin
      exponent = 3'd6;
    end else if (b[12]) begin
      exponent = 3'd5;
    end else if (b[11]) begin
      exponent = 3'd4;
    end else if (b[10]) begin
      exponent = 3'd3;
    end else if (b[9]) begin
      exponent = 3'd2;
    end else if (b[8]) begin
      exponent = 3'd1;
    end else begin
      exponent = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    exponent_held <= exponent;
  end

  catnip_delay #(
    .WIDTH(14),
    .DEPTH(1)
  ) u_b_delay (
    .clk(clk),
    .in_data(b),
    .out_data(b_held)
  );

  // stage 5: round at the lowest kept bit, from exponent 2 up
  always_ff @(posedge clk) begin
    if (exponent_held >= 3'd2) begin
      b_rounded <= 15'(b_held) + (15'd1 << (exponent_held - 3'd2));
    end else begin
      b_rounded <= 15'(b_held);
    end
    exponent_rounded <= exponent_held;
  end

  // stage 6: mantissa; a rounding carry to 512 moves to the next exponent
  always_comb begin
    case (exponent_rounded)
      3'd2: {mantissa_carry, mantissa} = {b_rounded[10], b_rounded[8:1]};
      3'd3: {mantissa_carry, mantissa} = {b_rounded[11], b_rounded[9:2]};
      3'd4: {mantissa_carry, mantissa} = {b_rounded[12], b_rounded[10:3]};
      3'd5: {mantissa_carry, mantissa} = {b_rounded[13], b_rounded[11:4]};
      3'd6: {mantissa_carry, mantissa} = {b_rounded[14], b_rounded[12:5]};
      default: {mantissa_carry, mantissa} = {b_rounded[9], b_rounded[7:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (mantissa_carry) begin
      out_code <= {held_a, exponent_rounded + 3'd1, 8'd0};
    end else begin
      out_code <= {held_a, exponent_rounded, mantissa};
    end
  end

endmodule
