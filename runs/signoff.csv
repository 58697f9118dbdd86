name,figure,value
intra_engine,bench_ctu_cycles,13288
intra_engine,bench_issue_interval,8
intra_engine,cell_area_um2,24719.3
intra_engine,core_area_um2,51374.7
intra_engine,die_area_um2,51882.9
intra_engine,excepted_endpoints,0
intra_engine,exceptions,4
intra_engine,frame_cycles,7.2021e+06
intra_engine,hold_slack_ns,-0.311962
intra_engine,period_ns,1.111
intra_engine,power_mw,87.2108
intra_engine,setup_slack_ns,-1.62224
intra_engine,synth_cells,167968
intra_engine,timed_endpoints,69558
intra_engine,wire_length_um,1.63358e+06
