name,figure,value
catnip_itm,bench_cycles,164422
catnip_itm,bench_latency_cycles,16112
catnip_itm,bench_throughput_pct,100
catnip_itm,cell_area_um2,9210.75
catnip_itm,core_area_um2,79201.1
catnip_itm,die_area_um2,81698.6
catnip_itm,excepted_endpoints,3852
catnip_itm,exceptions,8
catnip_itm,hold_slack_ns,0.000562
catnip_itm,max_delays_ns,0.925
catnip_itm,period_ns,0.9259
catnip_itm,power_mw,107.213
catnip_itm,setup_slack_ns,0.012606
catnip_itm,synth_cells,51748
catnip_itm,timed_endpoints,80170
catnip_itm,wire_length_um,285037
