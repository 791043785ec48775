module catnip_sequential_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 15,
  parameter int MULTIPLIER_WIDTH = 15
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     start,
  input  logic [MULTIPLICAND_WIDTH-1:0]            multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]              multiplier,
  output logic                                     busy,
  output logic                                     done,
  output logic [MULTIPLICAND_WIDTH+MULTIPLIER_WIDTH-1:0] product
);

  localparam int COUNT_WIDTH = $clog2(MULTIPLIER_WIDTH + 1);

  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_held;
  logic [MULTIPLICAND_WIDTH-1:0] upper;
  logic [MULTIPLIER_WIDTH-1:0]   lower;
  logic [COUNT_WIDTH-1:0]        steps_left;
  logic [MULTIPLICAND_WIDTH:0]   partial;

  // one shift-and-add step, multiplier bits from the least significant one
  assign partial = {1'b0, upper} + (lower[0] ? {1'b0, multiplicand_held} : '0);

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      steps_left <= COUNT_WIDTH'(MULTIPLIER_WIDTH);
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

  // data path: the partial product shifts down through lower as multiplier bits are used
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand_held <= multiplicand;
      upper <= '0;
      lower <= multiplier;
    end else if (busy) begin
      upper <= partial[MULTIPLICAND_WIDTH:1];
      lower <= {partial[0], lower[MULTIPLIER_WIDTH-1:1]};
    end
  end

  assign product = {upper, lower};

endmodule
