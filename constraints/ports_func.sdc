source /opt/signoff/sdc.tcl

# TX INTERFACE
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 270 [get_ports {tx_in_data[*] tx_in_valid tx_in_flag}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {tx_in_data[*] tx_in_valid tx_in_flag}]
set_output_delay {*}$dsp_outside -max 305 [get_ports {tx_out_data[*] tx_out_valid tx_out_flag}]
set_output_delay {*}$dsp_outside -min 0 [get_ports {tx_out_data[*] tx_out_valid tx_out_flag}]

# ORX INTERFACE
set orx_outside [at_mean_arrival clk_orx]
set_input_delay {*}$orx_outside -max 1020 [get_ports {orx_data[*] orx_valid}]
set_input_delay {*}$orx_outside -min 0 [get_ports {orx_data[*] orx_valid}]

# SCAN PORTS
# scan_en holds every scan flop on its functional input in this mode, so
# scan_in changes nothing that is captured and scan_out only follows the
# last flop of its chain. Both carry data only in shift mode, where they are
# timed on scan_clk. Here they are bounded to the shift period, which keeps
# them constrained without asking more of them than shift mode does. The
# bounds name the ports alone, so they stand in every netlist. Before the
# chains are stitched they bound no path.
set scan_period 5000

# scan_in reaches only scan inputs that scan_en disables here.
set_max_delay $scan_period -from [get_ports {scan_in[*]}]

# scan_out follows the last flop of its chain and carries no data here.
set_max_delay $scan_period -to [get_ports {scan_out[*]}]
