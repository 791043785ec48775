create_clock -name vclk -period 925.9 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# scan capture: the clock mux passes vclk, scan flops take their functional inputs
set_case_analysis 1 [get_ports test_mode]
# capture pulses come with the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/catnip_itm.ports.sdc

# video ports at the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]
set_input_delay {*}$outside -max 370 $video_inputs
set_input_delay {*}$outside -min 0 $video_inputs
set_output_delay {*}$outside -max 460 $video_outputs
set_output_delay {*}$outside -min 0 $video_outputs

# scan ports idle in this mode and are timed with the video budgets
set_input_delay {*}$outside -max 370 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 460 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
