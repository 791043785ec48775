`timescale 1ns/1ps

module fourstate_tb;

  localparam int MAX_CYCLES = 32768;
  localparam int MAX_BEATS = 4096;
  localparam int REPORT_LIMIT = 12;
  localparam real PERIOD_NS = 0.9259;

  logic vclk;
  logic rst_n;
  logic [7:0] scan_out;
  logic [23:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;

  catnip_itm dut (
    .vclk(vclk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  logic [27:0] stimulus [MAX_CYCLES];
  logic [59:0] expected [MAX_BEATS];

  initial begin
    vclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      vclk = ~vclk;
    end
  end

  // every register and memory starts unknown; from the third edge of the reset on, no output and no
  // control signal between the units may be
  initial begin
    string line;
    int handle;
    int cycles;
    int value;
    int beat_index;
    int unknown;
    int errors;
    bit unknown_chroma;
    bit pixel;
    int frames;
    int start [4];
    int width [4];
    int height [4];
    int period [4];
    logic [27:0] word;
    logic [59:0] beat;
    logic [14:0] controls;

    unknown_chroma = $test$plusargs("unknown_chroma");
    cycles = 0;
    handle = $fopen("tests/cases/fourstate/info.txt", "r");
    frames = 0;
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        value = 0;
        if ($sscanf(line, "cycles %d", value) == 1)
          cycles = value;
        if (frames < 4 && $sscanf(line, "frame %d %d %d %d", start[frames], width[frames], height[frames],
                                  period[frames]) == 4)
          frames++;
      end
      $fclose(handle);
    end
    if (cycles == 0 || cycles > MAX_CYCLES) begin
      $display("cannot read tests/cases/fourstate/info.txt");
      $display("FOURSTATE FAIL");
      $finish;
    end
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = '1;
    $readmemh("tests/cases/fourstate/in.hex", stimulus, 0, cycles - 1);
    $readmemh("tests/cases/fourstate/out.hex", expected);

    beat_index = 0;
    unknown = 0;
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge vclk);
      word = stimulus[cycle];
      rst_n = word[27];
      s_axis_tvalid = word[26];
      s_axis_tuser = word[25];
      s_axis_tlast = word[24];
      s_axis_tdata = word[23:0];

      // tdata without tvalid is unknown, and must not reach the output
      if (!word[26])
        s_axis_tdata = 'x;
      else if (unknown_chroma) begin
        pixel = 0;
        for (int f = 0; f < frames; f++)
          if (cycle >= start[f] && (cycle - start[f]) / period[f] < height[f]
              && (cycle - start[f]) % period[f] < width[f])
            pixel = 1;
        if (pixel)
          s_axis_tdata[19:10] = 'x;
      end
      if (cycle >= 3) begin
        // ports, and the control signals between the units that the plan names; a sideband
        // flag counts only while its valid is set
        controls = {dut.rst, dut.slot_valid, dut.slot_valid & dut.slot_sol, dut.slot_valid & dut.slot_eol,
                    dut.frame_start, dut.calc_start, dut.frame_parity, dut.ack_valid,
                    dut.ack_valid & dut.ack_last, dut.base_valid, dut.base_valid & dut.base_sol,
                    dut.base_valid & dut.base_eol, dut.calc_mem_read, dut.calc_mem_write,
                    (dut.calc_mem_read | dut.calc_mem_write) & dut.calc_mem_select};
        if ((^{m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, scan_out, controls}) === 1'bx) begin
          unknown++;
          if (unknown <= REPORT_LIMIT)
            $display("UNKNOWN cycle %0d: tvalid %b tuser %b tlast %b tdata %h scan_out %b controls %b", cycle,
                     m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata, scan_out, controls);
        end
        beat = expected[beat_index];
        if (beat !== '1 && beat[59:28] == cycle) begin
          beat_index++;
          if ({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== {1'b1, beat[25:0]})
            errors++;
        end
        else if ({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== 27'd0)
          errors++;
      end
    end
    // the model comparison is reported only: the testbench judges the function
    $display("%0d cycles with an unknown output, %0d cycles unlike the model", unknown, errors);
    if (unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
