module catnip_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : wire_through
    assign out_data = in_data;
  end else begin : line
    // the kit's flip-flops have only an inverted output, so odd stages hold the complement and each stage loads the previous stage's output without an inverter
    logic [WIDTH-1:0] stage [1:DEPTH];

    always_ff @(posedge clk) begin
      stage[1] <= ~in_data;
      for (int k = 2; k <= DEPTH; k++) begin
        stage[k] <= ~stage[k-1];
      end
    end

    if (DEPTH % 2 == 1) begin : odd
      assign out_data = ~stage[DEPTH];
    end else begin : even
      assign out_data = stage[DEPTH];
    end
  end

endmodule
