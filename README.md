# Crestone-DPD

Crestone-DPD is an adaptive digital predistortion block for one transmit
chain of a subband-full-duplex radio, in ASAP7 at 1474.56 MHz. It applies a
widely-linear memory polynomial (orders 1, 3 and 5, direct and conjugate,
four taps, K = 8 of 24 kernels selected) to one sample per clock, and learns
its coefficients in the background by indirect learning: it captures the
observed PA output, accumulates the Gram matrix on a divided clock and
solves it by a binary32 Cholesky factorization. The block holds about
92,000 cells and 14 register-file macros.

![Placed and routed layout](doc/layout.png)

**Status.** Release 1.0, signed off, cut from commit 355688c. `make
signoff` from a clean checkout of that commit rebuilt the layout and gave
SIGNOFF PASS (run R09, 28 checks passed, the rest not applicable), the
project's own checks (`make checks`) passed on it, and `signoff run
signoff/crestone_dpd.toml --release` on the same build gave SIGNOFF PASS
(run R10, 29 checks passed, nothing open). The layout is byte-identical to
that of commit c7ccd05 (run R08), whose figures the table gives. RTL is
frozen at 4721d3e with one later change from the closure review: the hold
registers of the clk_dsp to clk_slv crossing with their load-phase flop and
assertions (design review, item L1). [signoff/pending](signoff/pending) is
empty. `signoff` is the sign-off command installed on the build machine;
the tools behind synthesis, layout, simulation and equivalence are named in
[tools/](tools/README.rst).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp, clk_slv, clk_orx at frequency, setup | no violation | +21.7 ps worst (func, SS) | sign-off slack, R08 |
| Hold, both modes, SS / TT / FF | no violation | +22.7 / +16.1 / +9.7 ps | sign-off slack, R08 |
| Hold buffers | at most 7% of cell area | 1.27% (191 um2) | make checks, R08 |
| Skew per domain (SS) | at most 60 ps | clk_dsp 40.4, clk_slv 37.6, clk_orx 6.3 ps | make checks, R08 |
| Insertion delay (SS) | 380 / 450 / 380 ps | clk_dsp 309.5, clk_slv 388.3, clk_orx 187.0 ps | make checks, R08 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R08 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R08 |
| Outline | die 28,550 to 28,565 um2, 3:2 | 206.982 x 137.970 um (28,557 um2), 1.5002 | sign-off goals, make checks, R08 |
| Starting utilization | 66% | 66.58% on the frozen outline | make checks, R08 |
| SLVT share | at most 25% of cells | 12.41% | make checks, R08 |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | sign-off routing, R08 |
| Static IR drop | at most 2% per rail | 1.02% (7.16 mV), estimate | sign-off ir, R08 |
| Power (workload, TT) | none | 127.4 mW, estimate | sign-off power, R08 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants, R09 and R10 |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | sign-off coverage, R08 |

Every figure comes from the layout that runs R08 to R10 rebuilt and judged
(commits c7ccd05 and 355688c, one final netlist); the mutants figure comes
from the release commit's bench.
Figures that involve the register-file macros rest on their typical-only
timing view and an assumed macro power, and are estimates. The known
weaknesses are listed in the [release note](doc/release.rst).

## Documents

- [Specification](doc/specification.rst): structure, clocks, floorplan, budgets
- [Interface](doc/interface.rst): ports, registers, number formats, behaviour
- [Design review](doc/design_review.rst): the review findings and what covers them
- [Integration notes](doc/integration.rst): views, placement, clocks, scan, power
- [Hold report](doc/hold_report.rst): hold by corner, mode and clock pair, hold buffers (generated)
- [Release note](doc/release.rst): what release 1.0 contains, its figures and known weaknesses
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
| `make views` | The layout if needed, then the hand-off views (GDS, LEF, Liberty by corner and mode, netlist, SPEF, SDC), each read back |
| `make hold-report RUN=R08` | doc/hold_report.rst from the final layout of the named run |
| `make integration-figures` | The layout figures that the integration notes quote |
| `make picture` | doc/layout.png |
| `make checks` | The project's own checks on the final layout |
| `make signoff` | The layout if needed, the whole sign-off run, then the project's own checks |
| `make checks-bad` | Each own check on its planted bad case, which it must fail |
| `make ci` | The test command that CI runs |

Each stage reruns only when the content of its inputs changes. CI runs
`bash .ci/run`, which installs its packages and calls `make ci`.
