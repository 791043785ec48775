`timescale 1ns/1ps

module region_cols_tb #(
  parameter int REGION_COLS = 16
);

  localparam int MAX_CYCLES = 131072;
  localparam int MAX_BEATS = 65536;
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

  logic [27:0] stimulus [MAX_CYCLES];
  logic [59:0] expected [MAX_BEATS];

  initial begin
    vclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      vclk = ~vclk;
    end
  end

  initial begin
    string folder;
    string line;
    string key;
    int handle;
    int cycles;
    int value;
    int beat_index;
    int errors;
    logic [27:0] word;
    logic [59:0] beat;
    logic [25:0] got;

    // the cases made for this region count unless +cases=NAME names others
    folder = $sformatf("tests/cases/region_cols_%0d/", REGION_COLS);
    if ($value$plusargs("cases=%s", key))
      folder = {"tests/cases/", key, "/"};
    cycles = 0;
    handle = $fopen({folder, "info.txt"}, "r");
    if (handle != 0) begin
      while ($fgets(line, handle) != 0) begin
        value = 0;
        if ($sscanf(line, "cycles %d", value) == 1)
          cycles = value;
      end
      $fclose(handle);
    end
    if (cycles == 0 || cycles > MAX_CYCLES) begin
      $display("cannot read %sinfo.txt", folder);
      $display("BENCH FAIL");
      $finish;
    end
    else begin
      for (int i = 0; i < MAX_BEATS; i++)
        expected[i] = '1;
      $readmemh({folder, "in.hex"}, stimulus, 0, cycles - 1);
      $readmemh({folder, "out.hex"}, expected);
      $display("REGION_COLS %0d, cases %s, %0d cycles", REGION_COLS, folder, cycles);

      beat_index = 0;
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
        if (cycle >= 3) begin
          got = {m_axis_tvalid & m_axis_tuser, m_axis_tvalid & m_axis_tlast, m_axis_tdata};
          beat = expected[beat_index];
          if (beat != '1 && beat[59:28] == cycle) begin
            beat_index++;
            if (m_axis_tvalid !== 1'b1 || got !== beat[25:0]) begin
              errors++;
              if (errors <= REPORT_LIMIT)
                $display("MISMATCH cycle %0d: expected %07x, got tvalid %0d %07x", cycle, beat[25:0], m_axis_tvalid, got);
            end
          end
          else if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== 24'd0) begin
            errors++;
            if (errors <= REPORT_LIMIT)
              $display("MISMATCH cycle %0d: expected idle, got tvalid %0d %07x", cycle, m_axis_tvalid, got);
          end
        end
      end
      $display("%0d mismatches", errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
