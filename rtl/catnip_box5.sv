module catnip_box5 #(
  parameter int SAMPLE_WIDTH = 14,
  parameter int SUM_WIDTH = SAMPLE_WIDTH + 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic                      in_sol,
  input  logic                      in_eol,
  input  logic [5*SAMPLE_WIDTH-1:0] in_samples,
  output logic                      out_valid,
  output logic                      out_sol,
  output logic                      out_eol,
  output logic [SUM_WIDTH-1:0]      out_sum
);

  // the sum of centre column c leaves LATENCY cycles after column c enters:
  // two columns of window lead and five register stages
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 7;
  /* verilator lint_on UNUSEDPARAM */
  localparam int COLUMN_WIDTH = SAMPLE_WIDTH + 3;

  logic [SAMPLE_WIDTH-1:0] sample [5];

  logic                    pair_valid;
  logic [COLUMN_WIDTH-1:0] pair_low;
  logic [COLUMN_WIDTH-1:0] pair_high;

  logic                    quad_valid;
  logic [COLUMN_WIDTH-1:0] quad_sum;
  logic [SAMPLE_WIDTH-1:0] quad_last;

  logic                    column_valid;
  logic                    column_sol;
  logic                    column_eol;
  logic [COLUMN_WIDTH-1:0] column_sum;

  logic [1:0]              columns_seen;
  logic                    lead_done;
  logic [1:0]              flush_left;
  logic                    flushing;
  logic                    emit;
  logic [COLUMN_WIDTH-1:0] step_sum;
  logic [COLUMN_WIDTH-1:0] history [1:5];

  logic                    diff_load;
  logic                    diff_emit;
  logic                    diff_sol;
  logic                    diff_eol;
  logic [SUM_WIDTH-1:0]    diff_value;
  logic [SUM_WIDTH-1:0]    diff_start;

  for (genvar k = 0; k < 5; k++) begin : tap
    assign sample[k] = in_samples[k*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  end

  // column sum, one adder a stage
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      quad_valid <= pair_valid;
      column_valid <= quad_valid;
    end
  end

  catnip_delay #(
    .WIDTH(2),
    .DEPTH(3)
  ) u_position_delay (
    .clk(clk),
    .in_data({in_sol, in_eol}),
    .out_data({column_sol, column_eol})
  );

  catnip_delay #(
    .WIDTH(SAMPLE_WIDTH),
    .DEPTH(2)
  ) u_last_delay (
    .clk(clk),
    .in_data(sample[4]),
    .out_data(quad_last)
  );

  always_ff @(posedge clk) begin
    pair_low <= COLUMN_WIDTH'(sample[0]) + COLUMN_WIDTH'(sample[1]);
    pair_high <= COLUMN_WIDTH'(sample[2]) + COLUMN_WIDTH'(sample[3]);
    quad_sum <= pair_low + pair_high;
    column_sum <= quad_sum + COLUMN_WIDTH'(quad_last);
  end

  // columns of the line so far, saturating at 3; the window is full from column 2 on
  always_ff @(posedge clk) begin
    if (rst) begin
      columns_seen <= 2'd0;
    end else if (column_valid) begin
      if (column_sol) begin
        columns_seen <= 2'd1;
      end else if (columns_seen != 2'd3) begin
        columns_seen <= columns_seen + 2'd1;
      end
    end
  end

  assign lead_done = !column_sol && columns_seen[1];

  // horizontal steps: one per column, then two flush steps that repeat the last column;
  // the columns of a line come on consecutive cycles, so the steps need no enable: a line
  // start reloads the history and the running sum, and what they hold between lines is unused
  assign flushing = flush_left != 2'd0;
  assign step_sum = column_valid ? column_sum : history[1];
  assign emit = (column_valid && lead_done) || flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_left <= 2'd0;
    end else if (column_valid && column_eol) begin
      flush_left <= 2'd2;
    end else if (flushing) begin
      flush_left <= flush_left - 2'd1;
    end
  end

  // previous five column sums; a line start fills them with column 0 (left border)
  always_ff @(posedge clk) begin
    if (column_valid && column_sol) begin
      for (int k = 1; k <= 5; k++) begin
        history[k] <= column_sum;
      end
    end else begin
      history[1] <= step_sum;
      for (int k = 2; k <= 5; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // difference C(x) - C(x-5) and the start value 5 C(0), a cycle ahead of the running sum
  always_ff @(posedge clk) begin
    if (rst) begin
      diff_emit <= 1'b0;
    end else begin
      diff_emit <= emit;
    end
  end

  always_ff @(posedge clk) begin
    diff_load <= column_valid && column_sol;
    diff_sol <= column_valid && !column_sol && columns_seen == 2'd2;
    diff_eol <= flush_left == 2'd1;
    diff_value <= SUM_WIDTH'(step_sum) - SUM_WIDTH'(history[5]);
    diff_start <= SUM_WIDTH'(step_sum) + (SUM_WIDTH'(step_sum) << 2);
  end

  // running sum, the only recurrence: one adder
  always_ff @(posedge clk) begin
    out_sum <= diff_load ? diff_start : out_sum + diff_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= diff_emit;
    end
  end

  always_ff @(posedge clk) begin
    out_sol <= diff_sol;
    out_eol <= diff_eol;
  end

endmodule
