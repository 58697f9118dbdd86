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
intra_top,bench_ctu_cycles,13190
intra_top,bench_issue_interval,8
intra_top,bench_luma_block_excess,0
intra_top,cell_area_um2,4844.09
intra_top,core_area_um2,251733
intra_top,die_area_um2,252871
intra_top,excepted_endpoints,540
intra_top,exceptions,16
intra_top,frame_cycles,7.14898e+06
intra_top,hold_slack_ns,-0.01069
intra_top,max_delays_ns,9.111
intra_top,period_ns,1.111
intra_top,power_mw,405.323
intra_top,setup_slack_ns,-0.457149
intra_top,synth_cells,17780
intra_top,timed_endpoints,20659
intra_top,wire_length_um,927409
