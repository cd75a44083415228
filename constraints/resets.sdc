# RESET INPUTS
# rst_dsp_n is asynchronous and reaches only the clears of the reset
# synchronizers. The bound limits how late a release reaches the clears:
# at most 100 ps after it leaves the port. With the clk_dsp arrival at the
# first stage and that stage's recovery time, this limit sets how close
# before a clk_dsp edge at the port the release may rise for that edge to
# take it, one end of the release window of the interface (Resets).
set_max_delay 100 -ignore_clock_latency -from [get_ports rst_dsp_n]

# rst_orx_n is asynchronous and reaches only the clear of its synchronizer,
# bounded like the clock crossings to one clk_dsp period.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_orx_n]

# Removal at the clears is not timed. A release that reaches a clear
# within the removal time after an edge at the first stage is taken by that
# edge or the next, and the second stage resolves the first. The removal
# time and the shortest path set the other end of the release window.
set_false_path -hold -from [get_ports {rst_dsp_n rst_orx_n}]
