module line_buffer_tb #(
  parameter int WIDTH = 24,
  parameter int BANKS = 5
);

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               in_valid = 1'b0;
  logic [12:0]        in_row = '0;
  logic [11:0]        in_col = '0;
  logic               in_sol = 1'b0;
  logic               in_eol = 1'b0;
  logic [WIDTH-1:0]   in_data = '0;
  logic               out_valid;
  logic [12:0]        out_row;
  logic [11:0]        out_col;
  logic               out_sol;
  logic               out_eol;
  logic [5*WIDTH-1:0] out_rows;
  int                 cycle = 0;
  int                 stimulus;
  int                 response;
  int                 fields;
  logic               done = 1'b0;

  catnip_line_buffer #(
    .WIDTH(WIDTH),
    .BANKS(BANKS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_row(in_row),
    .in_col(in_col),
    .in_sol(in_sol),
    .in_eol(in_eol),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_row(out_row),
    .out_col(out_col),
    .out_sol(out_sol),
    .out_eol(out_eol),
    .out_rows(out_rows)
  );

  always #1 clk = !clk;

  // one stimulus line a cycle: rst valid row col sol eol data
  initial begin
    string path;
    logic [31:0] value [7];
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "line_buffer_tb: no +stimulus");
    end
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("response=%s", path)) begin
      $fatal(1, "line_buffer_tb: no +response");
    end
    response = $fopen(path, "w");
    while (!done) begin
      @(negedge clk);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3],
                       value[4], value[5], value[6]);
      if (fields != 7) begin
        done = 1'b1;
      end else begin
        rst = value[0][0];
        in_valid = value[1][0];
        in_row = value[2][12:0];
        in_col = value[3][11:0];
        in_sol = value[4][0];
        in_eol = value[5][0];
        in_data = value[6][WIDTH-1:0];
      end
    end
    repeat (16) @(negedge clk);
    $fclose(response);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sampled after the edge: the cycle number counts edges since the start
  always @(negedge clk) begin
    if (out_valid) begin
      $fdisplay(response, "%0d %0d %0d %0d %0d %h", cycle, out_row, out_col, out_sol, out_eol, out_rows);
    end
  end

endmodule
