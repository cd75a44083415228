# Crestone-DPD

Crestone-DPD is an adaptive digital predistortion block for one transmit
chain of a subband-full-duplex radio, in ASAP7 at 1474.56 MHz. It applies a
widely-linear memory polynomial (orders 1, 3 and 5, direct and conjugate,
four taps, K of 24 kernels selected) to one sample per clock, and learns
its coefficients in the background by indirect learning: it captures the
observed PA output, accumulates the Gram matrix on a divided clock and
solves it by a binary32 Cholesky factorization.

The same RTL gives two parts, with the same ports, pin edges and order,
clocks, modes, register addresses and TX latency of 16 cycles:

- crestone_dpd, K = 8: about 82,000 synthesized cells (95,303 after layout,
  fill and spares aside), 114 clock gates, 14 register-file macros and
  1,545 free spare cells for metal-only changes, on a die of 203.31 by
  135.54 um.
- crestone_dpd_k4, K = 4, for power amplifiers that need fewer kernels
  (define CRESTONE_DPD_K4): 55,931 synthesized cells, 90 clock gates, 8
  register-file macros and 1,050 spare cells, on a die of 167.292 by
  111.510 um (specification, section Derivative crestone_dpd_k4).

![Placed and routed layout of crestone_dpd, releases 3.0 and 4.0 (runs R30 and R43): spare-cell islands outlined in white, clock gates as magenta discs](doc/layout.png)

![Placed and routed layout of crestone_dpd_k4, release 4.0 (run R44): spare-cell islands outlined in white, clock gates as magenta discs](doc/layout_k4.png)

A third part is in progress: the speed grade crestone_dpd_hs (define
CRESTONE_DPD_HS), crestone_dpd with all three functional clocks 1.1 times
as fast (clk_dsp 1622.016 MHz), on crestone_dpd's outline and pins
(specification, section Speed grade crestone_dpd_hs; plan in
[doc/speed_grade.rst](doc/speed_grade.rst)). It is not signed off.

![Trial layout of crestone_dpd_hs on the release 4.0 RTL, the grade's flow (runs R52 and R53), not signed off: spare-cell islands outlined in white, clock gates as magenta discs](doc/layout_hs.png)

**Status.** Release 4.0 of both parts, signed off. From one clean checkout
of commit 1708391 (build/ empty), `make signoff` and `make k4-signoff`
with `--record` rebuilt both layouts side by side and gave SIGNOFF PASS
(28 passed each) with every own check passing (runs R43 and R44);
`signoff run ... --release` passed the same builds at commit 709cd76,
which holds the recorded figures (R45, R46). crestone_dpd is the layout of
release 3.0, byte for byte, with this release's testbench and scripts. The
derivative is closed on its locked outline (die at most 18,700 um2) and
its own power goal, with hand-off views, hold report and integration
notes. Later commits leave both parts' layouts byte for byte as released
(runs R49, R51, R52 and CI R55) and add the speed grade, whose open items
stand in [signoff/pending](signoff/pending) under its name; the released
parts have none. Commit 0a78f1b mends an RTL assertion that failed in
shift mode and ends the testbench's identity run with a shift entry. The
synthesized netlists of both parts stay byte for byte those of release
4.0, and so does every layout stage (R57). On that commit `make signoff`
and `make k4-signoff` gave SIGNOFF PASS again, 29 passed each, with every
own check passing (R58, R59), and `signoff run ... --release` passed the
same builds at commit b7bba36 (R64, R65); later commits change documents,
the reset window check and CI only. `signoff` is the sign-off command installed on the build
machine; the tools behind synthesis,
layout, simulation and equivalence are named in [tools/](tools/README.rst).

Every release stays reproducible from its commit:

| Release | Commit | Rebuild and sign-off from a clean checkout | Runs |
|---|---|---|---|
| 1.1 | d21de83 | `make signoff` | R12, R13 (`--release`) |
| 1.2 | bcf966f (records up to 5fed26d) | `make signoff SIGNOFF_LAYOUTS=eco1` | R17, R18 (`--release`) |
| 2.0 | 5fb366b (records from 5b32492) | `make signoff` | R23, R24 (`--release`) |
| 3.0 | df79663 (records from 0330e3f) | `make signoff` | R30, R31 (`--release`) |
| 4.0 | 1708391 (records from 709cd76) | `make signoff` and `make k4-signoff` | R43, R44; R45, R46 (`--release`) |

## Targets of crestone_dpd

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area, 3:2 outline at 66% | at most 27,700 um2 | 203.310 x 135.540 um (27,557 um2; 28,557 in 2.0) | sign-off goals, R43 |
| Starting utilization | 66% +- 1% | 65.90% (13,463 um2 of standard cells; 14,286 in 2.0) | make checks, R43 |
| Power, workload at TT | at most 109 mW; own goal at most 2% above 2.0 (90.9) | 87.8 mW (89.1 in 2.0), estimate | sign-off power, R43 |
| Power, learn_basic at TT | own goal at most 2% above 2.0 (122.8) | 114.1 mW on a learn_basic run that release 4.0 lengthened with new phases (118.6 in R30, 120.4 in 2.0), estimate | make power-case, R43 |
| clk_dsp, clk_slv, clk_orx at frequency, setup | no violation, at most 5 ps below 2.0 (+23.5) | +23.4 ps worst (func, SS) | sign-off slack, R43 |
| Hold, func, SS / TT / FF | no violation; FF at most 5 ps below 2.0 (+9.2) | +23.1 / +15.9 / +8.7 ps | sign-off slack, R43 |
| Hold, shift, SS / TT / FF | no violation; FF at most 5 ps below 2.0 (+9.2) | +23.1 / +15.9 / +8.7 ps | sign-off slack, R43 |
| Clock-gate enables | timed and met at SS, TT, FF in both modes | 114 gates, worst setup +86.9 ps, hold +65.1 ps | make checks, R43 |
| Hold buffers | at most 7% of cell area | 2.82% (409.4 um2) | make checks, R43 |
| Skew per domain (SS), flops and every sink | at most 60 ps | clk_dsp 50.8, clk_slv 45.9, clk_orx 5.1 ps (the same over every sink) | make checks, R43 |
| Insertion delay (SS), every sink through the gates | 380 / 450 / 380 ps | clk_dsp 316.7, clk_slv 413.2, clk_orx 197.9 ps | make checks, R43 |
| Spare flops | usable in a metal-only change | 206 of 206 within the insertion and skew limits | make checks, R43 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R43 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R43 |
| Pins | 1.x edges, layers and order, from the 3.0 table | 204 pins at their table places | make checks, R43 |
| Spare cells | all free | 1,545 free, none used | make checks, R43 |
| SLVT share | at most 25% of cells | 18.05% of the design's cells (16.27% in 2.0) | make checks, R43 |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | sign-off routing, R43 |
| Static IR drop | at most 2% per rail | 0.565% (3.95 mV), estimate | sign-off ir, R43 |
| Mutants caught | at least 85% and 70% | 29 of 30, 19 of 20 by the testbench alone (27 of 30, 18 of 20 in R30) | sign-off mutants, R43 |
| Coverage | 90% lines and branches | 99.5% lines, 99.1% branches (98.5% in R43, before the shift entry) | sign-off coverage, R58 |
| rst_dsp_n release window, SS / TT / FF | the interface's: 108 ps after to 356 ps before an edge | 108.6 ps after to 356.8 ps before | make reset-window, R61 |

Every figure comes from the layout that run R43 rebuilt from a clean
checkout of commit 1708391 and judged, and that R45 judged again with the
release bars; its final DEF is byte for byte that of R30, and every layout
figure equals R30's. R58 judged the same layout at commit 0a78f1b and
gave the same figures, except the branch coverage. Figures that involve the register-file macros rest on
their typical-only timing view and an assumed macro power, and are
estimates. The own clock and hold checks read the sign-off run's
extraction. The area by unit and function, and the comparison with release
2.0, are in the [release note](doc/release.rst) and the
[run record](runs/r25_area_recovery.rst), with the known weaknesses.

## Targets of crestone_dpd_k4

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area, 3:2 outline at 66% | at most 18,700 um2 | 167.292 x 111.510 um (18,655 um2) | sign-off goals, R44 |
| Starting utilization | 66% +- 1% | 65.98% (9,314.1 um2 of standard cells), ratio 1.5002 | make checks, R44 |
| Power, workload at TT | at most 55.3 mW (2% above the first pass, R35) | 54.1 mW (54.2 in R35), estimate | sign-off power, R44 |
| Power, learn_basic at TT | none set | 71.4 mW (72.0 on R40, before the held-write phase joined the run), estimate | make power-case, R44 |
| clk_dsp, clk_slv, clk_orx at frequency, setup, SS / TT / FF | no violation | +23.5 / +69.3 / +74.1 ps (func; at TT and FF the recovery paths of the rst_dsp_n bound of 100 ps; R44 gave +135.5 / +177.6 ps) | sign-off slack, R59 |
| Hold, func and shift, SS / TT / FF | no violation | +22.5 / +15.2 / +9.1 ps | sign-off slack, R44 |
| Clock-gate enables | timed and met at SS, TT, FF in both modes | 90 gates, worst setup +88.1 ps, hold +61.8 ps | make checks, R44 |
| Hold buffers | at most 7% of cell area | 2.27% (225.7 um2) | make checks, R44 |
| Skew per domain (SS), every sink | at most 60 ps | clk_dsp 53.0, clk_slv 31.4, clk_orx 7.2 ps | make checks, R44 |
| Insertion delay (SS), every sink through the gates | 380 / 450 / 380 ps | clk_dsp 297.0, clk_slv 411.0, clk_orx 226.8 ps | make checks, R44 |
| Spare flops | usable in a metal-only change | 140 of 140 within the insertion and skew limits | make checks, R44 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R44 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R44 |
| Pins | 3.0 edges, layers and order | 204 pins at the places of flow/pins_k4.csv | make checks, R44 |
| Spare cells | all free | 1,050 free, none used | make checks, R44 |
| SLVT share | at most 25% of cells | 17.16% of the design's cells | make checks, R44 |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | sign-off routing, R44 |
| Static IR drop | at most 2% per rail | 0.559% (3.91 mV), estimate | sign-off ir, R44 |
| Synthesized cells | at most 114,000 | 55,931 | sign-off size, R44 |
| Mutants caught | at least 85% and 70% | 29 of 30, 19 of 20 by the testbench alone | sign-off mutants, R44 |
| Coverage | 90% lines and branches | 99.5% lines, 99.1% branches (98.5% in R44) | sign-off coverage, R59 |
| rst_dsp_n release window, SS / TT / FF | the interface's: 96 ps after to 382 ps before an edge | 96.9 ps after to 382.4 ps before | make reset-window, R61 |

Every figure comes from the layout that run R44 rebuilt from the same
clean checkout of 1708391 and judged, and that R46 judged again with the
release bars. R59 judged the same layout at commit 0a78f1b and gave the
same figures, except the branch coverage and the setup figures at TT and
FF. There the worst paths are now the recovery paths from rst_dsp_n under
its 100 ps bound, which R44's figures did not include; the cause of the
difference on the same layout was not traced. The setup figures at TT and FF are the sign-off command's
worst over all paths; the first pass quoted the flow's own report there
(+60.4 and +67.6 ps in R35). Figures that rest on the register-file
macros are estimates, as for crestone_dpd. What chip integration takes
differently from crestone_dpd is in the
[integration notes of crestone_dpd_k4](doc/integration_k4.rst).

## Targets of crestone_dpd_hs (in progress)

The speed grade is not signed off. Its figures come from the whole sign-off
of its committed flow on the release 4.0 RTL (run R53, SIGNOFF OPEN with the
two rows of signoff/pending), and the first trial with the release flow
unchanged is beside it (R48). Limits are crestone_dpd's, at the grade's
clocks.

| Target | Limit | Measured, R53 | R48, release flow |
|---|---|---|---|
| clk_dsp, clk_slv, clk_orx at 1622.016 / 811.008 / 540.672 MHz, setup, SS / TT / FF | no violation | **-6.3** (21 endpoints, in pending) / +46.1 / +58.4 ps | +18.1 / +68.8 / +73.5 ps |
| Hold, func and shift, SS / TT / FF | no violation | +22.2 / +16.6 / +10.1 ps | +17.9 / +8.4 / +3.4 ps (func) |
| SLVT share | at most 25% of cells | 16.86% | **27.83%** |
| Insertion delay (SS), every sink | 380 / 450 / 380 ps | clk_dsp 313.4, clk_slv 439.5, clk_orx 260.7 ps | clk_slv **473.3** ps |
| Skew per domain (SS), every sink | at most 60 ps | clk_dsp 57.3, clk_slv 55.2, clk_orx 11.9 ps | 52.5, 51.7, 6.1 ps |
| Clock-gate enables | timed and met | 114 gates, worst setup +31.8 ps, hold +66.6 ps | worst setup +53.2 ps |
| Hold buffers | at most 7% of cell area | 2.96% (452.2 um2) | 2.57% |
| Die area, kept outline | at most 28,935 um2 | 203.310 x 135.540 um (27,557 um2) | the same |
| Starting utilization on the kept outline | at most 67% | 66.47% | 66.47% |
| Power, workload at TT | at most 99.3 mW (2% above R48) | 98.1 mW, estimate | 97.4 mW |
| Static IR drop, macro power raised by 1.1 | at most 2% per rail | 0.619% (4.33 mV), estimate | 0.619% |
| TX latency, spread; throughput | at most 17 cycles, spread 0; 1 sample a cycle | 16 cycles, spread 0; 1.0 | the same |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | the same |
| Spare flops | usable in a metal-only change | 206 of 206 within the clock windows | not counted |
| Mutants, coverage | at least 85% and 70%; 90% | 29 of 30, 19 of 20; 99.5% lines, 99.1% branches (R60; 98.5% at R53, before the shift entry) | the same |
| rst_dsp_n release window, SS / TT / FF | the specification's: 86 ps after to 336 ps before an edge | 86.0 ps after to 336.2 ps before (R61) | not measured |

Every own check passes at R53 (clocks, hold, cells, scan, reset,
crossings, floorplan, gating). R60 judged the same layout at commit
0a78f1b: SIGNOFF OPEN on the same two rows, with the same figures except
the branch coverage, and every own check passing. The misses and what the push will do about
them are in the specification (sections Trials and Push plan) and the
[run record](runs/r48_speed_grade_trials.rst).

## Documents

- [Specification](doc/specification.rst): structure, clocks, floorplan, budgets
- [Interface](doc/interface.rst): ports, registers, number formats, behaviour
- [Design review](doc/design_review.rst): the review findings and what covers them
- [Integration notes](doc/integration.rst): views, placement, clocks, scan, power of crestone_dpd
- [Integration notes of crestone_dpd_k4](doc/integration_k4.rst): what the derivative's parent takes differently, with its layout figures
- [Hold report](doc/hold_report.rst) and [hold report of crestone_dpd_k4](doc/hold_report_k4.rst): hold by corner, mode and clock pair, hold buffers of the release 4.0 layouts (generated)
- [Derivative plan](doc/derivative.rst): the physical plan of crestone_dpd_k4
- [Speed grade plan](doc/speed_grade.rst): trials, push and CI of crestone_dpd_hs
- [Release note](doc/release.rst): what releases 4.0, 3.0, 2.0, 1.2, 1.1 and 1.0 contain, their figures and known weaknesses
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
| `make views` | The layout if needed, then the hand-off views (GDS, LEF, Liberty by corner and mode, netlist, SPEF, SDC), each read back: names, pins against the pin table, outline against the DEF |
| `make views-bad` | The views' read-back on a foreign netlist, a moved and a dropped pin and another die, which it must fail |
| `make hold-report RUN=R43` | doc/hold_report.rst (doc/hold_report_k4.rst for the derivative) from the final layout of the named run |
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
| `make ci` | The test command that CI runs: the three parts side by side, each step timed (build/ci/summary.txt) |
| `make path-report` | Failing endpoints and margins at SS by unit, slack bin and clock pair, and the worst paths of each unit with depth, delays, fanout and SLVT share (build/reports/paths) |
| `make reset-window` | The phases of a rst_dsp_n release that a clk_dsp edge takes, at SS, TT and FF on the final layout and the sign-off extraction, against the window that the interface states (build/reports/reset_window) |
| `make same-elaboration` | The part's elaboration against the release 4.0 RTL (the speed grade's against crestone_dpd's under its own top) |
| `make check-bench-lock` | The benches, model and case files against their hashes in tests/bench.lock (written by `make bench-lock`) |
| `make k4-TARGET`, such as `make k4-final` | Any target above for the K = 4 derivative crestone_dpd_k4, in build/k4 (K = 4 derivative: physical plan, doc/derivative.rst) |
| `make hs-TARGET`, such as `make hs-final` | Any target above for the speed grade crestone_dpd_hs, in build/hs at 4 threads |

Each stage reruns only when the content of its inputs changes. CI runs
`bash .ci/run`, which installs its packages and calls `make ci`; on a
fresh clone of commit 9d4c784 with HOME unset it passed all 34 steps of
the three parts in 24 min 6 s, rebuilt both release 4.0 layouts byte for
byte and the grade's trial layout as measured, and found each layout's
rst_dsp_n release window holding the stated one (run R63).
