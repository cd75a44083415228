# Crestone-DPD

Crestone-DPD is an adaptive digital predistortion block for one transmit
chain of a subband-full-duplex radio, in ASAP7 at 1474.56 MHz. It applies a
widely-linear memory polynomial (orders 1, 3 and 5, direct and conjugate,
four taps, K = 8 of 24 kernels selected) to one sample per clock, and learns
its coefficients in the background by indirect learning: it captures the
observed PA output, accumulates the Gram matrix on a divided clock and
solves it by a binary32 Cholesky factorization. The block holds about
92,000 synthesized cells (101,496 after layout, eleven of them spare cells
used by the release 1.2 change), 14 register-file macros and 1,534 free
spare cells for metal-only changes.

![Placed and routed layout of release 1.1, spare-cell islands outlined in white; release 1.2 adds 558 um of wiring on M2 to M5](doc/layout.png)

**Status.** Main now holds release 1.2's function as ordinary RTL: the
TX_CLIPPED logic of the 1.2 change (STATUS bit 8, PARAM 0x0208) is part of
rtl/, model/, tb/ and tests/cases, and the metal-only build of that change
is retired. Release 2.0, clock gating for power on the same outline, is
in progress on this function; until it is signed off, the figures below
are those of release 1.2. Both earlier releases stay reproducible from
their commits:

| Release | Commit | Rebuild and sign-off from a clean checkout | Runs |
|---|---|---|---|
| 1.1 | d21de83 | `make signoff` | R12, R13 (`--release`) |
| 1.2 | bcf966f (records up to 5fed26d) | `make signoff SIGNOFF_LAYOUTS=eco1` | R17, R18 (`--release`) |

[signoff/pending](signoff/pending) is empty.
`signoff` is the sign-off command installed on the build machine; the
tools behind synthesis, layout, simulation and equivalence are named in
[tools/](tools/README.rst).

## Targets

The figures are those of the release 1.2 layout; release 1.1's are in the
[release note](doc/release.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp, clk_slv, clk_orx at frequency, setup | no violation | +24.5 ps worst (func, SS) | sign-off slack, R17 |
| Hold, func, SS / TT / FF | no violation | +23.3 / +16.5 / +7.0 ps | sign-off slack, R17 |
| Hold, shift, SS / TT / FF | no violation | +23.3 / +16.5 / +9.6 ps | sign-off slack, R17 |
| Metal-only change | no cell added, removed, moved or resized; M6, M7 and their vias held | 0, 0, 0, 0; M6 to M9 and V5 to V8 unchanged | sign-off frozen, R17 |
| Nets rerouted | at most 23 (specification) | 23 | sign-off goals, R17 |
| Masks changed | base layers, M6, M7 and their vias unchanged | V1, M2, V2, M3, V3, M4, V4, M5 | make compare-masks ECO=eco1, R17 |
| Spare cells | listed ones used, the rest tied | 11 used, 1,534 free (tie cells included) | make check-floorplan ECO=eco1, R17 |
| Hold buffers | at most 7% of cell area | 1.44% (218.0 um2) | make checks ECO=eco1, R17 |
| Skew per domain (SS) | at most 60 ps | clk_dsp 37.1, clk_slv 35.8, clk_orx 9.2 ps | make checks ECO=eco1, R17 |
| Insertion delay (SS), latest sink | 380 / 450 / 380 ps | clk_dsp 317.9, clk_slv 406.0, clk_orx 202.5 ps | make checks ECO=eco1, R17 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R17 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R17 |
| Outline | die 28,550 to 28,565 um2, 3:2 | 206.982 x 137.970 um (28,557 um2), 1.5002 | sign-off goals, make checks, R17 |
| SLVT share | at most 25% of cells | 13.01% of the design's cells | make checks ECO=eco1, R17 |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | sign-off routing, R17 |
| Static IR drop | at most 2% per rail | 1.02% (7.16 mV), estimate | sign-off ir, R17 |
| Power (workload, TT) | none | 128.6 mW, estimate | sign-off power, R17 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants, R17 |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | sign-off coverage, R17 |

Every figure comes from the layout that run R17 rebuilt from a clean
checkout of commit bcf966f and judged, and that R18 judged again with the release bars. Cell counts
give the free spare cells apart; the eleven used spares count among the
design's cells. Figures that involve the register-file macros rest on
their typical-only timing view and an assumed macro power, and are
estimates. The skew and insertion of the own clock check are read from
the change's SPEF, which is extracted from its DEF, and are 0.7 to 5.6 ps
above release 1.1's, which was extracted from the final database.
Extracting the 1.1 DEF in the same way gives exactly the change's figures,
and the sign-off command's own extraction gives clock arrivals within
0.03 ps of release 1.1, so the clock tree did not move (run record R14 to
R18). The known weaknesses are listed in the [release note](doc/release.rst).

## Documents

- [Specification](doc/specification.rst): structure, clocks, floorplan, budgets
- [Interface](doc/interface.rst): ports, registers, number formats, behaviour
- [Design review](doc/design_review.rst): the review findings and what covers them
- [Integration notes](doc/integration.rst): views, placement, clocks, scan, power
- [Hold report](doc/hold_report.rst): hold by corner, mode and clock pair, hold buffers (generated; release 1.2's is doc/hold_report_eco1.rst at commit 5fed26d)
- [Release note](doc/release.rst): what releases 1.2, 1.1 and 1.0 contain, their figures and known weaknesses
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
| `make hold-report RUN=R22` | doc/hold_report.rst from the final layout of the named run |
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
