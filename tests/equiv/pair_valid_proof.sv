module pair_valid_proof (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_sol,
  input  logic         in_eol,
  input  logic [74:0]  in_samples
);
  logic        gold_valid;
  logic        gold_sol;
  logic        gold_eol;
  logic [18:0] gold_sum;
  logic        mutant_valid;
  logic        mutant_sol;
  logic        mutant_eol;
  logic [18:0] mutant_sum;
  logic [1:0]  since_reset;
  logic        reset_seen;
  logic        was_valid;
  logic        line_seen;
  logic        reloaded;
  logic [3:0]  line_start;
  logic [1:0]  gold_flush_left;
  logic        gold_diff_emit;
  logic        gold_pair_valid;
  logic        gold_quad_valid;
  logic        gold_column_valid;
  logic [18:0] gold_out_sum;
  logic [18:0] gold_diff_value;
  logic [18:0] gold_diff_start;
  logic [17:0] gold_history_1;
  logic [17:0] gold_history_2;
  logic [17:0] gold_history_3;
  logic [17:0] gold_history_4;
  logic [17:0] gold_history_5;
  logic        mutant_pair_valid;
  logic        mutant_quad_valid;
  logic        mutant_column_valid;
  logic [18:0] mutant_out_sum;
  logic [18:0] mutant_diff_value;
  logic [18:0] mutant_diff_start;
  logic [17:0] mutant_history_1;
  logic [17:0] mutant_history_2;
  logic [17:0] mutant_history_3;
  logic [17:0] mutant_history_4;
  logic [17:0] mutant_history_5;

  // u_box_b of the guided filter
  catnip_box5 #(.SAMPLE_WIDTH(15), .SUM_WIDTH(19)) u_gold (
    .clk, .rst, .in_valid, .in_sol, .in_eol, .in_samples,
    .out_valid(gold_valid), .out_sol(gold_sol), .out_eol(gold_eol), .out_sum(gold_sum));

  catnip_box5_mutant #(.SAMPLE_WIDTH(15), .SUM_WIDTH(19)) u_mutant (
    .clk, .rst, .in_valid, .in_sol, .in_eol, .in_samples,
    .out_valid(mutant_valid), .out_sol(mutant_sol), .out_eol(mutant_eol), .out_sum(mutant_sum));

  // cycles since the reset ended, up to 3
  always_ff @(posedge clk) begin
    if (rst) begin
      since_reset <= 2'd0;
      reset_seen <= 1'b1;
    end else if (since_reset != 2'd3) begin
      since_reset <= since_reset + 2'd1;
    end
    was_valid <= in_valid;
  end

  // what the guided filter gives this box: after a reset no column for the whole front
  // pipeline, at least 3 cycles, and every run of columns begins with a line start
  always_comb begin
    assume (!in_valid || (reset_seen && !rst && since_reset == 2'd3));
    assume (!in_valid || was_valid || in_sol);
  end

  // a line start since the reset, and the reload of the sum that it makes 4 cycles later
  // (diff_load), if no reset comes between
  always_ff @(posedge clk) begin
    if (rst) begin
      line_seen <= 1'b0;
      line_start <= '0;
      reloaded <= 1'b0;
    end else begin
      if (in_valid && in_sol) begin
        line_seen <= 1'b1;
      end
      line_start <= {line_start[2:0], in_valid && in_sol};
      if (line_start[3]) begin
        reloaded <= 1'b1;
      end
    end
  end

  // helpers, on registers tied by the proof script: the copies' valid chains agree from 3
  // cycles after a reset; the design's copy holds no column before the first line start and
  // gives none before its sum is reloaded; once both sums are reloaded the copies' running
  // sums and windows agree
  always_comb begin
    assert (!reset_seen || since_reset != 2'd3
            || {mutant_pair_valid, mutant_quad_valid, mutant_column_valid} == {gold_pair_valid, gold_quad_valid, gold_column_valid});
    assert (line_seen || {gold_pair_valid, gold_quad_valid, gold_column_valid, gold_flush_left, gold_diff_emit} == '0);
    assert (reloaded || !gold_valid);
    assert (!reloaded || {mutant_out_sum, mutant_diff_value, mutant_diff_start, mutant_column_valid,
                          mutant_history_1, mutant_history_2, mutant_history_3, mutant_history_4, mutant_history_5}
                         == {gold_out_sum, gold_diff_value, gold_diff_start, gold_column_valid,
                             gold_history_1, gold_history_2, gold_history_3, gold_history_4, gold_history_5});
  end

  // only the sum leaves u_box_b, read while u_box_a, fed alike, marks it valid
  always_comb begin
    assert (!gold_valid || mutant_sum == gold_sum);
  end
endmodule
