module divider_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [31:0] dividend = '0;
  logic [17:0] divisor = 18'd1;
  logic        busy;
  logic        done;
  logic [13:0] quotient;
  int          errors = 0;
  int          cycles;
  logic [31:0] expected;

  catnip_sequential_divider #(
    .DIVIDEND_WIDTH(32),
    .DIVISOR_WIDTH(18),
    .QUOTIENT_WIDTH(14)
  ) dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .dividend(dividend),
    .divisor(divisor),
    .busy(busy),
    .done(done),
    .quotient(quotient)
  );

  always #5 clk = !clk;

  task automatic divide(input logic [31:0] a, input logic [17:0] b);
    @(negedge clk);
    dividend = a;
    divisor = b;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    dividend = 'x;
    divisor = 'x;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    expected = a / 32'(b);
    if (cycles != 15 || quotient != expected[13:0]) begin
      $display("divider: %0d / %0d gave %0d after %0d cycles, expected %0d after 15", a, b, quotient, cycles, expected);
      errors++;
    end
  endtask

  initial begin
    logic [17:0] b;
    logic [13:0] q;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    divide(32'd0, 18'd1);
    divide(32'd16383, 18'd1);
    divide(32'd2987210688, 18'd182336);
    divide(32'd182335 * 16383 + 182334, 18'd182335);
    divide(32'd67104768, 18'd4096);
    divide(32'd67104768, 18'd16383);
    divide(32'd46676736, 18'd182336);
    for (int i = 0; i < 2000; i++) begin
      b = 18'($urandom_range(1, 262143));
      q = 14'($urandom);
      divide(32'(64'(b) * q + $urandom_range(0, 32'(b) - 1)), b);
    end
    if (errors == 0) begin
      $display("PASS divider");
    end else begin
      $display("FAIL divider: %0d errors", errors);
    end
    $finish;
  end

endmodule
