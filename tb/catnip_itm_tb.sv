`timescale 1ns/1ps

module catnip_itm_tb;

  localparam int DEPTH = 112;
  localparam int MAX_CYCLES = 262144;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_ACKS = 64;
  localparam int MAX_RESETS = 8;
  localparam int REPORT_LIMIT = 12;
  localparam real SCAN_PERIOD_NS = 10.0;

  logic vclk;
  logic scan_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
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
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // stimulus {rst_n, tvalid, tuser, tlast, tdata} and expected beats {cycle, tuser, tlast, tdata}
  logic [27:0] stimulus [MAX_CYCLES];
  logic [59:0] expected [MAX_BEATS];

  // frames, acknowledges and resets that the run's info file states
  int frame_count;
  int frame_start [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_period [MAX_FRAMES];
  int frame_last_out [MAX_FRAMES];
  int ack_count;
  int ack_cycle [2 * MAX_ACKS];
  logic [23:0] ack_word [2 * MAX_ACKS];
  logic ack_last [2 * MAX_ACKS];
  int reset_count;
  int reset_low [MAX_RESETS];
  int reset_release [MAX_RESETS];

  string test;
  real period_ns;
  int cycles;
  int beat_count;
  int beat_index;
  int ack_index;
  int errors;
  int model_errors;
  int protocol_errors;
  int judge_from;
  int max_latency;
  longint input_pixels;
  longint output_pixels;

  function automatic void fail(input string kind, input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %s: %s", kind, message);
  endfunction

  function automatic int latency_of(input int period);
    return 4 * period + DEPTH;
  endfunction

  function automatic bit whole_frame(input int index);
    int natural_end;
    natural_end = frame_start[index] + latency_of(frame_period[index])
                  + (frame_height[index] - 1) * frame_period[index] + frame_width[index] - 1;
    return frame_last_out[index] == natural_end && natural_end < cycles;
  endfunction

  // info file: one record a line, a keyword then decimal fields
  function automatic bit read_info(input string path);
    int handle;
    int fields;
    string line;
    string key;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    bit overflow;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    cycles = 0;
    overflow = 0;
    while ($fgets(line, handle) != 0) begin
      a = 0;
      b = 0;
      c = 0;
      d = 0;
      e = 0;
      f = 0;
      fields = $sscanf(line, "%s %d %d %d %d %d %d", key, a, b, c, d, e, f);
      if (fields != 7)
        continue;
      if ((key == "frame" && frame_count == MAX_FRAMES) || (key == "ack" && ack_count + b > 2 * MAX_ACKS)
          || (key == "reset" && reset_count == MAX_RESETS))
        overflow = 1;
      else if (key == "cycles")
        cycles = a;
      else if (key == "frame") begin
        frame_start[frame_count] = a;
        frame_width[frame_count] = b;
        frame_height[frame_count] = c;
        frame_period[frame_count] = d;
        frame_last_out[frame_count] = e;
        frame_count++;
      end
      else if (key == "ack") begin
        // header cycle, beats, type, status, frame count, P at the header
        for (int k = 0; k < b; k++) begin
          ack_cycle[ack_count] = a + k + latency_of(f);
          ack_word[ack_count] = k == 0 ? {4'hA, c[3:0], d[15:0]} : {8'h00, e[15:0]};
          ack_last[ack_count] = k == b - 1;
          ack_count++;
        end
      end
      else if (key == "reset") begin
        reset_low[reset_count] = a;
        reset_release[reset_count] = b;
        reset_count++;
      end
    end
    $fclose(handle);
    return cycles > 0 && !overflow;
  endfunction

  // acknowledge beats in cycle order
  function automatic void sort_acks();
    int cycle_swap;
    logic [23:0] word_swap;
    logic last_swap;
    for (int i = 1; i < ack_count; i++)
      for (int j = i; j > 0 && ack_cycle[j - 1] > ack_cycle[j]; j--) begin
        cycle_swap = ack_cycle[j];
        ack_cycle[j] = ack_cycle[j - 1];
        ack_cycle[j - 1] = cycle_swap;
        word_swap = ack_word[j];
        ack_word[j] = ack_word[j - 1];
        ack_word[j - 1] = word_swap;
        last_swap = ack_last[j];
        ack_last[j] = ack_last[j - 1];
        ack_last[j - 1] = last_swap;
      end
  endfunction

  // exact comparison with the reference model's beats
  function automatic void check_model(input int cycle);
    logic [59:0] beat;
    if (beat_index < beat_count && expected[beat_index][59:28] == cycle) begin
      beat = expected[beat_index];
      beat_index++;
      if (m_axis_tvalid !== 1'b1 || m_axis_tuser !== beat[25] || m_axis_tlast !== beat[24]
          || m_axis_tdata !== beat[23:0]) begin
        model_errors++;
        fail("model", $sformatf("cycle %0d: expected tuser %0d tlast %0d tdata %06x, got tvalid %0d tuser %0d tlast %0d tdata %06x",
                                cycle, beat[25], beat[24], beat[23:0], m_axis_tvalid, m_axis_tuser,
                                m_axis_tlast, m_axis_tdata));
      end
    end
    else if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0
             || m_axis_tdata !== 24'd0) begin
      model_errors++;
      fail("model", $sformatf("cycle %0d: expected idle, got tvalid %0d tuser %0d tlast %0d tdata %06x",
                              cycle, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
    end
  endfunction

  // protocol rules of the interface, from the frames and packets of the run alone
  function automatic void check_protocol(input int cycle);
    bit pixel;
    bit acknowledge;
    int row;
    int column;
    int offset;
    int index;
    pixel = 0;
    acknowledge = 0;
    row = 0;
    column = 0;
    index = 0;
    for (int f = 0; f < frame_count; f++) begin
      offset = cycle - frame_start[f] - latency_of(frame_period[f]);
      if (offset >= 0 && cycle <= frame_last_out[f]) begin
        row = offset / frame_period[f];
        column = offset % frame_period[f];
        if (row < frame_height[f] && column < frame_width[f]) begin
          pixel = 1;
          index = f;
          break;
        end
      end
    end
    if (ack_index < ack_count && ack_cycle[ack_index] == cycle)
      acknowledge = 1;

    // latency from the start of frame that the output TUSER belongs to
    if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1) begin
      int latest;
      latest = -1;
      for (int f = 0; f < frame_count; f++)
        if (frame_start[f] < cycle)
          latest = f;
      if (latest < 0) begin
        protocol_errors++;
        fail("latency", $sformatf("cycle %0d: output TUSER with no start of frame before it", cycle));
      end
      else begin
        if (cycle - frame_start[latest] > max_latency)
          max_latency = cycle - frame_start[latest];
        if (cycle - frame_start[latest] != latency_of(frame_period[latest])) begin
          protocol_errors++;
          fail("latency", $sformatf("cycle %0d: output TUSER %0d cycles after the start of frame at %0d, expected 4P+%0d = %0d",
                                    cycle, cycle - frame_start[latest], frame_start[latest], DEPTH,
                                    latency_of(frame_period[latest])));
        end
      end
    end

    if (pixel && acknowledge) begin
      protocol_errors++;
      fail("protocol", $sformatf("cycle %0d: an acknowledge beat is due on a pixel", cycle));
    end
    if (pixel) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tuser !== (row == 0 && column == 0)
          || m_axis_tlast !== (column == frame_width[index] - 1)) begin
        protocol_errors++;
        fail("protocol", $sformatf("cycle %0d: pixel (%0d, %0d) of the frame started at %0d: tvalid %0d tuser %0d tlast %0d",
                                   cycle, row, column, frame_start[index], m_axis_tvalid, m_axis_tuser, m_axis_tlast));
      end
      else if (whole_frame(index))
        output_pixels++;
    end
    else if (acknowledge) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tuser !== 1'b0 || m_axis_tlast !== ack_last[ack_index]
          || m_axis_tdata !== ack_word[ack_index]) begin
        protocol_errors++;
        fail("acknowledge", $sformatf("cycle %0d: expected %06x tlast %0d, got tvalid %0d tuser %0d tlast %0d tdata %06x",
                                      cycle, ack_word[ack_index], ack_last[ack_index], m_axis_tvalid,
                                      m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end
    end
    else if (m_axis_tvalid !== 1'b0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0 || m_axis_tdata !== 24'd0) begin
      protocol_errors++;
      fail("protocol", $sformatf("cycle %0d: beat or nonzero output outside every frame and acknowledge (tvalid %0d tdata %06x)",
                                 cycle, m_axis_tvalid, m_axis_tdata));
    end
    if (acknowledge)
      ack_index++;

    // no output while the internal reset holds the block
    for (int r = 0; r < reset_count; r++)
      if (cycle > reset_low[r] + 2 && cycle <= reset_release[r] + 2 && m_axis_tvalid !== 1'b0) begin
        protocol_errors++;
        fail("reset", $sformatf("cycle %0d: output beat during the reset from edge %0d", cycle, reset_low[r]));
      end
  endfunction

  // clocks: vclk at +period_ns, scan_clk at its own period, unused in functional mode
  initial begin
    vclk = 1'b0;
    period_ns = 0.9259;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      vclk = ~vclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // run files; returns the reason when the run cannot start
  function automatic string prepare();
    logic [27:0] word;
    string folder;
    if (!$value$plusargs("test=%s", test))
      return "no +test=NAME given";
    folder = {"tests/cases/", test, "/"};
    if (!read_info({folder, "info.txt"}))
      return {"cannot read ", folder, "info.txt, or it holds more records than the bench's arrays"};
    if (cycles > MAX_CYCLES)
      return $sformatf("%0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    sort_acks();

    // entries past the last expected beat stay all ones
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = '1;
    $readmemh({folder, "in.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "out.hex"}, expected);
    while (beat_count < MAX_BEATS && expected[beat_count] != '1)
      beat_count++;
    for (int i = 1; i < beat_count; i++)
      if (expected[i][59:28] <= expected[i - 1][59:28])
        return $sformatf("%sout.hex is not in cycle order at beat %0d", folder, i);

    for (int f = 0; f < frame_count; f++) begin
      word = stimulus[frame_start[f]];
      if (word[27:25] != 3'b111)
        return $sformatf("the frame at %0d in info.txt has no TUSER beat in in.hex", frame_start[f]);
      if (whole_frame(f))
        input_pixels += frame_width[f] * frame_height[f];
    end
    return "";
  endfunction

  initial begin
    string problem;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    s_axis_tdata = 24'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    frame_count = 0;
    ack_count = 0;
    reset_count = 0;
    cycles = 0;
    beat_count = 0;
    beat_index = 0;
    ack_index = 0;
    errors = 0;
    model_errors = 0;
    protocol_errors = 0;
    max_latency = 0;
    input_pixels = 0;
    output_pixels = 0;
    test = "";

    problem = prepare();
    if (problem != "") begin
      $display("%s", problem);
      $display("BENCH FAIL");
      $finish;
    end
    else begin
      run();
      $finish;
    end
  end

  task automatic run();
    logic [27:0] word;

    // judge the output once the power-up reset has cleared the registers
    judge_from = 0;
    while (judge_from < cycles && stimulus[judge_from][27] !== 1'b0)
      judge_from++;
    judge_from += 3;
    $display("run %s: %0d cycles, %0d frames, %0d acknowledge beats, %0d expected beats",
             test, cycles, frame_count, ack_count, beat_count);

    fork
      begin
        #((cycles + 2000) * period_ns);
        $display("watchdog: the run did not end within %0d cycles", cycles + 2000);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // inputs change and outputs are checked at the falling edge before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0)
        @(negedge vclk);
      word = stimulus[cycle];
      rst_n = word[27];
      s_axis_tvalid = word[26];
      s_axis_tuser = word[25];
      s_axis_tlast = word[24];
      s_axis_tdata = word[23:0];
      if (cycle >= judge_from) begin
        check_model(cycle);
        check_protocol(cycle);
      end
      else begin
        while (beat_index < beat_count && expected[beat_index][59:28] <= cycle)
          beat_index++;
        while (ack_index < ack_count && ack_cycle[ack_index] <= cycle)
          ack_index++;
      end
    end

    if (beat_index != beat_count) begin
      model_errors++;
      fail("model", $sformatf("%0d expected beats were never reached", beat_count - beat_index));
    end
    if (ack_index != ack_count) begin
      protocol_errors++;
      fail("acknowledge", $sformatf("%0d acknowledge beats were never reached", ack_count - ack_index));
    end

    $display("FIGURE cycles %0d", cycles);
    if (max_latency > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (input_pixels > 0)
      $display("FIGURE throughput_pct %0d", 100 * output_pixels / input_pixels);
    $display("run %s: %0d model mismatches, %0d protocol mismatches, %0d of %0d pixels out",
             test, model_errors, protocol_errors, output_pixels, input_pixels);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

endmodule
