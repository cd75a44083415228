source /opt/signoff/sdc.tcl

# SCAN INTERFACE
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# SCAN ENABLE
# scan_en is left free in this mode, so that both values of every scan
# flop's SE and every clock gate's test enable are timed. The tester changes
# it within the scan input budget.
set_input_delay {*}$scan_outside -max 1000 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]

# FUNCTIONAL PORTS
# Every data port is timed on scan_clk with the scan budgets in this mode, so
# that no port is left untimed while the chains shift.
set_input_delay {*}$scan_outside -max 1000 [get_ports {tx_in_data[*] tx_in_valid tx_in_flag orx_data[*] orx_valid}]
set_input_delay {*}$scan_outside -min 0 [get_ports {tx_in_data[*] tx_in_valid tx_in_flag orx_data[*] orx_valid}]
set_output_delay {*}$scan_outside -max 1000 [get_ports {tx_out_data[*] tx_out_valid tx_out_flag}]
set_output_delay {*}$scan_outside -min 0 [get_ports {tx_out_data[*] tx_out_valid tx_out_flag}]
