# test input written for tests/flow/test_views.py: a port file with one chip driver on all inputs, the clock port included
set video_inputs [get_ports {s_axis_tdata[*]}]
set video_outputs [get_ports {m_axis_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
