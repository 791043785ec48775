module clamp_select_proof (
  input  logic         clk,
  input  logic [11:0]  frame_height,
  input  logic [12:0]  row,
  input  logic [94:0]  taps
);
  logic [94:0] gold_clamped;
  logic [94:0] mutant_clamped;
  logic [11:0] height_held;
  logic [12:0] select_row;
  logic [12:0] select_last_tap_row;
  logic [12:0] output_row;
  logic [12:0] output_last_tap_row;
  logic        started;

  // u_coef_clamp of the guided filter
  catnip_window_clamp #(.WIDTH(19), .OFFSET(6), .ROW_AHEAD(1'b1)) u_gold (
    .clk, .frame_height, .row, .taps, .clamped(gold_clamped));

  catnip_window_clamp_mutant #(.WIDTH(19), .OFFSET(6), .ROW_AHEAD(1'b1)) u_mutant (
    .clk, .frame_height, .row, .taps, .clamped(mutant_clamped));

  // the row and last tap row behind the selects of the word that leaves now
  always_ff @(posedge clk) begin
    height_held <= frame_height;
    select_row <= row;
    select_last_tap_row <= 13'(height_held) + 13'd5;
    output_row <= select_row;
    output_last_tap_row <= select_last_tap_row;
    started <= 1'b1;
  end

  // rows whose output the guided filter keeps: 4 to H+3
  always_comb begin
    assert (!started || output_row < 13'd4 || output_row > output_last_tap_row - 13'd2
            || mutant_clamped == gold_clamped);
  end
endmodule
