# constraints/catnip_itm.func.sdc as signed off, with the port file and the port delays' reference register in place; written by make views (flow/views_sdc.py)
create_clock -name vclk -period 925.9 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# functional mode: the clock mux passes vclk
set_case_analysis 0 [get_ports test_mode]
# the test controller holds the scan enable low outside scan shift
set_case_analysis 0 [get_ports scan_en]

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

# video ports at the mean clock arrival
# port delays on vclk count from u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK, the register clock pin nearest the mean vclk arrival at every corner on the hand-off block (mean and this pin: ss 441.1 and 441.1 ps, tt 325.6 and 325.6 ps, ff 259.9 and 259.9 ps)
set_input_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 370 $video_inputs
set_input_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $video_inputs
set_output_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 460 $video_outputs
set_output_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $video_outputs

# scan ports idle in this mode and are timed with the video budgets
set_input_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 370 $scan_inputs
set_input_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $scan_inputs
set_output_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -max 460 $scan_outputs
set_output_delay -clock vclk -reference_pin [get_pins {u_input_stage.u_ack_queue.departure_clock[3]$_SDFF_PP0_/CLK}] -min 0 $scan_outputs
