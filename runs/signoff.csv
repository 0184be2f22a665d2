name,figure,value
pic,bench_cycles,27957
pic,bench_pilots_dropped,0
pic,cell_area_um2,1.09593e+06
pic,core_area_um2,3.03275e+06
pic,die_area_um2,3.11093e+06
pic,excepted_endpoints,1096
pic,exceptions,16
pic,hold_slack_ns,0.005594
pic,max_delays_ns,8.138
pic,period_ns,8.138
pic,power_mw,56.8006
pic,setup_slack_ns,-0.027435
pic,synth_cells,50773
pic,timed_endpoints,44036
pic,wire_length_um,3.5463e+06
