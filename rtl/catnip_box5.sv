module catnip_box5 #(
  parameter int SAMPLE_WIDTH = 14,
  parameter int SUM_WIDTH = SAMPLE_WIDTH + 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [12:0]               in_row,
  input  logic [11:0]               in_col,
  input  logic                      in_sol,
  input  logic                      in_eol,
  input  logic [5*SAMPLE_WIDTH-1:0] in_samples,
  output logic                      out_valid,
  output logic [12:0]               out_row,
  output logic [11:0]               out_col,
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
  logic [12:0]             pair_row;
  logic [11:0]             pair_col;
  logic                    pair_sol;
  logic                    pair_eol;
  logic [COLUMN_WIDTH-1:0] pair_low;
  logic [COLUMN_WIDTH-1:0] pair_high;
  logic [SAMPLE_WIDTH-1:0] pair_last;

  logic                    quad_valid;
  logic [12:0]             quad_row;
  logic [11:0]             quad_col;
  logic                    quad_sol;
  logic                    quad_eol;
  logic [COLUMN_WIDTH-1:0] quad_sum;
  logic [SAMPLE_WIDTH-1:0] quad_last;

  logic                    column_valid;
  logic [12:0]             column_row;
  logic [11:0]             column_col;
  logic                    column_sol;
  logic                    column_eol;
  logic [COLUMN_WIDTH-1:0] column_sum;

  logic [1:0]              flush_left;
  logic                    flushing;
  logic                    step;
  logic                    emit;
  logic [COLUMN_WIDTH-1:0] step_sum;
  logic [COLUMN_WIDTH-1:0] last_sum;
  logic [11:0]             last_col;
  logic [12:0]             last_row;
  logic [11:0]             step_col;
  logic [1:0]              step_lead;
  logic [COLUMN_WIDTH-1:0] history [1:5];

  logic                    diff_step;
  logic                    diff_load;
  logic                    diff_emit;
  logic                    diff_eol;
  logic [12:0]             diff_row;
  logic [11:0]             diff_col;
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

  always_ff @(posedge clk) begin
    pair_row <= in_row;
    pair_col <= in_col;
    pair_sol <= in_sol;
    pair_eol <= in_eol;
    pair_low <= COLUMN_WIDTH'(sample[0]) + COLUMN_WIDTH'(sample[1]);
    pair_high <= COLUMN_WIDTH'(sample[2]) + COLUMN_WIDTH'(sample[3]);
    pair_last <= sample[4];

    quad_row <= pair_row;
    quad_col <= pair_col;
    quad_sol <= pair_sol;
    quad_eol <= pair_eol;
    quad_sum <= pair_low + pair_high;
    quad_last <= pair_last;

    column_row <= quad_row;
    column_col <= quad_col;
    column_sol <= quad_sol;
    column_eol <= quad_eol;
    column_sum <= quad_sum + COLUMN_WIDTH'(quad_last);
  end

  // horizontal steps: one per column, then two flush steps that repeat the last column
  assign flushing = flush_left != 2'd0;
  assign step = column_valid || flushing;
  assign step_sum = column_valid ? column_sum : last_sum;

  // centre column of the step, two columns behind the newest
  always_comb begin
    if (column_valid) begin
      step_col = column_col;
      step_lead = 2'd2;
    end else begin
      step_col = last_col;
      step_lead = flush_left - 2'd1;
    end
  end

  assign emit = (column_valid && column_col >= 12'd2) || flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_left <= 2'd0;
    end else if (column_valid && column_eol) begin
      flush_left <= 2'd2;
    end else if (flushing) begin
      flush_left <= flush_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      last_sum <= column_sum;
      last_col <= column_col;
      last_row <= column_row;
    end
  end

  // previous five column sums; a line start fills them with column 0 (left border)
  always_ff @(posedge clk) begin
    if (step) begin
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
  end

  // difference C(x) - C(x-5) and the start value 5 C(0), a cycle ahead of the running sum
  always_ff @(posedge clk) begin
    if (rst) begin
      diff_step <= 1'b0;
      diff_emit <= 1'b0;
    end else begin
      diff_step <= step;
      diff_emit <= emit;
    end
  end

  always_ff @(posedge clk) begin
    diff_load <= column_valid && column_sol;
    diff_eol <= flush_left == 2'd1;
    diff_row <= column_valid ? column_row : last_row;
    diff_col <= step_col - 12'(step_lead);
    diff_value <= SUM_WIDTH'(step_sum) - SUM_WIDTH'(history[5]);
    diff_start <= SUM_WIDTH'(step_sum) + (SUM_WIDTH'(step_sum) << 2);
  end

  // running sum, the only recurrence: one adder
  always_ff @(posedge clk) begin
    if (diff_step) begin
      out_sum <= diff_load ? diff_start : out_sum + diff_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= diff_emit;
    end
  end

  always_ff @(posedge clk) begin
    out_row <= diff_row;
    out_col <= diff_col;
    out_sol <= diff_col == 12'd0;
    out_eol <= diff_eol;
  end

endmodule
