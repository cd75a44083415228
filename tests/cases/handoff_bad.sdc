create_clock -name clk_dsp -period 678.1680 [get_ports {clk_dsp}]
set_clock_uncertainty -hold 8.0000 clk_dsp
source /opt/signoff/sdc.tcl
set_input_delay 270.0000 {*}[at_mean_arrival clk_dsp] -max [get_ports {tx_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_dsp}] -min [get_ports {tx_in_valid}]
