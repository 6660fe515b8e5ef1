name,figure,value
sfs,bench_row_cycles,2289
sfs,cell_area_um2,12315.9
sfs,core_area_um2,72260.8
sfs,die_area_um2,74742.9
sfs,excepted_endpoints,614
sfs,exceptions,9
sfs,hold_slack_ns,0.002157
sfs,max_delays_ns,5.7407
sfs,multicycles,3
sfs,period_ns,0.7407
sfs,power_mw,126.439
sfs,setup_slack_ns,0.031987
sfs,synth_cells,58413
sfs,timed_endpoints,82932
sfs,wire_length_um,817058
