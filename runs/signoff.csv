name,figure,value
rge,bench_rx_gbps,271.47
rge,cell_area_um2,21322.6
rge,core_area_um2,49615.9
rge,die_area_um2,51599.7
rge,excepted_endpoints,4
rge,exceptions,6
rge,hold_slack_ns,-0.04407
rge,max_delays_ns,0.943
rge,period_ns,0.943
rge,power_mw,156.542
rge,setup_slack_ns,-0.218039
rge,synth_cells,111086
rge,timed_endpoints,121999
rge,wire_length_um,1.43671e+06
