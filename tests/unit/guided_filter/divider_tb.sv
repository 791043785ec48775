module divider_tb #(
  parameter int DIVIDEND_WIDTH = 36,
  parameter int DIVISOR_WIDTH = 28,
  parameter int QUOTIENT_WIDTH = 8
);

  localparam int LATENCY = QUOTIENT_WIDTH + 1;
  localparam int VECTORS = 20000;

  logic                      clk = 1'b0;
  logic                      rst = 1'b1;
  logic                      in_valid = 1'b0;
  logic [DIVIDEND_WIDTH-1:0] dividend = '0;
  logic [DIVISOR_WIDTH-1:0]  divisor = '1;
  logic [31:0]               in_sideband = '0;
  logic                      out_valid;
  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic [31:0]               out_sideband;

  // what was issued at each negative edge
  localparam int CYCLES = VECTORS + LATENCY + 4;
  logic                      issued [CYCLES];
  logic [QUOTIENT_WIDTH-1:0] issued_quotient [CYCLES];
  logic [31:0]               issued_sideband [CYCLES];
  int                        errors = 0;
  int                        checked = 0;

  catnip_array_divider #(
    .DIVIDEND_WIDTH(DIVIDEND_WIDTH),
    .DIVISOR_WIDTH(DIVISOR_WIDTH),
    .QUOTIENT_WIDTH(QUOTIENT_WIDTH),
    .SIDEBAND_WIDTH(32)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .dividend(dividend),
    .divisor(divisor),
    .in_sideband(in_sideband),
    .out_valid(out_valid),
    .quotient(quotient),
    .out_sideband(out_sideband)
  );

  always #1 clk = !clk;

  function automatic logic [63:0] random_bits(int width);
    logic [63:0] value;
    value = {$urandom, $urandom};
    return width >= 64 ? value : value & ((64'd1 << width) - 1);
  endfunction

  // a vector with a quotient that fits: dividend = q d + r, r < d
  task automatic pick(int kind, output logic [QUOTIENT_WIDTH-1:0] expected);
    logic [63:0] d;
    logic [63:0] q;
    logic [63:0] r;
    logic [127:0] n;
    do begin
      d = random_bits(1 + ($urandom % DIVISOR_WIDTH));
      q = random_bits(1 + ($urandom % QUOTIENT_WIDTH));
      if (kind == 1) begin
        q = (64'd1 << QUOTIENT_WIDTH) - 1;
      end else if (kind == 2) begin
        q = 0;
      end else if (kind == 3) begin
        d = (64'd1 << DIVISOR_WIDTH) - 1;
      end
      if (d == 0) begin
        d = 1;
      end
      r = random_bits(DIVISOR_WIDTH) % d;
      if (kind == 4) begin
        r = d - 1;
      end
      n = 128'(q) * 128'(d) + 128'(r);
    end while (n >= (128'd1 << DIVIDEND_WIDTH));
    dividend = DIVIDEND_WIDTH'(n);
    divisor = DIVISOR_WIDTH'(d);
    expected = QUOTIENT_WIDTH'(q);
  endtask

  // at each negative edge: check what was issued LATENCY edges before, then issue
  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (out_valid !== issued[cycle - LATENCY]) begin
          errors++;
          $display("divider: cycle %0d: out_valid %b, expected %b", cycle, out_valid,
                   issued[cycle - LATENCY]);
        end else if (out_valid) begin
          checked++;
          if (quotient !== issued_quotient[cycle - LATENCY]
              || out_sideband !== issued_sideband[cycle - LATENCY]) begin
            errors++;
            if (errors < 10) begin
              $display("divider: cycle %0d: quotient %0d sideband %h, expected %0d %h", cycle,
                       quotient, out_sideband, issued_quotient[cycle - LATENCY],
                       issued_sideband[cycle - LATENCY]);
            end
          end
        end
      end
      issued[cycle] = cycle < VECTORS && ($urandom % 4) != 0;
      in_valid = issued[cycle];
      if (in_valid) begin
        pick(cycle < 100 ? cycle % 5 : ($urandom % 8), issued_quotient[cycle]);
        if (cycle == VECTORS / 2 && $test$plusargs("corrupt")) begin
          issued_quotient[cycle] = issued_quotient[cycle] ^ 1'b1;
        end
        in_sideband = $urandom;
        issued_sideband[cycle] = in_sideband;
      end
    end
    $display("divider %0d/%0d/%0d: %0d divisions, %0d errors", DIVIDEND_WIDTH, DIVISOR_WIDTH,
             QUOTIENT_WIDTH, checked, errors);
    $display("DIVIDER %s", (errors == 0 && checked > VECTORS / 2) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
