module catnip_array_divider #(
  parameter int DIVIDEND_WIDTH = 36,
  parameter int DIVISOR_WIDTH = 28,
  parameter int QUOTIENT_WIDTH = 8,
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  input  logic [SIDEBAND_WIDTH-1:0] in_sideband,
  output logic                      out_valid,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic [SIDEBAND_WIDTH-1:0] out_sideband
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = QUOTIENT_WIDTH + 1;
  /* verilator lint_on UNUSEDPARAM */

  // the quotient fits, so the dividend is below divisor << QUOTIENT_WIDTH and its
  // bits from REMAINDER_WIDTH up are zero
  localparam int REMAINDER_WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH;

  // stage 0 is the input register, stage k decides quotient bit QUOTIENT_WIDTH-k
  logic                       valid_stage [0:QUOTIENT_WIDTH];
  logic [REMAINDER_WIDTH-1:0] remainder_stage [0:QUOTIENT_WIDTH-1];
  logic [DIVISOR_WIDTH-1:0]   divisor_stage [0:QUOTIENT_WIDTH-1];

  logic                       fits [1:QUOTIENT_WIDTH];
  logic [REMAINDER_WIDTH-1:0] next_remainder [1:QUOTIENT_WIDTH-1];

  // restoring step: subtract divisor << SHIFT when it fits
  for (genvar k = 1; k <= QUOTIENT_WIDTH; k++) begin : step
    localparam int SHIFT = QUOTIENT_WIDTH - k;
    logic [DIVISOR_WIDTH-1:0]     stage_divisor;
    logic [SHIFT+DIVISOR_WIDTH:0] stage_remainder;
    logic [DIVISOR_WIDTH:0]       trial;
    logic [DIVISOR_WIDTH:0]       difference;

    // even stages hold the divisor's complement, the input stage the dividend's
    if ((k - 1) % 2 == 0) begin : complement
      assign stage_divisor = ~divisor_stage[k-1];
    end else begin : direct
      assign stage_divisor = divisor_stage[k-1];
    end

    if (k == 1) begin : first
      assign stage_remainder = ~remainder_stage[0][SHIFT+DIVISOR_WIDTH:0];
    end else begin : later
      assign stage_remainder = remainder_stage[k-1][SHIFT+DIVISOR_WIDTH:0];
    end

    assign trial = stage_remainder[SHIFT +: DIVISOR_WIDTH + 1];
    assign difference = trial - {1'b0, stage_divisor};
    assign fits[k] = !difference[DIVISOR_WIDTH];

    // the kept remainder is below divisor << SHIFT
    if (k < QUOTIENT_WIDTH) begin : keep
      logic [DIVISOR_WIDTH-1:0] kept;
      assign kept = fits[k] ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      assign next_remainder[k] = REMAINDER_WIDTH'({kept, stage_remainder[SHIFT-1:0]});
    end

    // quotient bit from stage k to the output
    catnip_delay #(
      .WIDTH(1),
      .DEPTH(QUOTIENT_WIDTH - k + 1)
    ) u_quotient_delay (
      .clk(clk),
      .in_data(fits[k]),
      .out_data(quotient[SHIFT])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= QUOTIENT_WIDTH; k++) begin
        valid_stage[k] <= 1'b0;
      end
    end else begin
      valid_stage[0] <= in_valid;
      for (int k = 1; k <= QUOTIENT_WIDTH; k++) begin
        valid_stage[k] <= valid_stage[k-1];
      end
    end
  end

  // the divisor passes from stage to stage inverted, since the kit's flip-flops have
  // only an inverted output
  always_ff @(posedge clk) begin
    remainder_stage[0] <= ~REMAINDER_WIDTH'(dividend);
    divisor_stage[0] <= ~divisor;
    for (int k = 1; k < QUOTIENT_WIDTH; k++) begin
      remainder_stage[k] <= next_remainder[k];
      divisor_stage[k] <= ~divisor_stage[k-1];
    end
  end

  catnip_delay #(
    .WIDTH(SIDEBAND_WIDTH),
    .DEPTH(QUOTIENT_WIDTH + 1)
  ) u_sideband_delay (
    .clk(clk),
    .in_data(in_sideband),
    .out_data(out_sideband)
  );

  assign out_valid = valid_stage[QUOTIENT_WIDTH];

endmodule
