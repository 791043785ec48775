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
  logic [SIDEBAND_WIDTH-1:0]  sideband_stage [0:QUOTIENT_WIDTH];
  logic [QUOTIENT_WIDTH-1:0]  quotient_stage [1:QUOTIENT_WIDTH];
  logic [REMAINDER_WIDTH-1:0] remainder_stage [0:QUOTIENT_WIDTH-1];
  logic [DIVISOR_WIDTH-1:0]   divisor_stage [0:QUOTIENT_WIDTH-1];

  logic                       fits [1:QUOTIENT_WIDTH];
  logic [REMAINDER_WIDTH-1:0] next_remainder [1:QUOTIENT_WIDTH-1];

  // restoring step: subtract divisor << SHIFT when it fits
  for (genvar k = 1; k <= QUOTIENT_WIDTH; k++) begin : step
    localparam int SHIFT = QUOTIENT_WIDTH - k;
    logic [DIVISOR_WIDTH:0] trial;
    logic [DIVISOR_WIDTH:0] difference;

    assign trial = remainder_stage[k-1][SHIFT +: DIVISOR_WIDTH + 1];
    assign difference = trial - {1'b0, divisor_stage[k-1]};
    assign fits[k] = !difference[DIVISOR_WIDTH];

    // the kept remainder is below divisor << SHIFT
    if (k < QUOTIENT_WIDTH) begin : keep
      logic [DIVISOR_WIDTH-1:0] kept;
      assign kept = fits[k] ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      assign next_remainder[k] = REMAINDER_WIDTH'({kept, remainder_stage[k-1][SHIFT-1:0]});
    end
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

  always_ff @(posedge clk) begin
    remainder_stage[0] <= REMAINDER_WIDTH'(dividend);
    divisor_stage[0] <= divisor;
    sideband_stage[0] <= in_sideband;
    quotient_stage[1] <= QUOTIENT_WIDTH'(fits[1]);
    sideband_stage[1] <= sideband_stage[0];
    for (int k = 2; k <= QUOTIENT_WIDTH; k++) begin
      quotient_stage[k] <= {quotient_stage[k-1][QUOTIENT_WIDTH-2:0], fits[k]};
      sideband_stage[k] <= sideband_stage[k-1];
    end
    for (int k = 1; k < QUOTIENT_WIDTH; k++) begin
      remainder_stage[k] <= next_remainder[k];
      divisor_stage[k] <= divisor_stage[k-1];
    end
  end

  assign out_valid = valid_stage[QUOTIENT_WIDTH];
  assign quotient = quotient_stage[QUOTIENT_WIDTH];
  assign out_sideband = sideband_stage[QUOTIENT_WIDTH];

endmodule
