module itm_tb #(
  parameter int REGION_COLS = 16
);

  localparam int MAX_CYCLES = 262144;

  logic        vclk;
  logic        rst_n;
  logic [23:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [7:0]  scan_out;

  logic [27:0] stimulus [MAX_CYCLES];
  int          cycles;
  string       stimulus_file;
  bit          trace;

  catnip_itm #(
    .REGION_COLS(REGION_COLS)
  ) dut (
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

  initial begin
    vclk = 1'b0;
    forever #5 vclk = !vclk;
  end

  // stimulus word: {rst_n, tvalid, tuser, tlast, tdata}; the output seen after
  // edge c is the beat sampled at edge c + 1
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles count");
    end
    // the top level mirrors the depth of each unit
    if (dut.INPUT_LATENCY != dut.u_input_stage.LATENCY
        || dut.LINE_BUFFER_LATENCY != dut.u_line_buffer.LATENCY
        || dut.FILTER_LATENCY != dut.u_guided_filter.LATENCY
        || dut.EXPANDER_LATENCY != dut.u_expander.LATENCY) begin
      $fatal(1, "unit depths differ from catnip_itm: input %0d line buffer %0d filter %0d expander %0d",
             dut.u_input_stage.LATENCY, dut.u_line_buffer.LATENCY, dut.u_guided_filter.LATENCY,
             dut.u_expander.LATENCY);
    end
    trace = $test$plusargs("trace");
    $readmemh(stimulus_file, stimulus);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    repeat (3) @(posedge vclk);
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[cycle];
      @(posedge vclk);
      #1;
      if (trace && dut.base_valid) begin
        $display("B %0d %0d %0d %0d %0d %0d %0d", cycle, dut.base_row, dut.base_col, dut.base_value,
                 dut.base_detail, dut.base_luma, dut.base_chroma);
      end
      if (m_axis_tvalid && cycle + 1 < cycles) begin
        $display("O %0d %0d %0d %0d", cycle + 1, m_axis_tuser, m_axis_tlast, m_axis_tdata);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
