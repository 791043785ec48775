`timescale 1ns / 1ps

module expander_tb;

  parameter int REGION_COLS = 16;
  parameter int OUTPUT_DELAY = 0;

  // gain words sit at addresses 240 to 255 of the two memories of a statistics set
  localparam int GAIN_ADDRESS = 240;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;

  logic                 base_valid = 1'b0;
  logic [11:0]          base_row = '0;
  logic [11:0]          base_col = '0;
  logic                 base_sol = 1'b0;
  logic                 base_eol = 1'b0;
  logic [13:0]          base_value = '0;
  logic signed [14:0]   base_detail = '0;
  logic [13:0]          base_luma = '0;
  logic [9:0]           base_chroma = '0;
  logic                 frame_start = 1'b0;
  logic [11:0]          frame_height = '0;
  logic [7:0]           detail_gain = '0;
  logic [15:0]          peak_level = '0;
  logic [8:0]           region_width = '0;
  logic [8:0]           region_height = '0;
  logic [13:0]          region_width_recip = '0;
  logic [16:0]          region_height_recip = '0;
  logic [134:0]         curve_knots = '0;
  logic                 gains_valid = 1'b0;
  logic                 gain_read;
  logic [7:0]           gain_even_address;
  logic [7:0]           gain_odd_address;
  logic [63:0]          gain_even_data;
  logic [63:0]          gain_odd_data;
  logic                 ack_valid = 1'b0;
  logic [23:0]          ack_data = '0;
  logic                 ack_last = 1'b0;

  logic [23:0]          m_axis_tdata;
  logic                 m_axis_tvalid;
  logic                 m_axis_tuser;
  logic                 m_axis_tlast;

  catnip_expander #(
    .REGION_COLS(REGION_COLS),
    .OUTPUT_DELAY(OUTPUT_DELAY)
  ) dut (
    .clk,
    .rst,
    .test_enable(1'b0),
    .base_valid,
    .base_row,
    .base_col,
    .base_sol,
    .base_eol,
    .base_value,
    .base_detail,
    .base_luma,
    .base_chroma,
    .frame_start,
    .frame_height,
    .detail_gain,
    .peak_level,
    .region_width,
    .region_height,
    .region_width_recip,
    .region_height_recip,
    .curve_knots,
    .gains_valid,
    .gain_read,
    .gain_even_address,
    .gain_odd_address,
    .gain_even_data,
    .gain_odd_data,
    .ack_valid,
    .ack_data,
    .ack_last,
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tuser,
    .m_axis_tlast
  );

  // the closed set's two memories, read through the wrapper as in catnip_highlight_seg
  catnip_sram_256x64 u_even_memory (
    .clk,
    .chip_enable(gain_read),
    .write_enable(1'b0),
    .address(gain_even_address),
    .write_data(64'd0),
    .read_data(gain_even_data)
  );

  catnip_sram_256x64 u_odd_memory (
    .clk,
    .chip_enable(gain_read),
    .write_enable(1'b0),
    .address(gain_odd_address),
    .write_data(64'd0),
    .read_data(gain_odd_data)
  );

  always #5 clk = !clk;

  // output log: one line per beat, cycles counted from the first stimulus line
  integer response;
  integer cycle = 0;
  logic   started = 1'b0;
  integer idle_errors = 0;

  always @(posedge clk) begin
    if (started) begin
      if (m_axis_tvalid) begin
        $fwrite(response, "beat %0d %06h %0d %0d\n", cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end else if (m_axis_tdata != '0 || m_axis_tuser || m_axis_tlast) begin
        idle_errors = idle_errors + 1;
      end
      cycle = cycle + 1;
    end
  end

  // stimulus: lines "c ..." drive one cycle, "p", "k" and "g" set parameters, knots, the gain valid flag
  // and the gain words of both memories, "r" the reset
  integer stimulus;
  integer status;
  integer value;
  integer drain;
  logic [7:0]  kind;
  logic [7:0]  control;
  logic [11:0] row;
  logic [11:0] col;
  logic [13:0] luma_value;
  logic [14:0] detail_value;
  logic [13:0] sdr_luma;
  logic [9:0]  chroma_value;
  logic [23:0] ack_word;
  logic [63:0] gain_word;
  string       stimulus_name;
  string       response_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $display("FATAL: +stimulus= and +response= are required");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_name, "r");
    response = $fopen(response_name, "w");
    if (stimulus == 0 || response == 0) begin
      $display("FATAL: cannot open %s or %s", stimulus_name, response_name);
      $fatal(1);
    end
    $fwrite(response, "latency %0d\n", dut.LATENCY);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while (!$feof(stimulus)) begin
      status = $fscanf(stimulus, " %c", kind);
      if (status != 1) begin
        break;
      end
      if (kind == "p") begin
        status = $fscanf(stimulus, " %d %d %d %d %d %d %d", frame_height, detail_gain, peak_level,
                         region_width, region_height, region_width_recip, region_height_recip);
      end else if (kind == "k") begin
        for (int index = 0; index < 9; index++) begin
          status = $fscanf(stimulus, " %d", value);
          curve_knots[15 * index +: 15] = 15'(value);
        end
      end else if (kind == "g") begin
        status = $fscanf(stimulus, " %d", value);
        gains_valid = value[0];
        for (int index = 0; index < 16; index++) begin
          status = $fscanf(stimulus, " %h", gain_word);
          u_even_memory.u_macro.memory[GAIN_ADDRESS + index] = gain_word;
        end
        for (int index = 0; index < 16; index++) begin
          status = $fscanf(stimulus, " %h", gain_word);
          u_odd_memory.u_macro.memory[GAIN_ADDRESS + index] = gain_word;
        end
      end else if (kind == "r") begin
        status = $fscanf(stimulus, " %d", value);
        rst = value[0];
      end else if (kind == "c") begin
        status = $fscanf(stimulus, " %h %h %h %h %h %h %h %h", control, row, col, luma_value, detail_value,
                         sdr_luma, chroma_value, ack_word);
        base_valid = control[0];
        base_sol = control[1];
        base_eol = control[2];
        frame_start = control[3];
        ack_valid = control[4];
        ack_last = control[5];
        base_row = row;
        base_col = col;
        base_value = luma_value;
        base_detail = detail_value;
        base_luma = sdr_luma;
        base_chroma = chroma_value;
        ack_data = ack_word;
        started = 1'b1;
        @(negedge clk);
      end else begin
        $display("FATAL: unknown stimulus line kind %c", kind);
        $fatal(1);
      end
    end

    base_valid = 1'b0;
    base_sol = 1'b0;
    base_eol = 1'b0;
    frame_start = 1'b0;
    ack_valid = 1'b0;
    ack_last = 1'b0;
    for (drain = 0; drain < dut.LATENCY + OUTPUT_DELAY + 8; drain++) begin
      @(negedge clk);
    end
    $fwrite(response, "idle_errors %0d\n", idle_errors);
    $fwrite(response, "end %0d\n", cycle);
    $fclose(response);
    $finish;
  end

endmodule
