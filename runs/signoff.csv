name,figure,value
utx,bench_burst_bubbles,0
utx,bench_burst_cycles,7233
utx,bench_grant_fit_cycles,14
utx,bench_laser_to_sync_cycles,0
utx,cell_area_um2,939808
utx,core_area_um2,6.95621e+06
utx,die_area_um2,7.01565e+06
utx,excepted_endpoints,1660
utx,exceptions,9
utx,hold_slack_ns,0.010582
utx,max_delays_ns,12
utx,period_ns,12.8
utx,power_mw,154.046
utx,setup_slack_ns,0.154769
utx,synth_cells,45817
utx,timed_endpoints,57920
utx,wire_length_um,6.78963e+06
