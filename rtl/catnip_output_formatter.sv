module catnip_output_formatter #(
  parameter int OUTPUT_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic        pixel_last,
  input  logic [23:0] pixel_data,
  input  logic        ack_valid,
  input  logic [23:0] ack_data,
  input  logic        ack_last,
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // pixel delay that sets the latency of the whole block
  logic        delayed_valid;
  logic        delayed_first;
  logic        delayed_last;
  logic [23:0] delayed_data;

  if (OUTPUT_DELAY == 0) begin : g_direct
    assign delayed_valid = pixel_valid;
    assign delayed_first = pixel_first;
    assign delayed_last = pixel_last;
    assign delayed_data = pixel_data;
  end else begin : g_delay
    logic valid_q [OUTPUT_DELAY];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int stage = 0; stage < OUTPUT_DELAY; stage++) begin
          valid_q[stage] <= 1'b0;
        end
      end else begin
        valid_q[0] <= pixel_valid;
        for (int stage = 1; stage < OUTPUT_DELAY; stage++) begin
          valid_q[stage] <= valid_q[stage - 1];
        end
      end
    end

    catnip_delay #(
      .WIDTH(26),
      .DEPTH(OUTPUT_DELAY)
    ) u_pixel_delay (
      .clk,
      .in_data({pixel_first, pixel_last, pixel_data}),
      .out_data({delayed_first, delayed_last, delayed_data})
    );

    assign delayed_valid = valid_q[OUTPUT_DELAY - 1];
  end

  // output registers; a pixel takes the port over an acknowledge, which the stream timing never lets meet
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (delayed_valid) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= delayed_first;
      m_axis_tlast <= delayed_last;
      m_axis_tdata <= delayed_data;
    end else if (ack_valid) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= ack_last;
      m_axis_tdata <= ack_data;
    end else begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(delayed_valid && ack_valid));
    end
  end

endmodule
