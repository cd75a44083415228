kind = "block"
kit = "asap7"
cells = 114000                     # ceiling: twice the 57,000-cell estimate at K = 4 (a third below K = 8)

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 2.5

# CLOCKS
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_slv"]
modes = ["func"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_orx"]
modes = ["func"]
period_ns = 2.034505
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.060]

# PORTS
[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
against = "mean"

[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.305]
against = "mean"

[[timing.port]]
name = ["orx_*"]
modes = ["func"]
input_ns = [0.0, 1.020]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_tx_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 17

[[goal]]
figure = "tx_latency_spread_cycles"
value = "bench_max_tx_latency_cycles - bench_min_tx_latency_cycles"
max = 0

# Outline of the derivative: 3:2 at 66% starting utilization on its frozen
# scan netlist (167.292 by 111.510 um, 18,655 um2), with the site and row
# grid's rounding and no more
[[goal]]
figure = "die_area_um2"
max = 18700
