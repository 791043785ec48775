module catnip_packet_parser #(
  parameter int REGION_COLS = 16,
  parameter int DEPTH = 112
) (
  input  logic        clk,
  input  logic        rst,

  // beats outside an open frame
  input  logic        parse_beat,
  input  logic        packet_cut,
  input  logic        beat_last,
  input  logic [23:0] beat_data,

  input  logic        queue_full,

  // sticky event sources
  input  logic        cadence_event,
  input  logic        sof_ignored_event,
  input  logic        packet_ignored_event,

  // packet events for the acknowledge queue
  output logic        header_event,
  output logic        second_beat_event,
  output logic        ack_create,
  output logic [3:0]  ack_type,
  output logic [7:0]  ack_status,
  output logic        ack_two_beats,

  // accepted values for the pending registers
  output logic        load_size,
  output logic        load_epsilon,
  output logic        load_detail_gain,
  output logic        load_threshold,
  output logic        load_peak_level,
  output logic [11:0] new_period,
  output logic [11:0] new_width,
  output logic [11:0] new_height,
  output logic [14:0] new_latency,
  output logic [15:0] new_value
);

  localparam int MIN_WIDTH = 8 * REGION_COLS;

  logic        header_code;
  logic        header_start;
  logic        packet_start;
  logic        drop_start;
  logic        payload_beat;
  logic        end_by_last;
  logic        end_by_cut;
  logic        packet_end;

  logic        packet_open;
  logic        packet_dropping;
  logic [3:0]  packet_type;
  logic [2:0]  beat_count;
  logic [11:0] period_field;
  logic [11:0] width_field;
  logic        width_in_range;
  logic        period_in_range;
  logic [3:0]  sticky_flags;

  logic [3:0]  end_type;
  logic        known_type;
  logic        two_beats_now;
  logic        three_beats_now;
  logic        length_right;
  logic        fields_in_range;
  logic [3:0]  outcome;
  logic        accepted;
  logic        accept_known;
  logic        accept_length;
  logic        accept_fields;

  assign header_code = beat_data[23:20] == 4'hA;

  // packet framing: a header outside a packet starts one, tlast or a tuser beat ends it
  assign header_start = parse_beat & !packet_open & !packet_dropping & header_code;
  assign drop_start = header_start & queue_full;
  assign packet_start = header_start & !queue_full;
  assign payload_beat = parse_beat & packet_open;
  assign end_by_last = (packet_start | payload_beat) & beat_last;
  assign end_by_cut = packet_cut & packet_open;
  assign packet_end = end_by_last | end_by_cut;

  assign header_event = packet_start;
  assign second_beat_event = payload_beat & (beat_count == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_dropping <= 1'b0;
      beat_count <= '0;
    end else begin
      if (packet_start) begin
        packet_open <= !beat_last;
        beat_count <= 3'd1;
      end else if (payload_beat) begin
        packet_open <= !beat_last;
        if (beat_count != 3'd4) begin
          beat_count <= beat_count + 3'd1;
        end
      end else if (end_by_cut) begin
        packet_open <= 1'b0;
      end
      if (drop_start) begin
        packet_dropping <= !beat_last;
      end else if (packet_dropping & ((parse_beat & beat_last) | packet_cut)) begin
        packet_dropping <= 1'b0;
      end
    end
  end

  // fields, with the range checks of the frame size done as they arrive
  always_ff @(posedge clk) begin
    if (packet_start) begin
      packet_type <= beat_data[19:16];
      period_field <= beat_data[11:0];
      new_latency <= {1'b0, beat_data[11:0], 2'b00} + 15'(DEPTH);
    end
    if (second_beat_event) begin
      width_field <= beat_data[11:0];
      width_in_range <= !beat_data[0] && beat_data[11:0] >= 12'(MIN_WIDTH) && beat_data[11:0] <= 12'd4094;
      period_in_range <= {1'b0, period_field} >= {1'b0, beat_data[11:0]} + 13'd32;
    end
  end

  // outcome at the end of the packet
  assign end_type = packet_start ? beat_data[19:16] : packet_type;
  assign known_type = end_type >= 4'd1 && end_type <= 4'd5;
  assign two_beats_now = payload_beat & (beat_count == 3'd1);
  assign three_beats_now = payload_beat & (beat_count == 3'd2);
  assign length_right = !end_by_cut & ((end_type == 4'd1) ? three_beats_now : two_beats_now);

  always_comb begin
    case (end_type)
      4'd1: fields_in_range = width_in_range & period_in_range & (beat_data[11:3] != 9'd0);
      4'd2: fields_in_range = beat_data[15:0] != 16'd0;
      default: fields_in_range = 1'b1;
    endcase
  end

  always_comb begin
    if (!known_type) begin
      outcome = 4'b0100;
    end else if (!length_right) begin
      outcome = 4'b1000;
    end else if (!fields_in_range) begin
      outcome = 4'b0010;
    end else begin
      outcome = 4'b0001;
    end
  end

  // acceptance needs a payload beat, so the type is the registered one; this keeps the
  // header decode of the current beat off the load enables of the pending registers
  assign accept_known = packet_type >= 4'd1 && packet_type <= 4'd5;
  assign accept_length = (packet_type == 4'd1) ? (beat_count == 3'd2) : (beat_count == 3'd1);

  always_comb begin
    case (packet_type)
      4'd1: accept_fields = width_in_range & period_in_range & (beat_data[11:3] != 9'd0);
      4'd2: accept_fields = beat_data[15:0] != 16'd0;
      default: accept_fields = 1'b1;
    endcase
  end

  assign accepted = payload_beat & beat_last & !end_by_cut & accept_known & accept_length & accept_fields;

  assert property (@(posedge clk) disable iff (rst) accepted == (packet_end & outcome[0]));

  // acknowledge, with the sticky flags copied and cleared at its creation
  assign ack_create = packet_end;
  assign ack_type = end_type;
  assign ack_status = {sticky_flags, outcome};
  assign ack_two_beats = end_by_cut ? (beat_count >= 3'd2) : payload_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_flags <= '0;
    end else begin
      sticky_flags <= (packet_end ? 4'b0000 : sticky_flags)
                      | {packet_ignored_event, cadence_event, sof_ignored_event, drop_start};
    end
  end

  // pending values
  assign load_size = accepted & (packet_type == 4'd1);
  assign load_epsilon = accepted & (packet_type == 4'd2);
  assign load_detail_gain = accepted & (packet_type == 4'd3);
  assign load_threshold = accepted & (packet_type == 4'd4);
  assign load_peak_level = accepted & (packet_type == 4'd5);
  assign new_period = period_field;
  assign new_width = width_field;
  assign new_height = beat_data[11:0];
  assign new_value = beat_data[15:0];

endmodule
