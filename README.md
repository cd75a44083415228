# Crestone-DPD

Crestone-DPD is an adaptive digital predistortion block for one transmit
chain of a subband-full-duplex radio, in ASAP7 at 1474.56 MHz. It applies a
widely-linear memory polynomial (orders 1, 3 and 5, direct and conjugate,
four taps, K = 8 of 24 kernels selected) to one sample per clock, and learns
its coefficients in the background by indirect learning: it captures the
observed PA output, accumulates the Gram matrix on a divided clock and
solves it by a binary32 Cholesky factorization. The block holds about
90,000 cells and 14 register-file macros.

![Placed and routed layout](doc/layout.png)

**Status.** Signed off: the whole sign-off run R06 gave SIGNOFF PASS (29
checks passed, the rest not applicable) on the layout of commit 3e5aaec,
and the project's own checks (`make checks`) passed on the same layout. A
clean checkout rebuilds that layout with a byte-identical final netlist.
RTL is frozen at 4721d3e (K = 8, 90,494 synthesized cells, 14 macros).
[signoff/pending](signoff/pending) lists three bench gaps from the design
review that no check fails on. `signoff` is the sign-off command installed
on the build machine.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp, clk_slv, clk_orx at frequency, setup | no violation | +17.5 ps worst (func, SS) | sign-off slack, R04 |
| Hold, both modes, SS / TT / FF | no violation | +22.8 / +13.1 / +5.4 ps (func), +22.8 / +15.6 / +9.1 ps (shift) | sign-off slack, R04 |
| Hold buffers | at most 7% of cell area | 1.64% (245 um2) | make checks, R05 |
| Skew per domain (SS) | at most 60 ps | clk_dsp 32.4, clk_slv 31.3, clk_orx 3.5 ps | make checks, R05 |
| Insertion delay (SS) | 380 / 450 / 380 ps | clk_dsp 307.1, clk_slv 444.5, clk_orx 192.4 ps | make checks, R05 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R05 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R05 |
| Starting utilization, outline | 66%, 3:2 | 65.97%, 1.5002 | make checks, R05 |
| SLVT share | at most 25% of cells | 13.25% | make checks, R05 |
| Signal layers | M1 to M7 | M2 to M7 routed | sign-off routing, R05 |
| Static IR drop | at most 2% per rail | 1.02% (7.2 mV), estimate | sign-off ir, R05 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off mutants, R05 |
| Coverage | 90% lines and branches | 99.2% lines, 97.7% branches | sign-off coverage, R05 |

Figures that involve the register-file macros rest on their typical-only
timing view and are estimates.

## Documents

- [Specification](doc/specification.rst): structure, clocks, floorplan, budgets
- [Interface](doc/interface.rst): ports, registers, number formats, behaviour
- [Design review](doc/design_review.rst): the review findings and what covers them
- [Integration notes](doc/integration.rst): views, placement, clocks, scan, power
- [Hold report](doc/hold_report.rst): hold by corner, mode and clock pair, hold buffers (generated)
- [Run records](runs/README.rst): the runs that decided something
- [Tools](tools/README.rst): the tools behind synthesis, layout, simulation and equivalence

## Building

The project needs the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`,
the sign-off command `signoff`, KLayout, Verilator and the four tools named
in [tools/README.rst](tools/README.rst), all installed on the build machine.

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist in build/synth |
| `make place`, `make cts`, `make route` | Saved database of each stage |
| `make final` | ECO, fill, extraction, final netlist, DEF, SPEF and GDS |
| `make views` | Hand-off views (GDS, LEF, Liberty by corner and mode, netlist, SPEF, SDC), each read back |
| `make hold-report RUN=R07` | doc/hold_report.rst from the final layout of the named run |
| `make integration-figures` | The layout figures that the integration notes quote |
| `make picture` | doc/layout.png |
| `make checks` | The project's own checks on the final layout |
| `make signoff` | The whole sign-off run, then the project's own checks |
| `make ci` | The test command that CI runs |

Each stage reruns only when the content of its inputs changes. CI runs
`bash .ci/run`, which installs its packages and calls `make ci`.
