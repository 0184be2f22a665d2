name,figure,value
pic,bench_cycles,27957
pic,bench_pilots_dropped,0
pic,cell_area_um2,1.02665e+06
pic,core_area_um2,2.85207e+06
pic,die_area_um2,2.92791e+06
pic,excepted_endpoints,1094
pic,exceptions,16
pic,hold_slack_ns,0.043209
pic,max_delays_ns,8.138
pic,period_ns,8.138
pic,power_mw,46.5457
pic,setup_slack_ns,0.602533
pic,synth_cells,49577
pic,timed_endpoints,44409
pic,wire_length_um,3.70698e+06
pic_eco,bench_cycles,27957
pic_eco,bench_pilots_dropped,0
pic_eco,cell_area_um2,1.1006e+06
pic_eco,core_area_um2,2.97003e+06
pic_eco,die_area_um2,3.04742e+06
pic_eco,excepted_endpoints,1088
pic_eco,exceptions,15
pic_eco,hold_slack_ns,0.057964
pic_eco,max_delays_ns,8.138
pic_eco,period_ns,8.138
pic_eco,power_mw,57.4675
pic_eco,setup_slack_ns,0.399239
pic_eco,synth_cells,50988
pic_eco,timed_endpoints,44376
pic_eco,wire_length_um,4.03215e+06
