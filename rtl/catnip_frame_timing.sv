module catnip_frame_timing #(
  parameter int REGION_COLS = 16
) (
  input  logic        clk,
  input  logic        rst,

  // registered input beat
  input  logic        beat_valid,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic [23:0] beat_data,

  // format of the frame in force and the acknowledge queue guard
  input  logic [11:0] active_period,
  input  logic [11:0] active_width,
  input  logic [11:0] active_height,
  input  logic        sof_blocked,

  // beats handed to the packet parser
  output logic        parse_beat,
  output logic        packet_cut,

  // sticky event sources
  output logic        cadence_event,
  output logic        sof_ignored_event,
  output logic        packet_ignored_event,

  // frame control
  output logic        sof_accept,
  output logic [15:0] frame_count,
  output logic        frame_parity,
  output logic        frame_start,
  output logic        calc_start,

  // row of the line in progress, and the captured pixel one cycle after the beat
  output logic [12:0] line_row,
  output logic        pixel_valid,
  output logic        pixel_sol,
  output logic        pixel_eol,
  output logic [9:0]  pixel_luma,
  output logic [9:0]  pixel_chroma
);

  localparam int CALC_CYCLES = 48 * 8 * REGION_COLS + 64;
  localparam int WINDOW_WIDTH = $clog2(CALC_CYCLES);

  logic                    header_code;
  logic                    sof_candidate;
  logic                    sof_allowed;

  logic [12:0]             height_last;
  logic [12:0]             slot_last;

  logic                    frame_running;
  logic                    frame_open;
  logic                    frame_ready;
  logic                    window_running;
  logic [WINDOW_WIDTH-1:0] window_count;
  logic [11:0]             column_count;
  logic [12:0]             row;
  logic [12:0]             row_next;
  logic                    pixel_column;
  logic                    last_picture_row;
  logic                    slot_rows;
  logic                    last_slot_rows;
  logic                    drain_row;
  logic                    column_wrap;
  logic                    column_is_last;
  logic                    ignoring_packet;

  logic                    pixel_cycle;
  logic                    gap_cycle;
  logic                    slot_cycle;
  logic [19:0]             held_data;
  logic [19:0]             captured_data;

  assign header_code = beat_data[23:20] == 4'hA;

  // start of frame
  assign sof_candidate = beat_valid & beat_user & !frame_open;
  assign sof_allowed = frame_ready & !sof_blocked;
  assign sof_accept = sof_candidate & sof_allowed;
  assign sof_ignored_event = sof_candidate & !sof_allowed;

  // beats outside an open frame go to the parser, a tuser beat cuts a packet
  assign parse_beat = beat_valid & !frame_open & !beat_user;
  assign packet_cut = sof_candidate;

  // position in the frame; column_count is the column plus one, so that it meets P and W
  assign column_wrap = column_count == active_period;
  assign column_is_last = column_count == active_width;
  assign row_next = row + 13'd1;
  assign pixel_cycle = frame_open & pixel_column;
  assign gap_cycle = frame_open & !pixel_column;
  assign slot_cycle = frame_running & slot_rows & pixel_column;

  // last picture row and last phantom row of the frame in force
  assign height_last = {1'b0, active_height} - 13'd1;
  assign slot_last = {1'b0, active_height} + 13'd3;

  // row and column counters, from the start of frame to the end of the drain row
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_running <= 1'b0;
      column_count <= 12'd1;
      row <= '0;
      pixel_column <= 1'b0;
      last_picture_row <= 1'b0;
      slot_rows <= 1'b0;
      last_slot_rows <= 1'b0;
      drain_row <= 1'b0;
    end else if (sof_accept) begin
      frame_running <= 1'b1;
      column_count <= 12'd2;
      row <= '0;
      pixel_column <= 1'b1;
      last_picture_row <= 1'b0;
      slot_rows <= 1'b1;
      last_slot_rows <= 1'b0;
      drain_row <= 1'b0;
    end else if (frame_running) begin
      if (column_wrap) begin
        column_count <= 12'd1;
        row <= row_next;
        pixel_column <= 1'b1;
        last_picture_row <= row_next == height_last;
        slot_rows <= slot_rows & !last_slot_rows;
        last_slot_rows <= row_next == slot_last;
        drain_row <= last_slot_rows;
        if (drain_row) begin
          frame_running <= 1'b0;
        end
      end else begin
        column_count <= column_count + 12'd1;
        if (column_is_last) begin
          pixel_column <= 1'b0;
        end
      end
    end
  end

  // open frame, from the start of frame to the last pixel of row H-1
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (sof_accept) begin
      frame_open <= 1'b1;
    end else if (frame_open & last_picture_row & column_is_last) begin
      frame_open <= 1'b0;
    end
  end

  // calculator window after the drain row, then ready for the next start of frame
  always_ff @(posedge clk) begin
    if (rst) begin
      window_running <= 1'b0;
      window_count <= '0;
      frame_ready <= 1'b1;
      calc_start <= 1'b0;
    end else begin
      calc_start <= 1'b0;
      if (sof_accept) begin
        frame_ready <= 1'b0;
      end
      if (frame_running & column_wrap & drain_row) begin
        window_running <= 1'b1;
        window_count <= WINDOW_WIDTH'(CALC_CYCLES - 1);
        calc_start <= 1'b1;
      end else if (window_running) begin
        window_count <= window_count - 1'b1;
        if (window_count == '0) begin
          window_running <= 1'b0;
          frame_ready <= 1'b1;
        end
      end
    end
  end

  // frame count and parity, frame 0 is the first after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      frame_parity <= 1'b1;
      frame_start <= 1'b0;
    end else begin
      frame_start <= sof_accept;
      if (sof_accept) begin
        frame_count <= frame_count + 16'd1;
        frame_parity <= !frame_parity;
      end
    end
  end

  // cadence checks inside an open frame
  always_comb begin
    cadence_event = 1'b0;
    packet_ignored_event = 1'b0;
    if (sof_accept & beat_last) begin
      cadence_event = 1'b1;
    end
    if (pixel_cycle) begin
      if (!beat_valid | (beat_last != column_is_last) | beat_user) begin
        cadence_event = 1'b1;
      end
    end
    if (gap_cycle & beat_valid) begin
      if (header_code) begin
        packet_ignored_event = 1'b1;
      end else if (!ignoring_packet | beat_user) begin
        cadence_event = 1'b1;
      end
    end
  end

  // a header between lines starts an ignored packet, which runs to its tlast
  // or to the next pixel cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ignoring_packet <= 1'b0;
    end else if (!gap_cycle) begin
      ignoring_packet <= 1'b0;
    end else if (beat_valid) begin
      ignoring_packet <= (header_code | (ignoring_packet & !beat_user)) & !beat_last;
    end
  end

  // every accepted beat is held, a pixel cycle without a beat repeats it
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      held_data <= beat_data[19:0];
    end
  end

  assign captured_data = beat_valid ? beat_data[19:0] : held_data;

  // the row counter holds for the whole line period, from the pixel of column 0 on
  assign line_row = row;

  // captured pixel with its line start and end
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= sof_accept | slot_cycle;
    end
  end

  always_ff @(posedge clk) begin
    pixel_sol <= sof_accept | (column_count == 12'd1);
    pixel_eol <= !sof_accept & column_is_last;
    pixel_luma <= captured_data[9:0];
    pixel_chroma <= captured_data[19:10];
  end

endmodule
