name,figure,value
crestone_dpd,bench_tx_latency_cycles,16
crestone_dpd,bench_tx_samples_per_cycle,1
crestone_dpd,cell_area_um2,14698.4
crestone_dpd,core_area_um2,25828
crestone_dpd,die_area_um2,27556.6
crestone_dpd,excepted_endpoints,260
crestone_dpd,exceptions,12
crestone_dpd,hold_slack_ns,0.008688
crestone_dpd,max_delays_ns,5.77817
crestone_dpd,period_ns,0.678168
crestone_dpd,power_mw,87.7679
crestone_dpd,setup_slack_ns,0.023401
crestone_dpd,synth_cells,81874
crestone_dpd,timed_endpoints,79305
crestone_dpd,tx_latency_spread_cycles,0
crestone_dpd,wire_length_um,623285
crestone_dpd_k4,bench_tx_latency_cycles,16
crestone_dpd_k4,bench_tx_samples_per_cycle,1
crestone_dpd_k4,cell_area_um2,10073.9
crestone_dpd_k4,core_area_um2,17237.4
crestone_dpd_k4,die_area_um2,18654.7
crestone_dpd_k4,excepted_endpoints,260
crestone_dpd_k4,exceptions,12
crestone_dpd_k4,hold_slack_ns,0.009078
crestone_dpd_k4,max_delays_ns,5.77817
crestone_dpd_k4,period_ns,0.678168
crestone_dpd_k4,power_mw,54.1437
crestone_dpd_k4,setup_slack_ns,0.023544
crestone_dpd_k4,synth_cells,55931
crestone_dpd_k4,timed_endpoints,58657
crestone_dpd_k4,tx_latency_spread_cycles,0
crestone_dpd_k4,wire_length_um,365719
