name,figure,value
utx,bench_burst_bubbles,0
utx,bench_burst_cycles,7233
utx,bench_grant_fit_cycles,14
utx,bench_laser_to_sync_cycles,0
utx,cell_area_um2,993319
utx,core_area_um2,6.95621e+06
utx,die_area_um2,7.01565e+06
utx,excepted_endpoints,1662
utx,exceptions,9
utx,hold_slack_ns,0.044046
utx,max_delays_ns,12
utx,period_ns,12.8
utx,power_mw,156.602
utx,setup_slack_ns,0.129335
utx,synth_cells,52306
utx,timed_endpoints,58273
utx,wire_length_um,7.39297e+06
utx_eco,bench_burst_bubbles,0
utx_eco,bench_burst_cycles,7233
utx_eco,bench_grant_fit_cycles,14
utx_eco,bench_laser_to_sync_cycles,0
utx_eco,cell_area_um2,1.01375e+06
utx_eco,core_area_um2,6.95621e+06
utx_eco,die_area_um2,7.01565e+06
utx_eco,excepted_endpoints,1618
utx_eco,exceptions,9
utx_eco,hold_slack_ns,0.050135
utx_eco,max_delays_ns,12
utx_eco,period_ns,12.8
utx_eco,power_mw,159.424
utx_eco,setup_slack_ns,0.087233
utx_eco,synth_cells,45817
utx_eco,timed_endpoints,57899
utx_eco,wire_length_um,6.9005e+06
