create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan shift: the clock mux passes scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/catnip_itm.ports.sdc

# ports at the mean scan clock arrival: the tester's budget of 2 ns each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$outside -max 2000 $video_inputs
set_input_delay {*}$outside -min 0 $video_inputs
set_output_delay {*}$outside -max 2000 $video_outputs
set_output_delay {*}$outside -min 0 $video_outputs
