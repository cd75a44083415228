# Crestone-DPD

Crestone-DPD is an adaptive digital predistortion block for one transmit
chain of a subband-full-duplex radio, in ASAP7 at 1474.56 MHz. It applies a
widely-linear memory polynomial (orders 1, 3 and 5, direct and conjugate,
four taps, K = 8 of 24 kernels selected) to one sample per clock, and learns
its coefficients in the background by indirect learning: it captures the
observed PA output, accumulates the Gram matrix on a divided clock and
solves it by a binary32 Cholesky factorization. The block holds about
82,000 synthesized cells (95,303 after layout, fill and spares aside), 114
clock gates, 14 register-file macros and 1,545 free spare cells for
metal-only changes, on a die of 203.31 by 135.54 um.

![Placed and routed layout of release 3.0 (run R30): spare-cell islands outlined in white, clock gates as magenta discs](doc/layout.png)

**Status.** Release 3.0, signed off. It takes standard-cell area out of
release 2.0 with nothing changed at the ports (load gates in place of hold
muxes, complement registers in two chains, the highest synthesis effort)
and lays the block out on a new outline 3.5% smaller, which chip
integration must take (new pin places, same edges and order). From a clean
checkout of commit df79663, `make signoff` rebuilt the layout and gave
SIGNOFF PASS (28 passed) with every own check passing (run R30, with
`--record`); `signoff run signoff/crestone_dpd.toml --release` passed the
same build at commit 0330e3f, which holds the recorded figures (run R31).
Later commits change documents and run records only.
[signoff/pending](signoff/pending) is empty. `signoff` is the sign-off
command installed on the build machine; the tools behind synthesis,
layout, simulation and equivalence are named in [tools/](tools/README.rst).

**Derivative crestone_dpd_k4 (release 4.0, first pass).** The same RTL at
K = 4 (4 of 24 kernels, 8 register files), with every port, pin edge and
order, clock, mode, register address and the TX latency of crestone_dpd,
for radios whose power amplifiers need fewer kernels (specification,
section Derivative crestone_dpd_k4). Its RTL is frozen at commit e3572cc
and its outline is fixed from that scan netlist: 167.292 by 111.510 um
(18,655 um2, 32% below crestone_dpd). From a clean checkout of af68f7f,
`make k4-signoff` built it and gave SIGNOFF PASS (28 passed) with
`signoff/crestone_dpd_k4.toml`, and every own check passed on that layout
(run R35); a clean checkout of a03a59b, with the testbench phases added
since, rebuilt the same layout and passed again (R40). Its closure and release follow once its outline joins the
locked limits. crestone_dpd stays as released: the new RTL's K = 8
elaboration is proved equal to the R30 netlist, and every flow stage of
crestone_dpd rebuilds to the R30 DEFs (R33, R34); `make signoff` on a
clean checkout of a03a59b rebuilt the R30 layout and passed with the
record compared and every own check (R41).

![Placed and routed layout of crestone_dpd_k4 (run R35)](doc/layout_k4.png)

| Figure, crestone_dpd_k4 | Limit | R35 |
|---|---|---|
| Setup, func, SS / TT / FF | no violation | +27.0 / +60.4 / +67.6 ps |
| Hold, func and shift, SS / TT / FF | no violation | +23.3 / +15.8 / +9.6 ps |
| Insertion (SS), clk_dsp / clk_slv / clk_orx | 380 / 450 / 380 ps | 296.3 / 428.6 / 227.7 ps |
| Skew per domain (SS), every sink | at most 60 ps | 53.8 / 36.5 / 7.3 ps |
| Hold buffers | at most 7% of cell area | 2.33% |
| SLVT share | at most 25% of cells | 16.05% |
| Start utilization, outline | 66% on 3:2 | 65.98%, ratio 1.5002 |
| TX latency, spread, throughput | at most 17, 0, 1 a cycle | 16, 0, 1.0 |
| Power, workload at TT | none set for the derivative | 54.2 mW, estimate |
| Static IR drop | at most 2% per rail | 0.515%, estimate |
| Synthesized cells | at most 114,000 | 55,931 |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30 and 19 of 20; 99.5% and 98.3% |

Earlier releases stay reproducible from their commits:

| Release | Commit | Rebuild and sign-off from a clean checkout | Runs |
|---|---|---|---|
| 1.1 | d21de83 | `make signoff` | R12, R13 (`--release`) |
| 1.2 | bcf966f (records up to 5fed26d) | `make signoff SIGNOFF_LAYOUTS=eco1` | R17, R18 (`--release`) |
| 2.0 | 5fb366b (records from 5b32492) | `make signoff` | R23, R24 (`--release`) |
| 3.0 | df79663 (records from 0330e3f) | `make signoff` | R30, R31 (`--release`) |

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area, 3:2 outline at 66% | at most 27,700 um2 | 203.310 x 135.540 um (27,557 um2; 28,557 in 2.0) | sign-off goals, R30 |
| Starting utilization | 66% +- 1% | 65.90% (13,463 um2 of standard cells; 14,286 in 2.0) | make checks, R30 |
| Power, workload at TT | at most 109 mW; own goal at most 2% above 2.0 (90.9) | 87.8 mW (89.1 in 2.0), estimate | sign-off power, R30 |
| Power, learn_basic at TT | own goal at most 2% above 2.0 (122.8) | 118.6 mW (120.4 in 2.0), estimate | make power-case, R30 layout |
| clk_dsp, clk_slv, clk_orx at frequency, setup | no violation, at most 5 ps below 2.0 (+23.5) | +23.4 ps worst (func, SS) | sign-off slack, R30 |
| Hold, func, SS / TT / FF | no violation; FF at most 5 ps below 2.0 (+9.2) | +23.1 / +15.9 / +8.7 ps | sign-off slack, R30 |
| Hold, shift, SS / TT / FF | no violation; FF at most 5 ps below 2.0 (+9.2) | +23.1 / +15.9 / +8.7 ps | sign-off slack, R30 |
| Clock-gate enables | timed and met at SS, TT, FF in both modes | 114 gates, worst setup +86.9 ps, hold +65.1 ps | make checks, R30 |
| Hold buffers | at most 7% of cell area | 2.82% (409.4 um2) | make checks, R30 |
| Skew per domain (SS), flops and every sink | at most 60 ps | clk_dsp 50.8, clk_slv 45.9, clk_orx 5.1 ps (the same over every sink) | make checks, R30 |
| Insertion delay (SS), every sink through the gates | 380 / 450 / 380 ps | clk_dsp 316.7, clk_slv 413.2, clk_orx 197.9 ps | make checks, R30 |
| Spare flops | usable in a metal-only change | 206 of 206 within the insertion and skew limits | make checks, R30 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R30 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R30 |
| Pins | 1.x edges, layers and order, from the 3.0 table | 204 pins at their table places | make checks, R30 |
| Spare cells | all free | 1,545 free, none used | make checks, R30 |
| SLVT share | at most 25% of cells | 18.05% of the design's cells (16.27% in 2.0) | make checks, R30 |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | sign-off routing, R30 |
| Static IR drop | at most 2% per rail | 0.565% (3.95 mV), estimate | sign-off ir, R30 |
| Mutants caught | at least 85% and 70% | 27 of 30, 18 of 20 (R30); 29 of 30, 19 of 20 with the bench of eaad0db (R37) | sign-off mutants |
| Coverage | 90% lines and branches | 99.5% lines, 98.3% branches | sign-off coverage, R30 |

Every figure comes from the layout that run R30 rebuilt from a clean
checkout of commit df79663 and judged, and that R31 judged again with the
release bars. Figures that involve the register-file macros rest on their
typical-only timing view and an assumed macro power, and are estimates.
The own clock and hold checks read the sign-off run's extraction. The area
by unit and function before and after, and the comparison with release
2.0, are in the [release note](doc/release.rst) and the
[run record](runs/r25_area_recovery.rst), with the known weaknesses.

## Documents

- [Specification](doc/specification.rst): structure, clocks, floorplan, budgets
- [Interface](doc/interface.rst): ports, registers, number formats, behaviour
- [Design review](doc/design_review.rst): the review findings and what covers them
- [Integration notes](doc/integration.rst): views, placement, clocks, scan, power
- [Hold report](doc/hold_report.rst): hold by corner, mode and clock pair, hold buffers of release 3.0 (generated)
- [Release note](doc/release.rst): what releases 3.0, 2.0, 1.2, 1.1 and 1.0 contain, their figures and known weaknesses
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
| `make hold-report RUN=R30` | doc/hold_report.rst from the final layout of the named run |
| `make integration-figures` | The layout figures that the integration notes quote |
| `make picture` | doc/layout.png, from the final layout, with the spare islands outlined and the clock gates marked |
| `make check-floorplan` | Outline, macros, pins, spare islands and routing layers at the floorplan, place and final stages |
| `make equiv` | The project's own equivalence proof of RTL and final netlist, then its bad case |
| `make area-report` | Standard-cell area of the floorplan netlist by unit and cell function (build/reports/area.csv) |
| `make checks` | The project's own checks on the final layout, with the clock-gate lockstep check |
| `make check-gating` | Eight bench runs as built against the open gates, against the release 2.0 RTL, and the synthesized netlist against the RTL, outputs compared cycle by cycle |
| `make power-case POWER_TEST=learn_basic` | Power of the final netlist at TT with the activity of one bench run, by unit (build/power) |
| `make signoff` | The layout if needed, the whole sign-off run and the project's own checks |
| `make checks-bad` | Each own check on its planted bad case, which it must fail |
| `make ci` | The test command that CI runs: both parts side by side, each step timed (build/ci/summary.txt) |
| `make k4-TARGET`, such as `make k4-final` | Any target above for the K = 4 derivative crestone_dpd_k4, in build/k4 (K = 4 derivative: physical plan, doc/derivative.rst) |

Each stage reruns only when the content of its inputs changes. CI runs
`bash .ci/run`, which installs its packages and calls `make ci`; on a
fresh clone with HOME unset it passed all 18 steps of both parts in
19 min 10 s (run R38).
