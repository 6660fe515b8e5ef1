name,figure,value
sfs,bench_row_cycles,2289
sfs,cell_area_um2,13170.2
sfs,core_area_um2,72260.8
sfs,die_area_um2,74742.9
sfs,excepted_endpoints,614
sfs,exceptions,9
sfs,hold_slack_ns,0.01011
sfs,max_delays_ns,5.7407
sfs,multicycles,3
sfs,period_ns,0.7407
sfs,power_mw,132.76
sfs,setup_slack_ns,0.036794
sfs,synth_cells,57405
sfs,timed_endpoints,82894
sfs,wire_length_um,832350
