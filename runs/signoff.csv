name,figure,value
pdaf_corr,cell_area_um2,4654.5
pdaf_corr,core_area_um2,19993.7
pdaf_corr,die_area_um2,20622
pdaf_corr,excepted_endpoints,112
pdaf_corr,exceptions,5
pdaf_corr,hold_slack_ns,0.003552
pdaf_corr,max_delays_ns,2
pdaf_corr,period_ns,1
pdaf_corr,power_mw,38.5423
pdaf_corr,setup_slack_ns,0.003164
pdaf_corr,synth_cells,29191
pdaf_corr,timed_endpoints,22222
pdaf_corr,wire_length_um,255216
pdaf_engine,bench_line_pair_cycles,8192
pdaf_engine,cell_area_um2,9140.77
pdaf_engine,core_area_um2,138568
pdaf_engine,die_area_um2,154378
pdaf_engine,excepted_endpoints,460
pdaf_engine,exceptions,7
pdaf_engine,hold_slack_ns,0.005211
pdaf_engine,max_delays_ns,2
pdaf_engine,period_ns,1
pdaf_engine,power_mw,247.339
pdaf_engine,setup_slack_ns,0.054071
pdaf_engine,synth_cells,49862
pdaf_engine,timed_endpoints,52142
pdaf_engine,wire_length_um,324534
