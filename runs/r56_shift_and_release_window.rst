R56 to R65: shift-mode assertion, rst_dsp_n release window, solve times
=======================================================================

These runs mend an RTL assertion that failed in shift mode, add a shift
entry to the testbench, and measure the figures that the interface now
states for the release of rst_dsp_n and for the solve time. None of them
changes a netlist, a timing report or a layout.

R56: the shift entry before and after the mend
----------------------------------------------

a_still_at_clk_slv_rise in dpd_slv_hold was disabled only by the reset.
In shift, scan_en opens the hold registers' gate at every edge, so the
check failed at the first shift edge where a register's source differed
from it. It is now also disabled while the gate's test enable is high
(commit 0ab4853). The identity run of the testbench ends with a shift
entry (0ab4853, with scan_clk stopped around each change of scan_mode and
scan_en from 0a78f1b): clocks stopped low in mid-capture with LIN_MIN
written in every slot, both resets low, scan_mode and then scan_en high,
400 shift edges with random chain inputs, exit with the resets low, a
reset of the minimum length, the reset values, and an alignment search and
learn_basic capture whose result must equal the table's.

The four-state simulator, with assertions on, on the identity run:

.. list-table::
   :header-rows: 1

   * - RTL
     - crestone_dpd
     - crestone_dpd_k4
   * - 1d6817e (before the mend)
     - 199 failures of a_still_at_clk_slv_rise (198 in u_hold_hist, 1 in
       u_hold_config), exit 1
     - the same, exit 1
   * - 0a78f1b
     - BENCH PASS, no assertion failure (seeds 1, 2 and 3)
     - BENCH PASS, no assertion failure

The grade passed the same run at its period. Verilator, built with the
sign-off's own bench command on the RTL of 1d6817e, stops the identity run
at 5,988 ns on the same assertion (exit 1), so the sign-off's bench runs
the RTL assertions.

The elaboration is unchanged: ``make same-elaboration`` finds crestone_dpd
equal to that of 1708391.

R57: the three parts rebuilt
----------------------------

Commit 0a78f1b (with the reset constraints' new comments of fcecc82, which
change every stage's input hash), ``make final`` at 8 threads and ``make
k4-final`` and ``make hs-final`` at 4, from an empty build folder:

- The synthesized netlists of crestone_dpd and crestone_dpd_k4 are byte
  for byte those synthesized from a checkout of 1708391, release 4.0. The
  grade's is byte for byte that of 1d6817e, the netlist of its trial
  layout (R52).
- Every stage DEF of the three parts (floorplan, place, cts, route, eco,
  final) is byte for byte that of a build of 1d6817e, which CI R55 had
  shown equal to release 4.0 and R52.
- ``make compare-masks`` finds 0 of 39 layers changed in each final GDS
  against the build of 1d6817e.

The release 4.0 layouts of both parts and the grade's trial layout
therefore stand.

R58 to R60: whole sign-off on the changed RTL
---------------------------------------------

Commit 0a78f1b, one whole run at a time, each followed by the own checks
(``make signoff``, ``make k4-signoff``, ``make hs-signoff``, sign-off at
-j 4):

.. list-table::
   :header-rows: 1

   * - Run
     - Part
     - Verdict
     - Figures
   * - R58
     - crestone_dpd
     - SIGNOFF PASS, 29 passed; own checks pass
     - setup +23.4 ps (func SS), hold +23.1 / +15.9 / +8.7 ps, 87.8 mW,
       IR 0.565%, mutants 29 of 30 and 19 of 20, coverage 99.5% of lines
       and 99.1% of branches; SLVT 18.05%, hold buffers 2.82%, 114 gates
       met, gating lockstep over 675,834 cycles
   * - R59
     - crestone_dpd_k4
     - SIGNOFF PASS, 29 passed; own checks pass
     - setup +23.5 / +69.3 / +74.1 ps (func SS / TT / FF), hold +22.5 /
       +15.2 / +9.1 ps, 54.1 mW, IR 0.559%, mutants 29 of 30 and 19 of 20,
       coverage 99.5% and 99.1%; SLVT 17.16%, hold buffers 2.27%, gating
       lockstep over 263,636 cycles
   * - R60
     - crestone_dpd_hs
     - SIGNOFF OPEN, 27 passed, open slack and record (its two rows in
       signoff/pending); own checks pass
     - setup -6.3 / +46.1 / +58.4 ps (func SS / TT / FF), hold +22.2 /
       +16.6 / +10.1 ps, 98.1 mW, IR 0.619%, mutants 29 of 30 and 19 of
       20, coverage 99.5% and 99.1%

The bench passed its twelve runs at each part, the identity run with the
shift entry among them, and the gate-level runs passed on the synthesized
and final netlists. Every figure of R58 and R59 equals that of release 4.0
(R43, R44), and every figure of R60 that of R53, except two. The branch coverage rose from 98.5% to 99.1% with
the shift entry. At crestone_dpd_k4 the setup figures at TT and FF are
now the recovery paths from rst_dsp_n under its 100 ps bound (+69.3 and
+74.1 ps), where R44 gave +135.5 and +177.6 ps on the same layout; the
cause of the difference was not traced.

R61: release window of rst_dsp_n
--------------------------------

``make reset-window`` (scripts/reset_window.tcl) times, in one session per
corner on the final layout and the sign-off extraction, the recovery and
removal checks from rst_dsp_n into the first stage of
u_clock_reset/u_dsp_reset_sync, with an input delay of 0 on clk_dsp, the
derates and clock uncertainty of the functional constraints, and the
project's reset exceptions left out. If the release rises r before a
clk_dsp edge E at the port, E takes it for T - recovery slack < r <
T + removal slack. A negative r is a release after E.

.. list-table::
   :header-rows: 1

   * - Part, corner
     - clk_dsp at the stage (recovery, removal)
     - rst_dsp_n to the clear
     - Recovery, removal time
     - E takes a release from ... after to ... before E
   * - crestone_dpd SS
     - 268.9, 322.6 ps
     - 53.7 to 63.5 ps
     - -34.1, 44.4 ps
     - 219.5, 356.8 ps
   * - crestone_dpd TT
     - 191.1, 228.2 ps
     - 39.1 to 45.9 ps
     - -25.1, 33.8 ps
     - 150.4, 447.2 ps
   * - crestone_dpd FF
     - 147.2, 175.2 ps
     - 31.0 to 36.3 ps
     - -17.6, 25.0 ps
     - 108.6, 500.9 ps
   * - crestone_dpd_k4 SS
     - 249.4, 294.9 ps
     - 50.8 to 60.4 ps
     - -34.2, 43.6 ps
     - 203.3, 382.4 ps
   * - crestone_dpd_k4 TT
     - 175.7, 206.7 ps
     - 37.0 to 43.5 ps
     - -25.1, 33.4 ps
     - 137.3, 467.0 ps
   * - crestone_dpd_k4 FF
     - 134.1, 157.1 ps
     - 29.1 to 34.2 ps
     - -17.0, 25.2 ps
     - 96.9, 517.0 ps
   * - crestone_dpd_hs SS
     - 266.4, 317.9 ps
     - 91.0 to 104.5 ps
     - -36.6, 45.4 ps
     - 178.6, 336.2 ps
   * - crestone_dpd_hs TT
     - 188.5, 223.7 ps
     - 64.2 to 73.4 ps
     - -24.1, 34.3 ps
     - 119.2, 414.7 ps
   * - crestone_dpd_hs FF
     - 144.9, 171.3 ps
     - 48.8 to 55.6 ps
     - -16.7, 25.1 ps
     - 86.0, 460.8 ps

The library's recovery time of the stage is negative, so a release that
reaches the clear shortly after the clock edge is still taken. At all
three corners a clk_dsp edge takes a release from 108.6 ps after it to
356.8 ps before it in crestone_dpd, from 96.9 to 382.4 ps in
crestone_dpd_k4 and from 86.0 to 336.2 ps in the grade. The interface
states 108 and 356 ps, and 96 and 382 ps; the specification states 86 and
336 ps for the grade. The check fails if a layout's window no longer holds
the stated one, and its bad cases (rst_dsp_n held constant, and a window
stated 1 ps wider) fail as they must. The figures of crestone_dpd_k4 and
the grade were first taken from sign-off runs of the timing alone on the
same layouts, then again from their whole sign-off runs, with the same
result.

Before this, the interface said that a release more than 100 ps before an
edge is taken by that edge. The first stage takes the release at the edge
as it reaches its own clock pin, 147 to 323 ps after the port edge here,
so a release up to 108 ps after an edge is taken by it. The bench
releases rst_dsp_n 100 ps after an edge, which on the layouts lies in the
window of that same edge.

R62: solve time by verdict
--------------------------

A monitor bound beside the testbench, outside the repository, timed
SOLVER_BUSY at the solver's busy output in the learn_basic, learn_host and
learn_reject runs (four-state simulator, commit 0a78f1b). It took the
verdict from the solver's event toggles and its commit request, and
counted the cycles of each solve with GRAM_BUSY high and with its staged
result waiting for a guard window:

.. list-table::
   :header-rows: 1

   * - Verdict
     - crestone_dpd
     - crestone_dpd_k4
   * - rejected
     - 7,854 cycles (7 solves)
     - 1,882 cycles (6 solves)
   * - accepted
     - 7,864 cycles (21 solves, 11 of them beside a Gram pass); 7,866
       beside a Gram pass (one held write); 7,872 with the result waiting
       8 cycles for a guard window
     - 1,892 cycles (23 solves, 12 of them beside a Gram pass); 1,894
       beside a Gram pass; 1,900 with the result waiting 8 cycles for a
       guard window
   * - aborted
     - 32 and 1,882 cycles
     - 32 and 1,042 cycles

The bench's own figure (learn_basic, solve alone) is the rejected one,
7,854 and 1,882 cycles. An accepted solve takes 10 cycles more, and
SOLVER_BUSY stays high while its result waits for a guard window to
close. The specification and the integration notes of crestone_dpd_k4 now
give both verdicts.

R63: CI
-------

Commit 9d4c784 in a fresh clone with HOME unset, ``bash .ci/run``: 34 of
34 steps passed in 24 min 6 s (1,446 s), the three parts side by side at
8, 4 and 4 threads. CI now runs the release window check and its bad
cases after each part's sign-off timing, on that run's extraction, and it
found the three windows above. The three final DEFs are byte for byte
those of R57.

R64, R65: release bars
----------------------

``signoff run ... --release`` on the builds of R58 and R59 at commit
b7bba36, one after the other: SIGNOFF PASS with the release bars at
crestone_dpd (R64) and crestone_dpd_k4 (R65), 29 passed each, the record
compared with runs/signoff.csv.
