# test input written for tests/flow/test_views.py: a mode's SDC that sources its port file and takes its port delays' reference from the sign-off helper
create_clock -name vclk -period 925.9 [get_ports vclk]
set_case_analysis 0 [get_ports test_mode]

source constraints/blk.ports.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival vclk]
set_input_delay {*}$outside -max 370 $video_inputs
set_output_delay {*}$outside -max 460 $video_outputs
