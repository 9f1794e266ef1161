name,figure,value
pdaf_corr,cell_area_um2,4505.5
pdaf_corr,core_area_um2,21644.2
pdaf_corr,die_area_um2,22326
pdaf_corr,excepted_endpoints,108
pdaf_corr,exceptions,5
pdaf_corr,hold_slack_ns,-0.014446
pdaf_corr,max_delays_ns,2
pdaf_corr,period_ns,1
pdaf_corr,power_mw,37.3031
pdaf_corr,setup_slack_ns,0.017863
pdaf_corr,synth_cells,28266
pdaf_corr,timed_endpoints,22034
pdaf_corr,wire_length_um,263479
pdaf_engine,bench_line_pair_cycles,8192
pdaf_engine,cell_area_um2,9102.59
pdaf_engine,core_area_um2,147243
pdaf_engine,die_area_um2,163592
pdaf_engine,excepted_endpoints,440
pdaf_engine,exceptions,7
pdaf_engine,hold_slack_ns,-0.016768
pdaf_engine,max_delays_ns,2
pdaf_engine,period_ns,1
pdaf_engine,power_mw,241.499
pdaf_engine,setup_slack_ns,0.039876
pdaf_engine,synth_cells,49493
pdaf_engine,timed_endpoints,52070
pdaf_engine,wire_length_um,323920
