name,figure,value
pic,bench_cycles,27957
pic,bench_pilots_dropped,0
pic,cell_area_um2,1.10046e+06
pic,core_area_um2,2.97003e+06
pic,die_area_um2,3.04742e+06
pic,excepted_endpoints,1096
pic,exceptions,16
pic,hold_slack_ns,0.057964
pic,max_delays_ns,8.138
pic,period_ns,8.138
pic,power_mw,57.4675
pic,setup_slack_ns,0.399242
pic,synth_cells,50988
pic,timed_endpoints,44376
pic,wire_length_um,4.03174e+06
