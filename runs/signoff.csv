name,figure,value
sfs,bench_row_cycles,2289
sfs,cell_area_um2,12396.1
sfs,core_area_um2,72260.8
sfs,die_area_um2,74742.9
sfs,excepted_endpoints,614
sfs,exceptions,9
sfs,hold_slack_ns,0.00568
sfs,max_delays_ns,5.7407
sfs,multicycles,3
sfs,period_ns,0.7407
sfs,power_mw,82.1553
sfs,setup_slack_ns,0.091374
sfs,synth_cells,58807
sfs,timed_endpoints,82960
sfs,wire_length_um,972938
sfs_1500,bench_row_cycles,2289
sfs_1500,cell_area_um2,12396.1
sfs_1500,core_area_um2,72260.8
sfs_1500,die_area_um2,74742.9
sfs_1500,excepted_endpoints,614
sfs_1500,exceptions,9
sfs_1500,hold_slack_ns,0.00568
sfs_1500,max_delays_ns,5.6666
sfs_1500,multicycles,3
sfs_1500,period_ns,0.6666
sfs_1500,power_mw,91.0725
sfs_1500,setup_slack_ns,0.017274
sfs_1500,synth_cells,58807
sfs_1500,timed_endpoints,82960
sfs_1500,wire_length_um,972938
