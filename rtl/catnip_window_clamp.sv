module catnip_window_clamp #(
  parameter int WIDTH = 14,
  parameter int OFFSET = 4,
  parameter bit ROW_AHEAD = 1'b0
) (
  input  logic               clk,
  input  logic [11:0]        frame_height,
  input  logic [12:0]        row,
  input  logic [5*WIDTH-1:0] taps,
  output logic [5*WIDTH-1:0] clamped
);

  // tap k holds row n - OFFSET + k; rows above the picture take row 0 and rows below it take
  // row H-1, both of which are taps of the same window. With ROW_AHEAD the row is given from
  // at least one cycle before the line's first taps, and the taps need not wait for the select.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = ROW_AHEAD ? 1 : 2;
  /* verilator lint_on UNUSEDPARAM */

  logic [12:0]        last_tap_row;
  logic [12:0]        bottom_distance;
  logic [4:0]         above;
  logic [2:0]         top_source;
  logic [4:0]         select [5];
  logic [5*WIDTH-1:0] taps_held;
  logic [WIDTH-1:0]   selected [5];

  // row n at which tap 0 holds row H-1, static within a frame
  always_ff @(posedge clk) begin
    last_tap_row <= 13'(frame_height) + 13'(OFFSET - 1);
  end

  // distances to the picture edges
  assign bottom_distance = last_tap_row - row;
  assign top_source = 3'(OFFSET) - row[2:0];

  for (genvar k = 0; k < 5; k++) begin : edge_flag
    assign above[k] = (OFFSET > k) && (row < 13'(OFFSET - k));
  end

  // one-hot source of each tap
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 5; j++) begin
        if (above[k]) begin
          select[k][j] <= top_source == 3'(j);
        end else if (bottom_distance < 13'(k)) begin
          select[k][j] <= bottom_distance == 13'(j);
        end else begin
          select[k][j] <= j == k;
        end
      end
    end
  end

  if (ROW_AHEAD) begin : taps_direct
    assign taps_held = taps;
  end else begin : taps_wait
    catnip_delay #(
      .WIDTH(5 * WIDTH),
      .DEPTH(1)
    ) u_taps_delay (
      .clk(clk),
      .in_data(taps),
      .out_data(taps_held)
    );
  end

  // and-or multiplexer
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      selected[k] = '0;
      for (int j = 0; j < 5; j++) begin
        selected[k] = selected[k] | ({WIDTH{select[k][j]}} & taps_held[j*WIDTH +: WIDTH]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      clamped[k*WIDTH +: WIDTH] <= selected[k];
    end
  end

endmodule
