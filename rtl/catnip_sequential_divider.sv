module catnip_sequential_divider #(
  parameter int DIVIDEND_WIDTH = 32,
  parameter int DIVISOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 14
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // the dividend is below divisor << QUOTIENT_WIDTH whenever the quotient fits,
  // so its bits above EXTENDED_WIDTH are zero and may be dropped
  localparam int EXTENDED_WIDTH = QUOTIENT_WIDTH + DIVISOR_WIDTH;
  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [EXTENDED_WIDTH-1:0] extended_dividend;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [COUNT_WIDTH-1:0]    steps_left;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH:0]    difference;
  logic                      fits;

  assign extended_dividend = EXTENDED_WIDTH'(dividend);

  // one restoring step
  assign trial = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign difference = trial - {1'b0, divisor_held};
  assign fits = !difference[DIVISOR_WIDTH];

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
    end else if (busy) begin
      steps_left <= steps_left - 1'b1;
      if (steps_left == COUNT_WIDTH'(1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  // data path: dividend bits shift out at the top of shift while quotient bits enter at the bottom
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= extended_dividend[EXTENDED_WIDTH-1:QUOTIENT_WIDTH];
      shift <= extended_dividend[QUOTIENT_WIDTH-1:0];
      divisor_held <= divisor;
    end else if (busy) begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      shift <= {shift[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = shift;

endmodule
