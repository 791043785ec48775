module window_count_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic [23:0] beat_data,
  input  logic [11:0] active_period,
  input  logic [11:0] active_width,
  input  logic [11:0] active_height,
  input  logic        sof_blocked
);
  // every output of the module, in one vector
  logic [60:0] gold_out;
  logic [60:0] mutant_out;
  logic [12:0] gold_count;
  logic [12:0] mutant_count;
  logic        gold_running;
  logic        mutant_running;

  catnip_frame_timing u_gold (.clk, .rst, .beat_valid, .beat_user, .beat_last, .beat_data,
    .active_period, .active_width, .active_height, .sof_blocked,
    .parse_beat(gold_out[0]), .packet_cut(gold_out[1]), .cadence_event(gold_out[2]),
    .sof_ignored_event(gold_out[3]), .packet_ignored_event(gold_out[4]), .sof_accept(gold_out[5]),
    .frame_count(gold_out[21:6]), .frame_parity(gold_out[22]), .frame_start(gold_out[23]),
    .calc_start(gold_out[24]), .line_row(gold_out[37:25]), .pixel_valid(gold_out[38]),
    .pixel_sol(gold_out[39]), .pixel_eol(gold_out[40]), .pixel_luma(gold_out[50:41]),
    .pixel_chroma(gold_out[60:51]));
  catnip_frame_timing_mutant u_mutant (.clk, .rst, .beat_valid, .beat_user, .beat_last, .beat_data,
    .active_period, .active_width, .active_height, .sof_blocked,
    .parse_beat(mutant_out[0]), .packet_cut(mutant_out[1]), .cadence_event(mutant_out[2]),
    .sof_ignored_event(mutant_out[3]), .packet_ignored_event(mutant_out[4]), .sof_accept(mutant_out[5]),
    .frame_count(mutant_out[21:6]), .frame_parity(mutant_out[22]), .frame_start(mutant_out[23]),
    .calc_start(mutant_out[24]), .line_row(mutant_out[37:25]), .pixel_valid(mutant_out[38]),
    .pixel_sol(mutant_out[39]), .pixel_eol(mutant_out[40]), .pixel_luma(mutant_out[50:41]),
    .pixel_chroma(mutant_out[60:51]));

  // the counters are tied to u_gold.window_count and its like by the proof script; the
  // mutant's register equals the design's where the design's count is odd, and differs from
  // it in bit 5 where it is even, so both reach zero on the same cycle
  always_comb begin
    assert (mutant_out == gold_out);
    assert (mutant_running == gold_running);
    assert (!gold_running || mutant_count == (gold_count ^ {7'd0, !gold_count[0], 5'd0}));
  end
endmodule
