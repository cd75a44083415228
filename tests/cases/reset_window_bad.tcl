# Bad case of the reset window report: rst_dsp_n held at a constant, as if
# tied off, so that no recovery or removal check reaches the first clk_dsp
# reset synchronizer stage.
set_case_analysis 1 [get_ports rst_dsp_n]
