# constraints/catnip_itm.shift.sdc as signed off, with the port file and the port delays' reference register in place; written by make views (flow/views_sdc.py)
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan shift: the clock mux passes scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# constraints/catnip_itm.ports.sdc
# sourced by every mode's file after its clocks and case analysis; times in ps, loads in fF

set video_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set video_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# chip drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their own delays take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# reset: rst_n is asynchronous at the pin and is synchronized inside, or drives the reset
# directly in the test modes while the clocks stand. its paths keep a bound of one vclk period
# from the pin instead of a clock relation, and take no hold check.
set_max_delay 925 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# end of constraints/catnip_itm.ports.sdc

# ports at the mean scan clock arrival: the tester's budget of 2 ns each way
# port delays on scan_clk count from u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK, the register clock pin nearest the mean scan_clk arrival at every corner on the hand-off block (mean and this pin: ss 444.6 and 444.6 ps, tt 327.9 and 327.9 ps, ff 261.2 and 261.2 ps)
set_input_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 2000 $scan_inputs
set_input_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $scan_inputs
set_output_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 2000 $scan_outputs
set_output_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $scan_outputs
set_input_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 2000 $video_inputs
set_input_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $video_inputs
set_output_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 2000 $video_outputs
set_output_delay -clock scan_clk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $video_outputs
