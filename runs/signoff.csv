name,figure,value
crestone_dpd,bench_tx_latency_cycles,16
crestone_dpd,bench_tx_samples_per_cycle,1
crestone_dpd,cell_area_um2,15278.1
crestone_dpd,core_area_um2,26797.1
crestone_dpd,die_area_um2,28557.3
crestone_dpd,excepted_endpoints,260
crestone_dpd,exceptions,12
crestone_dpd,hold_slack_ns,0.007013
crestone_dpd,max_delays_ns,5.77817
crestone_dpd,period_ns,0.678168
crestone_dpd,power_mw,128.641
crestone_dpd,setup_slack_ns,0.024525
crestone_dpd,synth_cells,91649
crestone_dpd,timed_endpoints,79082
crestone_dpd,tx_latency_spread_cycles,0
crestone_dpd,wire_length_um,616036
crestone_dpd_eco1,bench_tx_latency_cycles,16
crestone_dpd_eco1,bench_tx_samples_per_cycle,1
crestone_dpd_eco1,cell_area_um2,15278.1
crestone_dpd_eco1,core_area_um2,26797.1
crestone_dpd_eco1,die_area_um2,28557.3
crestone_dpd_eco1,excepted_endpoints,260
crestone_dpd_eco1,exceptions,12
crestone_dpd_eco1,hold_slack_ns,0.007013
crestone_dpd_eco1,max_delays_ns,5.77817
crestone_dpd_eco1,period_ns,0.678168
crestone_dpd_eco1,power_mw,128.642
crestone_dpd_eco1,setup_slack_ns,0.024537
crestone_dpd_eco1,synth_cells,91790
crestone_dpd_eco1,timed_endpoints,79086
crestone_dpd_eco1,tx_latency_spread_cycles,0
crestone_dpd_eco1,wire_length_um,616227
