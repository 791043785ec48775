module input_stage_tb;

  localparam int MAX_CYCLES = 262144;

  logic        clk;
  logic        rst_n;
  logic        rst;
  logic [23:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;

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

  logic [27:0] stimulus [MAX_CYCLES];
  int          cycles;
  string       stimulus_file;
  logic [48:0] geometry;
  logic [48:0] geometry_seen;

  catnip_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .rst(rst)
  );

  catnip_input_stage dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  assign geometry = {region_width, region_height, region_width_recip, region_height_recip};

  // stimulus word: {rst_n, tvalid, tuser, tlast, tdata}
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles count");
    end
    $readmemh(stimulus_file, stimulus);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    geometry_seen = '0;
    repeat (3) @(posedge clk);
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {rst_n, s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tdata} = stimulus[cycle];
      @(posedge clk);
      #1;
      if (slot_valid) begin
        $display("S %0d %0d %0d %0d %0d %0d", cycle, slot_row, slot_col, slot_sol, slot_eol, slot_data);
      end
      if (ack_valid) begin
        $display("A %0d %0d %0d", cycle, ack_last, ack_data);
      end
      if (frame_start) begin
        $display("F %0d %0d %0d %0d %0d %0d %0d %0d", cycle, frame_width, frame_height, epsilon,
                 detail_gain, threshold, peak_level, frame_parity);
      end
      if (calc_start) begin
        $display("C %0d", cycle);
      end
      if (geometry != geometry_seen) begin
        $display("G %0d %0d %0d %0d %0d", cycle, region_width, region_height, region_width_recip,
                 region_height_recip);
        geometry_seen = geometry;
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
