name,figure,value
lect,bench_cycles,7915
lect,bench_throughput_pct,99
lect,cell_area_um2,3.05948e+06
lect,core_area_um2,6.57004e+06
lect,die_area_um2,6.77204e+06
lect,excepted_endpoints,96
lect,exceptions,15
lect,hold_slack_ns,-0.139294
lect,max_delays_ns,7
lect,period_ns,7.518
lect,power_mw,221.896
lect,setup_slack_ns,-5.42988
lect,synth_cells,156646
lect,timed_endpoints,105482
lect,wire_length_um,1.331e+07
