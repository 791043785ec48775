module catnip_itm #(
  parameter int REGION_COLS = 16
) (
  input  logic        vclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // depth D = 112 from the input port to the output port, less the four line
  // periods that the line buffers add; each figure is the LATENCY of the unit
  localparam int DEPTH = 112;
  localparam int INPUT_LATENCY = 5;
  localparam int LINE_BUFFER_LATENCY = 6;
  localparam int FILTER_LATENCY = 53;
  localparam int EXPANDER_LATENCY = 35;
  localparam int PORT_REGISTER = 1;
  localparam int OUTPUT_DELAY = DEPTH - INPUT_LATENCY - LINE_BUFFER_LATENCY - FILTER_LATENCY
                              - EXPANDER_LATENCY - PORT_REGISTER;

  // acknowledges meet only the output register, so they are issued three cycles ahead
  localparam int ACK_LEAD = 3;

  logic        clk;
  logic        rst;

  logic        slot_valid;
  logic [12:0] slot_row;
  logic [11:0] slot_col;
  logic        slot_sol;
  logic        slot_eol;
  logic [23:0] slot_data;

  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [15:0] epsilon;
  logic [7:0]  detail_gain;
  logic [13:0] threshold;
  logic [15:0] peak_level;
  logic [8:0]  region_width;
  logic [8:0]  region_height;
  logic [13:0] region_width_recip;
  logic [16:0] region_height_recip;
  logic        frame_parity;
  logic        frame_start;
  logic        calc_start;

  logic        ack_valid;
  logic [23:0] ack_data;
  logic        ack_last;

  logic         rows_valid;
  logic [12:0]  rows_row;
  logic [11:0]  rows_col;
  logic         rows_sol;
  logic         rows_eol;
  logic [119:0] rows_data;

  logic               base_valid;
  logic [11:0]        base_row;
  logic [11:0]        base_col;
  logic               base_sol;
  logic               base_eol;
  logic [13:0]        base_value;
  logic signed [14:0] base_detail;
  logic [13:0]        base_luma;
  logic [9:0]         base_chroma;

  logic        calc_mem_read;
  logic        calc_mem_write;
  logic        calc_mem_select;
  logic [7:0]  calc_mem_address;
  logic [63:0] calc_mem_wdata;
  logic [63:0] calc_mem_rdata;

  logic [9*15-1:0] curve_knots;
  logic            gains_valid;
  logic            gain_read;
  logic [7:0]      gain_even_address;
  logic [7:0]      gain_odd_address;
  logic [63:0]     gain_even_data;
  logic [63:0]     gain_odd_data;

  // clock and reset
  catnip_clock_mux u_clock_mux (
    .functional_clock(vclk),
    .scan_clock(scan_clk),
    .select(test_mode & scan_en),
    .clock_out(clk)
  );

  catnip_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  // scan chains are inserted after placement
  assign scan_out = 8'd0;

  catnip_input_stage #(
    .REGION_COLS(REGION_COLS),
    .DEPTH(DEPTH),
    .ACK_LEAD(ACK_LEAD)
  ) u_input_stage (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .slot_valid(slot_valid),
    .slot_row(slot_row),
    .slot_col(slot_col),
    .slot_sol(slot_sol),
    .slot_eol(slot_eol),
    .slot_data(slot_data),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .epsilon(epsilon),
    .detail_gain(detail_gain),
    .threshold(threshold),
    .peak_level(peak_level),
    .region_width(region_width),
    .region_height(region_height),
    .region_width_recip(region_width_recip),
    .region_height_recip(region_height_recip),
    .frame_parity(frame_parity),
    .frame_start(frame_start),
    .calc_start(calc_start),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_last(ack_last)
  );

  catnip_line_buffer #(
    .WIDTH(24),
    .BANKS(5)
  ) u_line_buffer (
    .clk(clk),
    .rst(rst),
    .in_valid(slot_valid),
    .in_row(slot_row),
    .in_col(slot_col),
    .in_sol(slot_sol),
    .in_eol(slot_eol),
    .in_data(slot_data),
    .out_valid(rows_valid),
    .out_row(rows_row),
    .out_col(rows_col),
    .out_sol(rows_sol),
    .out_eol(rows_eol),
    .out_rows(rows_data)
  );

  catnip_guided_filter u_guided_filter (
    .clk(clk),
    .rst(rst),
    .frame_height(frame_height),
    .epsilon(epsilon),
    .in_valid(rows_valid),
    .in_row(rows_row),
    .in_col(rows_col),
    .in_sol(rows_sol),
    .in_eol(rows_eol),
    .in_rows(rows_data),
    .base_valid(base_valid),
    .base_row(base_row),
    .base_col(base_col),
    .base_sol(base_sol),
    .base_eol(base_eol),
    .base_value(base_value),
    .base_detail(base_detail),
    .base_luma(base_luma),
    .base_chroma(base_chroma)
  );

  catnip_highlight_seg #(
    .REGION_COLS(REGION_COLS)
  ) u_highlight_seg (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .base_valid(base_valid),
    .base_row(base_row),
    .base_sol(base_sol),
    .base_eol(base_eol),
    .base_value(base_value),
    .threshold(threshold),
    .region_width(region_width),
    .region_height(region_height),
    .frame_parity(frame_parity),
    .calc_start(calc_start),
    .calc_mem_read(calc_mem_read),
    .calc_mem_write(calc_mem_write),
    .calc_mem_select(calc_mem_select),
    .calc_mem_address(calc_mem_address),
    .calc_mem_wdata(calc_mem_wdata),
    .calc_mem_rdata(calc_mem_rdata),
    .gain_read(gain_read),
    .gain_even_address(gain_even_address),
    .gain_odd_address(gain_odd_address),
    .gain_even_data(gain_even_data),
    .gain_odd_data(gain_odd_data)
  );

  catnip_calculator #(
    .REGION_COLS(REGION_COLS)
  ) u_calculator (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .calc_start(calc_start),
    .frame_start(frame_start),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .region_width(region_width),
    .region_height(region_height),
    .threshold(threshold),
    .calc_mem_read(calc_mem_read),
    .calc_mem_write(calc_mem_write),
    .calc_mem_select(calc_mem_select),
    .calc_mem_address(calc_mem_address),
    .calc_mem_wdata(calc_mem_wdata),
    .calc_mem_rdata(calc_mem_rdata),
    .curve_knots(curve_knots),
    .gains_valid(gains_valid)
  );

  catnip_expander #(
    .REGION_COLS(REGION_COLS),
    .OUTPUT_DELAY(OUTPUT_DELAY)
  ) u_expander (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .base_valid(base_valid),
    .base_row(base_row),
    .base_col(base_col),
    .base_sol(base_sol),
    .base_eol(base_eol),
    .base_value(base_value),
    .base_detail(base_detail),
    .base_luma(base_luma),
    .base_chroma(base_chroma),
    .frame_start(frame_start),
    .frame_height(frame_height),
    .detail_gain(detail_gain),
    .peak_level(peak_level),
    .region_width(region_width),
    .region_height(region_height),
    .region_width_recip(region_width_recip),
    .region_height_recip(region_height_recip),
    .curve_knots(curve_knots),
    .gains_valid(gains_valid),
    .gain_read(gain_read),
    .gain_even_address(gain_even_address),
    .gain_odd_address(gain_odd_address),
    .gain_even_data(gain_even_data),
    .gain_odd_data(gain_odd_data),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_last(ack_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

endmodule
