// test input written for tests/flow/test_views.py: the netlist of the fixture block, with escaped register names as the hand-off netlist writes them
module blk (vclk, test_mode, s_axis_tdata, m_axis_tvalid);
  input vclk;
  input test_mode;
  input [1:0] s_axis_tdata;
  output m_axis_tvalid;
  wire q0;
  wire q1;
  DFFHQNx1_ASAP7_75t_L \u_input_stage.beat_data[0] (.CLK(vclk), .D(s_axis_tdata[0]), .QN(q0));
  DFFHQNx1_ASAP7_75t_L \u_input_stage.beat_data[1] (.CLK(vclk), .D(s_axis_tdata[1]), .QN(q1));
  AND2x2_ASAP7_75t_L u_output (.A(q0), .B(q1), .Y(m_axis_tvalid));
endmodule
