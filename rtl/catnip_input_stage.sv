module catnip_input_stage #(
  parameter int REGION_COLS = 16,
  parameter int DEPTH = 112,
  parameter int ACK_LEAD = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        slot_valid,
  output logic [12:0] slot_row,
  output logic [11:0] slot_col,
  output logic        slot_sol,
  output logic        slot_eol,
  output logic [23:0] slot_data,

  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic [15:0] epsilon,
  output logic [7:0]  detail_gain,
  output logic [13:0] threshold,
  output logic [15:0] peak_level,
  output logic [8:0]  region_width,
  output logic [8:0]  region_height,
  output logic [13:0] region_width_recip,
  output logic [16:0] region_height_recip,
  output logic        frame_parity,
  output logic        frame_start,
  output logic        calc_start,

  output logic        ack_valid,
  output logic [23:0] ack_data,
  output logic        ack_last
);

  // a beat sampled at edge t is on the slot outputs in cycle t + LATENCY
  localparam int LATENCY = 5;

  // frame_start follows the start of frame once the region geometry is valid,
  // so that every unit sees the whole frame's geometry from its pulse on

  logic        beat_valid;
  logic        beat_user;
  logic        beat_last;
  logic [23:0] beat_data;

  logic        parse_beat;
  logic        packet_cut;
  logic        cadence_event;
  logic        sof_ignored_event;
  logic        packet_ignored_event;
  logic        sof_accept;
  logic        sof_blocked;
  logic [15:0] frame_count;
  logic        frame_accepted;

  logic        header_event;
  logic        second_beat_event;
  logic        ack_create;
  logic [3:0]  ack_type;
  logic [7:0]  ack_status;
  logic        ack_two_beats;
  logic        queue_full;

  logic        load_size;
  logic        load_epsilon;
  logic        load_detail_gain;
  logic        load_threshold;
  logic        load_peak_level;
  logic [11:0] new_period;
  logic [11:0] new_width;
  logic [11:0] new_height;
  logic [14:0] new_latency;
  logic [15:0] new_value;

  logic [14:0] pending_latency;
  logic [11:0] active_period;
  logic [14:0] active_latency;

  logic [12:0] line_row;
  logic        pixel_valid;
  logic        pixel_sol;
  logic        pixel_eol;
  logic [9:0]  pixel_luma;
  logic [9:0]  pixel_chroma;

  logic        slot_stage_valid [2:LATENCY-1];
  logic        ahead_sol;
  logic        ahead_eol;
  logic [9:0]  slot_chroma;
  logic [13:0] slot_linear;

  // input port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
    beat_data <= s_axis_tdata;
  end

  catnip_frame_timing #(
    .REGION_COLS(REGION_COLS)
  ) u_frame_timing (
    .clk(clk),
    .rst(rst),
    .beat_valid(beat_valid),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .active_period(active_period),
    .active_width(frame_width),
    .active_height(frame_height),
    .sof_blocked(sof_blocked),
    .parse_beat(parse_beat),
    .packet_cut(packet_cut),
    .cadence_event(cadence_event),
    .sof_ignored_event(sof_ignored_event),
    .packet_ignored_event(packet_ignored_event),
    .sof_accept(sof_accept),
    .frame_count(frame_count),
    .frame_parity(frame_parity),
    .frame_start(frame_accepted),
    .calc_start(calc_start),
    .line_row(line_row),
    .pixel_valid(pixel_valid),
    .pixel_sol(pixel_sol),
    .pixel_eol(pixel_eol),
    .pixel_luma(pixel_luma),
    .pixel_chroma(pixel_chroma)
  );

  catnip_packet_parser #(
    .REGION_COLS(REGION_COLS),
    .DEPTH(DEPTH)
  ) u_packet_parser (
    .clk(clk),
    .rst(rst),
    .parse_beat(parse_beat),
    .packet_cut(packet_cut),
    .beat_last(beat_last),
    .beat_data(beat_data),
    .queue_full(queue_full),
    .cadence_event(cadence_event),
    .sof_ignored_event(sof_ignored_event),
    .packet_ignored_event(packet_ignored_event),
    .header_event(header_event),
    .second_beat_event(second_beat_event),
    .ack_create(ack_create),
    .ack_type(ack_type),
    .ack_status(ack_status),
    .ack_two_beats(ack_two_beats),
    .load_size(load_size),
    .load_epsilon(load_epsilon),
    .load_detail_gain(load_detail_gain),
    .load_threshold(load_threshold),
    .load_peak_level(load_peak_level),
    .new_period(new_period),
    .new_width(new_width),
    .new_height(new_height),
    .new_latency(new_latency),
    .new_value(new_value)
  );

  catnip_ack_queue #(
    .ACK_LEAD(ACK_LEAD)
  ) u_ack_queue (
    .clk(clk),
    .rst(rst),
    .header_event(header_event),
    .second_beat_event(second_beat_event),
    .ack_create(ack_create),
    .ack_type(ack_type),
    .ack_status(ack_status),
    .ack_two_beats(ack_two_beats),
    .frame_count(frame_count),
    .load_size(load_size),
    .new_latency(new_latency),
    .active_period(active_period),
    .active_latency(active_latency),
    .pending_latency(pending_latency),
    .queue_full(queue_full),
    .sof_blocked(sof_blocked),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_last(ack_last)
  );

  catnip_parameters #(
    .DEPTH(DEPTH)
  ) u_parameters (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .load_size(load_size),
    .load_epsilon(load_epsilon),
    .load_detail_gain(load_detail_gain),
    .load_threshold(load_threshold),
    .load_peak_level(load_peak_level),
    .new_period(new_period),
    .new_width(new_width),
    .new_height(new_height),
    .new_latency(new_latency),
    .new_value(new_value),
    .sof_accept(sof_accept),
    .pending_latency(pending_latency),
    .active_period(active_period),
    .active_width(frame_width),
    .active_height(frame_height),
    .active_latency(active_latency),
    .active_epsilon(epsilon),
    .active_detail_gain(detail_gain),
    .active_threshold(threshold),
    .active_peak_level(peak_level)
  );

  catnip_region_geometry #(
    .REGION_COLS(REGION_COLS)
  ) u_region_geometry (
    .clk(clk),
    .rst(rst),
    .start(frame_accepted),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .region_width(region_width),
    .region_height(region_height),
    .region_width_recip(region_width_recip),
    .region_height_recip(region_height_recip),
    .done(frame_start)
  );

  // luma linearization, with the slot sideband alongside
  catnip_linearize u_linearize (
    .clk(clk),
    .in_luma(pixel_luma),
    .out_linear(slot_linear)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 2; s < LATENCY; s++) begin
        slot_stage_valid[s] <= 1'b0;
      end
      slot_valid <= 1'b0;
    end else begin
      slot_stage_valid[2] <= pixel_valid;
      for (int s = 3; s < LATENCY; s++) begin
        slot_stage_valid[s] <= slot_stage_valid[s-1];
      end
      slot_valid <= slot_stage_valid[LATENCY-1];
    end
  end

  catnip_delay #(
    .WIDTH(2),
    .DEPTH(LATENCY - 2)
  ) u_position_delay (
    .clk(clk),
    .in_data({pixel_sol, pixel_eol}),
    .out_data({ahead_sol, ahead_eol})
  );

  catnip_delay #(
    .WIDTH(10),
    .DEPTH(LATENCY - 1)
  ) u_chroma_delay (
    .clk(clk),
    .in_data(pixel_chroma),
    .out_data(slot_chroma)
  );

  // the row is taken from the line's row counter at the line start, the column is
  // counted from the line start; the row counter holds for the whole line period
  always_ff @(posedge clk) begin
    slot_sol <= ahead_sol;
    slot_eol <= ahead_eol;
    if (slot_stage_valid[LATENCY-1]) begin
      slot_col <= ahead_sol ? 12'd0 : slot_col + 12'd1;
    end
    if (slot_stage_valid[LATENCY-1] && ahead_sol) begin
      slot_row <= line_row;
    end
  end

  assign slot_data = {slot_chroma, slot_linear};

endmodule
