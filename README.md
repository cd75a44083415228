# Crestone-DPD

Crestone-DPD is an adaptive digital predistortion block for one transmit
chain of a subband-full-duplex radio, in ASAP7 at 1474.56 MHz. It applies a
widely-linear memory polynomial (orders 1, 3 and 5, direct and conjugate,
four taps, K = 8 of 24 kernels selected) to one sample per clock, and learns
its coefficients in the background by indirect learning: it captures the
observed PA output, accumulates the Gram matrix on a divided clock and
solves it by a binary32 Cholesky factorization. The block holds about
91,000 synthesized cells (103,370 after layout, fill and spares aside), 33
clock gates, 14 register-file macros and 1,545 free spare cells for
metal-only changes.

![Placed and routed layout of release 2.0 (run R23): spare-cell islands outlined in white, clock gates as magenta discs](doc/layout.png)

**Status.** Release 2.0, signed off. It gates the clocks of macros and
register banks that hold their value, on the function of release 1.2 and
the outline, pins, macro places and power grid of release 1.x. From a clean
checkout of commit 5fb366b, `make signoff` rebuilt the layout and gave
SIGNOFF PASS (28 passed) with every own check passing (run R23, with
`--record`); `signoff run signoff/crestone_dpd.toml --release` passed the
same build at commit 5b32492, which holds the recorded figures (run R24).
Later commits change documents and run records, and the chain trace that `make integration-figures` uses (8c33b7b), which gives the same chains on this layout. [signoff/pending](signoff/pending)
is empty. `signoff` is the sign-off command installed on the build
machine; the tools behind synthesis, layout, simulation and equivalence
are named in [tools/](tools/README.rst).

Earlier releases stay reproducible from their commits:

| Release | Commit | Rebuild and sign-off from a clean checkout | Runs |
|---|---|---|---|
| 1.1 | d21de83 | `make signoff` | R12, R13 (`--release`) |
| 1.2 | bcf966f (records up to 5fed26d) | `make signoff SIGNOFF_LAYOUTS=eco1` | R17, R18 (`--release`) |
| 2.0 | 5fb366b (records from 5b32492) | `make signoff` | R23, R24 (`--release`) |

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Power, workload at TT | at most 109 mW | 89.1 mW (128.6 in 1.2), estimate | sign-off power, R23 |
| Power, learn_basic at TT | no higher than 1.2's | 120.4 mW (169.8 in 1.2), estimate | make power-case, R23 build |
| clk_dsp, clk_slv, clk_orx at frequency, setup | no violation, at most 5 ps below 1.2 (+24.5) | +23.5 ps worst (func, SS) | sign-off slack, R23 |
| Hold, func, SS / TT / FF | no violation; FF at most 5 ps below 1.2 (+7.0) | +24.6 / +17.2 / +9.2 ps | sign-off slack, R23 |
| Hold, shift, SS / TT / FF | no violation; FF at most 5 ps below 1.2 (+9.6) | +24.6 / +17.2 / +9.2 ps | sign-off slack, R23 |
| Clock-gate enables | timed and met at SS, TT, FF in both modes | 33 gates, worst setup +159.9 ps, hold +71.5 ps | make checks, R23 |
| Hold buffers | at most 7% of cell area | 2.28% (346.1 um2) | make checks, R23 |
| Skew per domain (SS), flops | at most 60 ps | clk_dsp 37.6, clk_slv 26.3, clk_orx 9.8 ps | make checks, R23 |
| Insertion delay (SS), every sink through the gates | 380 / 450 / 380 ps | clk_dsp 335.9, clk_slv 421.5, clk_orx 207.1 ps | make checks, R23 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R23 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R23 |
| Outline and pins | die 28,550 to 28,565 um2, 3:2; pins of 1.x | 206.982 x 137.970 um (28,557 um2); 204 pins at their 1.x places | sign-off goals, make checks, R23 |
| Starting utilization | 66% +- 1% | 66.59% | make checks, R23 |
| Spare cells | all free | 1,545 free, none used | make checks, R23 |
| SLVT share | at most 25% of cells | 16.27% of the design's cells | make checks, R23 |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | sign-off routing, R23 |
| Static IR drop | at most 2% per rail | 0.52% (3.65 mV), estimate | sign-off ir, R23 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants, R23 |
| Coverage | 90% lines and branches | 99.3% lines, 97.8% branches | sign-off coverage, R23 |

Every figure comes from the layout that run R23 rebuilt from a clean
checkout of commit 5fb366b and judged, and that R24 judged again with the
release bars. Figures that involve the register-file macros rest on their
typical-only timing view and an assumed macro power, and are estimates;
most of the power saved (25.8 mW on the workload) is register-file clock
power from that view. The own clock and hold checks read the sign-off
run's extraction. The comparison with release 1.2, power by unit and case
included, is in the [run record](runs/r19_clock_gating.rst), and the known
weaknesses are listed in the [release note](doc/release.rst).

## Documents

- [Specification](doc/specification.rst): structure, clocks, floorplan, budgets
- [Interface](doc/interface.rst): ports, registers, number formats, behaviour
- [Design review](doc/design_review.rst): the review findings and what covers them
- [Integration notes](doc/integration.rst): views, placement, clocks, scan, power
- [Hold report](doc/hold_report.rst): hold by corner, mode and clock pair, hold buffers of release 2.0 (generated; release 1.2's is doc/hold_report_eco1.rst at commit 5fed26d)
- [Release note](doc/release.rst): what releases 2.0, 1.2, 1.1 and 1.0 contain, their figures and known weaknesses
- [Run records](runs/README.rst): the runs that decided something
- [Tools](tools/README.rst): the tools behind synthesis, layout, simulation and equivalence

## Building

The project needs the ASAP7 kit and OpenROAD flow scripts at `$FLOW_HOME`,
the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the four tools named
in [tools/README.rst](tools/README.rst), all installed on the build machine.

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist in build/synth |
| `make place`, `make cts`, `make route` | Saved database of each stage |
| `make final` | ECO, fill, extraction, final netlist, DEF, SPEF and GDS |
| `make views` | The layout if needed, then the hand-off views (GDS, LEF, Liberty by corner and mode, netlist, SPEF, SDC), each read back |
| `make hold-report RUN=R23` | doc/hold_report.rst from the final layout of the named run |
| `make integration-figures` | The layout figures that the integration notes quote |
| `make picture` | doc/layout.png, from the final layout, with the spare islands outlined and the clock gates marked |
| `make check-floorplan` | Outline, macros, pins, spare islands and routing layers at the floorplan, place and final stages |
| `make equiv` | The project's own equivalence proof of RTL and final netlist, then its bad case |
| `make checks` | The project's own checks on the final layout, with the clock-gate lockstep check on the RTL |
| `make check-gating` | The RTL run eight ways with every clock gate open and as built, outputs compared cycle by cycle |
| `make power-case POWER_TEST=learn_basic` | Power of the final netlist at TT with the activity of one bench run, by unit (build/power) |
| `make signoff` | The layout if needed, the whole sign-off run and the project's own checks |
| `make checks-bad` | Each own check on its planted bad case, which it must fail |
| `make ci` | The test command that CI runs |

Each stage reruns only when the content of its inputs changes. CI runs
`bash .ci/run`, which installs its packages and calls `make ci`.
