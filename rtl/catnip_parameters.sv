module catnip_parameters #(
  parameter int DEPTH = 112
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // accepted packet values
  input  logic        load_size,
  input  logic        load_epsilon,
  input  logic        load_detail_gain,
  input  logic        load_threshold,
  input  logic        load_peak_level,
  input  logic [11:0] new_period,
  input  logic [11:0] new_width,
  input  logic [11:0] new_height,
  input  logic [14:0] new_latency,
  input  logic [15:0] new_value,

  input  logic        sof_accept,

  output logic [14:0] pending_latency,

  output logic [11:0] active_period,
  output logic [11:0] active_width,
  output logic [11:0] active_height,
  output logic [14:0] active_latency,
  output logic [15:0] active_epsilon,
  output logic [7:0]  active_detail_gain,
  output logic [13:0] active_threshold,
  output logic [15:0] active_peak_level
);

  logic        pending_clock;
  logic        active_clock;
  logic        pending_enable;
  logic [11:0] pending_period;
  logic [11:0] pending_width;
  logic [11:0] pending_height;
  logic [15:0] pending_epsilon;
  logic [7:0]  pending_detail_gain;
  logic [13:0] pending_threshold;
  logic [15:0] pending_peak_level;

  // the internal reset opens both gates, so the reset values always load
  assign pending_enable = load_size | load_epsilon | load_detail_gain | load_threshold | load_peak_level;

  catnip_clock_gate u_pending_gate (
    .clk(clk),
    .enable(rst | pending_enable),
    .test_enable(test_enable),
    .gated_clk(pending_clock)
  );

  catnip_clock_gate u_active_gate (
    .clk(clk),
    .enable(rst | sof_accept),
    .test_enable(test_enable),
    .gated_clk(active_clock)
  );

  // pending values, loaded by accepted packets
  always_ff @(posedge pending_clock) begin
    if (rst) begin
      pending_period <= 12'd4000;
      pending_width <= 12'd3840;
      pending_height <= 12'd2160;
      pending_latency <= 15'(4 * 4000 + DEPTH);
      pending_epsilon <= 16'd64;
      pending_detail_gain <= 8'd24;
      pending_threshold <= 14'd12288;
      pending_peak_level <= 16'd4096;
    end else begin
      if (load_size) begin
        pending_period <= new_period;
        pending_width <= new_width;
        pending_height <= new_height;
        pending_latency <= new_latency;
      end
      if (load_epsilon) begin
        pending_epsilon <= new_value;
      end
      if (load_detail_gain) begin
        pending_detail_gain <= new_value[7:0];
      end
      if (load_threshold) begin
        pending_threshold <= new_value[13:0];
      end
      if (load_peak_level) begin
        pending_peak_level <= new_value;
      end
    end
  end

  // active values, loaded at an accepted start of frame
  always_ff @(posedge active_clock) begin
    if (rst) begin
      active_period <= 12'd4000;
      active_width <= 12'd3840;
      active_height <= 12'd2160;
      active_latency <= 15'(4 * 4000 + DEPTH);
      active_epsilon <= 16'd64;
      active_detail_gain <= 8'd24;
      active_threshold <= 14'd12288;
      active_peak_level <= 16'd4096;
    end else begin
      active_period <= pending_period;
      active_width <= pending_width;
      active_height <= pending_height;
      active_latency <= pending_latency;
      active_epsilon <= pending_epsilon;
      active_detail_gain <= pending_detail_gain;
      active_threshold <= pending_threshold;
      active_peak_level <= pending_peak_level;
    end
  end

endmodule
