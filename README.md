# Crestone-DPD

Crestone-DPD is an adaptive digital predistortion block for one transmit
chain of a subband-full-duplex radio, in ASAP7 at 1474.56 MHz. It applies a
widely-linear memory polynomial (orders 1, 3 and 5, direct and conjugate,
four taps, K = 8 of 24 kernels selected) to one sample per clock, and learns
its coefficients in the background by indirect learning: it captures the
observed PA output, accumulates the Gram matrix on a divided clock and
solves it by a binary32 Cholesky factorization. The block holds about
92,000 synthesized cells (101,485 after layout), 14 register-file macros
and 1,545 spare cells for metal-only changes.

![Placed and routed layout, spare-cell islands outlined in white](doc/layout.png)

**Status.** Release 1.1, signed off at commit d21de83. `make signoff` from
a clean checkout of that commit rebuilt the layout and gave SIGNOFF PASS
(run R12, 28 checks passed, the rest not applicable, the lock compared),
the project's own checks (`make checks`) passed on it, and `signoff run
signoff/crestone_dpd.toml --release` on the same build gave SIGNOFF PASS
(run R13). Release 1.1 adds 103 islands of spare cells for metal-only
changes, times scan_en in shift mode, and states what each mode times of a
capture cycle; the RTL, the synthesized netlist and the outline are those
of release 1.0 (commit 355688c, runs R09 and R10). RTL is frozen at
4721d3e with one later change from the closure review: the hold registers
of the clk_dsp to clk_slv crossing with their load-phase flop and
assertions (design review, item L1). [signoff/pending](signoff/pending) is
empty. `signoff` is the sign-off command installed on the build machine;
the tools behind synthesis, layout, simulation and equivalence are named in
[tools/](tools/README.rst).

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_dsp, clk_slv, clk_orx at frequency, setup | no violation | +24.5 ps worst (func, SS) | sign-off slack, R12 |
| Hold, func, SS / TT / FF | no violation | +23.3 / +16.5 / +7.0 ps | sign-off slack, R12 |
| Hold, shift, SS / TT / FF | no violation | +23.3 / +16.5 / +9.6 ps | sign-off slack, R12 |
| scan_en in shift mode, SS / TT / FF | no violation | setup +2,821.9 / +3,180.3 / +3,380.0 ps, hold +98.9 / +72.1 / +50.8 ps | make integration-figures, R12 |
| Hold buffers | at most 7% of cell area | 1.45% (218.0 um2) | make checks, R12 |
| Skew per domain (SS) | at most 60 ps | clk_dsp 35.4, clk_slv 35.6, clk_orx 8.5 ps | make checks, R12 |
| Insertion delay (SS), latest sink | 380 / 450 / 380 ps | clk_dsp 312.3, clk_slv 401.0, clk_orx 199.1 ps | make checks, R12 |
| TX latency, spread over runs | at most 17 cycles, spread 0 | 16 cycles, spread 0 | bench, R12 |
| Throughput | 1 sample a cycle | 1.0 | bench workload, R12 |
| Outline | die 28,550 to 28,565 um2, 3:2 | 206.982 x 137.970 um (28,557 um2), 1.5002 | sign-off goals, make checks, R12 |
| Starting utilization | 66% | 66.58% on the frozen outline | make checks, R12 |
| SLVT share | at most 25% of cells | 13.01% of the design's cells | make checks, R12 |
| Spare cells | every register within 12 um of an island; 0.5% to 2% of cell area | 103 islands, 11.1 um at most; 1,545 cells, 192.2 um2 (1.26%) | make check-floorplan, make checks, R12 |
| Signal layers | M1 to M7 | M2 to M7 routed, 0 violations | sign-off routing, R12 |
| Static IR drop | at most 2% per rail | 1.02% (7.16 mV), estimate | sign-off ir, R12 |
| Power (workload, TT) | none | 128.6 mW, estimate | sign-off power, R12 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off mutants, R12 |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | sign-off coverage, R12 |

Every figure comes from the layout that run R12 rebuilt from a clean
checkout of commit d21de83 and judged, and that R13 judged again with the
release bars. Cell counts and areas give the spare cells apart: the design
has 101,485 cells of 15,085.9 um2 besides them. Figures that involve the
register-file macros rest on their typical-only timing view and an assumed
macro power, and are estimates. The known weaknesses are listed in the
[release note](doc/release.rst); release 1.0's figures are kept there.

## Documents

- [Specification](doc/specification.rst): structure, clocks, floorplan, budgets
- [Interface](doc/interface.rst): ports, registers, number formats, behaviour
- [Design review](doc/design_review.rst): the review findings and what covers them
- [Integration notes](doc/integration.rst): views, placement, clocks, scan, power
- [Hold report](doc/hold_report.rst): hold by corner, mode and clock pair, hold buffers (generated)
- [Release note](doc/release.rst): what releases 1.1 and 1.0 contain, their figures and known weaknesses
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
| `make hold-report RUN=R12` | doc/hold_report.rst from the final layout of the named run |
| `make integration-figures` | The layout figures that the integration notes quote |
| `make picture` | doc/layout.png, from the final layout, with the spare islands outlined |
| `make check-floorplan` | Outline, macros, pins, spare islands and routing layers at the floorplan, place and final stages |
| `make equiv` | The project's own equivalence proof of RTL and final netlist, then its bad case |
| `make checks` | The project's own checks on the final layout |
| `make signoff` | The layout if needed, the whole sign-off run, then the project's own checks |
| `make checks-bad` | Each own check on its planted bad case, which it must fail |
| `make ci` | The test command that CI runs |

Each stage reruns only when the content of its inputs changes. CI runs
`bash .ci/run`, which installs its packages and calls `make ci`.
