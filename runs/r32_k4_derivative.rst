R32 to R33: the K = 4 derivative, first steps
=============================================

Release 4.0 adds crestone_dpd_k4, the same RTL at K = 4 (specification,
section Derivative crestone_dpd_k4). The define CRESTONE_DPD_K4 selects
it and names the top; without the define the RTL is crestone_dpd at K = 8.

R32: trial synthesis at K = 4
-----------------------------

The synthesis script of release 3.0, taking the top and the defines of
the part (commit 589a734), on the RTL of commit e3572cc, at 8 threads:
55,939 cells and 10,496.7 um2 with 8 macros, 13.9% SLVT, against an
estimate of 57,000 cells. The count is 1.9% under the estimate, so no
unit was searched for a cause. Slack before layout, with ideal clocks,
was -208.3 ps (K = 8: -168.7 ps), on a basis path of u_orx_basis that K
does not change; placement decides it.

``make area-report`` on both synthesized netlists, by unit (area in um2,
cells; units below 50 um2 left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - K = 8 (R30 synthesis)
     - K = 4 (R32)
     - Ratio of area
   * - u_apply
     - 3,623.4 (25,275)
     - 1,771.2 (12,185)
     - 0.49
   * - u_gram
     - 1,746.3 (12,078)
     - 861.7 (5,913)
     - 0.49
   * - u_solver
     - 1,391.2 (9,505)
     - 1,249.7 (8,669)
     - 0.90
   * - u_config
     - 953.8 (5,297)
     - 711.2 (4,167)
     - 0.75
   * - u_orx_basis
     - 874.9 (5,679)
     - 858.8 (5,487)
     - 0.98
   * - u_tx_basis
     - 849.8 (5,510)
     - 837.1 (5,409)
     - 0.99
   * - u_tx_xbar
     - 614.3 (3,898)
     - 313.2 (2,074)
     - 0.51
   * - u_orx_xbar
     - 604.7 (3,774)
     - 307.4 (2,003)
     - 0.51
   * - u_capture
     - 589.7 (3,808)
     - 536.9 (3,480)
     - 0.91
   * - u_orx_align
     - 537.0 (3,753)
     - 531.7 (3,768)
     - 0.99
   * - u_orx_fifo
     - 383.4 (1,761)
     - 383.8 (1,766)
     - 1.00
   * - top
     - 85.1 (1,041)
     - 48.1 (623)
     - 0.57
   * - All
     - 12,341.7 (81,874)
     - 8,478.7 (55,931)
     - 0.69

By cell function (area in um2, cells):

.. list-table::
   :header-rows: 1

   * - Function
     - K = 8
     - K = 4
   * - Registers
     - 4,495.0 (15,394)
     - 3,348.0 (11,468)
   * - Hold muxes
     - 130.3 (1,054)
     - 102.9 (846)
   * - QN inverters
     - 270.6 (5,908)
     - 219.7 (4,862)
   * - Arithmetic
     - 2,558.6 (13,633)
     - 1,646.8 (8,702)
   * - Selection
     - 3,468.9 (25,589)
     - 2,192.8 (16,328)
   * - Other logic
     - 1,371.0 (20,020)
     - 933.1 (13,517)
   * - Clock gates
     - 29.9 (114)
     - 23.6 (90)
   * - Buffers and ties
     - 17.4 (162)
     - 11.7 (118)

The lanes (apply array, crossbars, Gram lanes) halve with K, as they
should. The basis generators, the ORx path and most of the solver (its
binary32 datapath is one unit whatever K) do not depend on K, and they
hold the rest.

R33: crestone_dpd unchanged
---------------------------

The equivalence checker proved the final netlist of R30 (release 3.0,
scan chains stitched, scan held off) equal to the K = 8 elaboration of
the RTL at e3572cc, with the synthesis script of 589a734, in 1 min 39 s
at 4 threads (``make equiv-proof`` on a folder holding the R30 netlists).
On the way the script synthesized K = 8 again with its stages and gave a
netlist identical to that of R30, which the proof requires. So the
derivative's top name and the script's new settings leave crestone_dpd
as released.

R34: first layout of crestone_dpd_k4
------------------------------------

``make k4-final`` at 8 threads in a build folder of its own, on the RTL of
e3572cc with the scripts of 26259a0 onwards, then ``signoff run
signoff/crestone_dpd_k4.toml --only slack,electrical,clocks,routing`` and
the own checks. Flow slack at SS, func mode, worst per clock, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_dsp
     - clk_slv
     - clk_orx
     - Cells
     - Hold buffers
     - Utilization
   * - Placement
     - -11.4
     - 67.7
     - 830.3
     - 60,203
     - 0
     - 68.7%
   * - Clock tree
     - 12.5
     - 36.2
     - 731.4
     - 63,038
     - 2,024
     - 70.1%
   * - Global route, repaired
     - 15.0
     - 59.1
     - 723.4
     - 64,829
     - 3,516
     - 70.9%
   * - Final
     - 21.8
     - 52.2
     - 714.2
     - 65,193
     - 3,886
     - 71.1%

Placed slack (-11.4 ps, on u_apply/si_lane_q to si_group_q) was inside
5% of the period, so no long path needed a fix and the RTL stayed as it
was. The four sign-off checks passed: setup 27.0 / 60.4 / 67.6 ps and hold
23.3 / 15.8 / 9.6 ps at SS / TT / FF, routing clean on M2 to M7.

The own clock check failed on the first tree: clk_slv skew 92.3 ps at SS
and 63.7 ps at TT over every sink, and 34 clk_slv spare flops outside
their window at SS. The tree builder takes a gate inside another gate's
tree for a plain sink, and it hung the load gates of
u_solver/u_coef_row[0], [1], [3] and u_solver/u_result_cg one level above
their sibling gates, so their registers arrived up to 70 ps ahead of the
clk_slv mean. The clock tree stage now moves such a gate onto the nearest
buffer of its siblings' level (718afdf). Skew then read 36.5 ps, and
every spare flop was usable.

.. list-table::
   :header-rows: 1

   * - At SS, own clock check
     - Before 718afdf
     - After
   * - clk_dsp insertion / skew (ps)
     - 296.3 / 51.8
     - 296.3 / 53.8
   * - clk_slv insertion / skew (ps)
     - 426.6 / 92.3
     - 428.6 / 36.5
   * - clk_orx insertion / skew (ps)
     - 226.1 / 7.7
     - 227.7 / 7.3
   * - Spare flops usable
     - 106 of 140
     - 140 of 140

The other own checks passed on the first layout: hold buffers 2.38% of
cell area, SLVT 18.7%, 16 chains shifted (15 of 705 flops and one of
885), reset, crossings (98 hold registers and a lockup latch feed the 83
clk_slv endpoints reached from clk_dsp), floorplan (die 18,654.7 um2, 70
islands, every register within 11.7 um of one) and gating (90 gates: 28
open, 62 load; 231,891 cycles equal). Two flow fixes came from this run:
an input port that placement left on logic gets its buffer back
(0e4f5ad, which failed the electrical check at first), and the router is
run again on the nets at fault when it leaves faults at the pin faces of
the mirrored RAMs (4eb106e).

crestone_dpd was rebuilt from floorplan to final with the new scripts on
the released netlist: every stage's DEF, the final netlist and the clock
tree database are identical to those of R30, and the GDS differs only in
its date records.

Not run in R34: IR drop, DRC, LVS, antenna, power and the other sign-off
checks, and the equivalence proof of the derivative.

R36: function figures of crestone_dpd renewed
---------------------------------------------

Five mutants survived in R30. Each got a test in the gate bench
(tests/gating/crestone_dpd_gate_tb.sv), which both parts run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - R30
     - Test that catches it
   * - Clock mux input on the scan leg of u_orx_mux
     - survived
     - scan_orx: in scan mode, ORx words held only around the scan_clk edge
       must fill the FIFO with no restart
   * - Hold bank gate's reset term stuck at 1 (u_hold_config)
     - survived
     - hold_phase: LIN_MIN written in every slot, open in odd slots and
       shut in even ones; the result must be accepted
   * - Gram selection gate's idle term inverted (u_gram.u_sel_cg)
     - survived
     - scan_takeover: a capture handed over while the engine still works
       on the previous one (entered through scan mode with the clocks
       stopped); the staged result must carry the engine's selection
   * - '~rst_slv_sync_n' stuck at 1 in gram_clk_enable
     - survived
     - None: changes no output (argument in the sign-off configuration)
   * - 'exp_a == 8'hFF' stuck at 0 in the FMA
     - survived
     - None: changes no output (argument in the sign-off configuration)

At K = 4 one more mutant survived (rtl/dpd_gram.sv, 'row == 7'd127'
stuck at 1: the engine writes its bank on every row and holds the
solver's writes for a whole pass). learn_basic catches it at K = 8, where
solves are long. The gate bench's solve_overlap times a solve alone and
one beside the next capture's Gram pass; they may differ only by the
arbiter's one-cycle holds. Without the mutant both solves take 1,882
cycles at K = 4 and 7,854 at K = 8; with it 3,656 and 10,652.

``signoff run signoff/crestone_dpd.toml --only
lock,design,bench,mutants,coverage,gatesim --record`` at cfb744c
(14 min 11 s at 4 jobs): all six passed. Mutants 29 of 30 and 19 of 20
(R30: 27 of 30 and 18 of 20); by the design's own bench alone, which is
what binds at a release, 27 of 30 and 18 of 20 as before. Coverage 99.5%
of lines and 98.3% of branches (99.4% and 98.1% by the own bench). The
recorded bench figures (latency 16, 1 sample a cycle) did not move. At
K = 4 the same check gave 29 of 30 and 19 of 20 with the same two
survivors, and the same coverage.

The two survivors change no output, at either K (the arguments stand in
both sign-off configurations):

- '~rst_slv_sync_n' stuck at 1 in gram_clk_enable keeps the Gram engine's
  gate open outside reset as well. The extra edges come only in IDLE with
  hist_full_slv low, where every engine register keeps its value (state,
  read flags, lane sums that load only with product_valid, operand
  indices) and the history RAM reads nothing, and the gate is forced open
  in reset, so the registers without a reset have settled before the
  first closed cycle.
- 'exp_a == 8'hFF' stuck at 0 in the FMA: operand a is a converted Gram
  entry, an FMA result, a value that the solver wrote in the same solve,
  or the rsqrt seed of a positive pivot. An FMA result is infinite or NaN
  only when that operation raised the error flag, which aborts the solve,
  and DIAG_LOAD enters only as addend c, so a is finite in every solve that
  can still be accepted.

Weak points: the three new catches at K = 8 and the one at K = 4 came
first from the gate bench, which does not count at a release; eaad0db
carried the four tests into the top-level testbench as phases of its
config, learn_basic and reset_solve runs, where the mutants check then
caught all four by the testbench alone (R37). scan_takeover's
expectation (the engine's selection) is the design's behaviour, since the
specification does not say what a result carries when its history is
overwritten. The solver's held-write branch (dpd_solver.sv, sol_wready
low) is still never reached.

R35: first whole sign-off of crestone_dpd_k4
--------------------------------------------

``make k4-signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
af68f7f (RTL frozen at e3572cc, outline of the freeze), which built the
derivative from synthesis to GDS at 4 threads in build/k4 and ran the
whole sign-off (33 min in all). The sign-off run passed; the own checks
that follow it stopped because the run had written its folder under
build/ and not build/k4, so the clock and hold checks found no
parasitics. The Makefile now names the run's folder (05cea93), the
folder was moved there, and ``make k4-checks`` then passed
every own check on the same layout (2 min). Lines of the sign-off run:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 565 s
   PASS  clocks       13 of 13 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  lvs          7 of 7 items passed, 200 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  equiv        6 of 6 items passed, 153 s
   SIGNOFF PASS crestone_dpd_k4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - crestone_dpd_k4 (R35)
     - crestone_dpd (R30)
   * - Die
     - 167.292 x 111.510 um (18,655 um2)
     - 203.310 x 135.540 um (27,557 um2)
   * - Synthesized cells, placed cells
     - 55,931, 65,185
     - 81,874, 95,303
   * - Setup, func, SS / TT / FF (ps)
     - +27.0 / +60.4 / +67.6
     - +23.4 at SS
   * - Hold, func and shift, SS / TT / FF (ps)
     - +23.3 / +15.8 / +9.6
     - +23.1 / +15.9 / +8.7
   * - Insertion at SS, clk_dsp / clk_slv / clk_orx (ps)
     - 296.3 / 428.6 / 227.7
     - 316.7 / 413.2 / 197.9
   * - Skew at SS over every sink (ps)
     - 53.8 / 36.5 / 7.3
     - 50.8 / 45.9 / 5.1
   * - Spare flops usable
     - 140 of 140
     - 206 of 206
   * - Hold buffers, share of cell area
     - 2.33%
     - 2.82%
   * - SLVT share of cells
     - 16.05%
     - 18.05%
   * - Start utilization
     - 65.98%
     - 65.90%
   * - Workload power at TT (estimate)
     - 54.2 mW, 29.0 of it in the macros
     - 87.8 mW
   * - Static IR drop (estimate)
     - 0.515% (3.60 mV)
     - 0.565%
   * - TX latency, spread; throughput
     - 16, 0; 1.0
     - 16, 0; 1.0
   * - Mutants, with the gate bench
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (R36)
   * - Coverage, lines and branches
     - 99.5%, 98.3%
     - 99.5%, 98.3%

The own checks on R35: clocks (insertion and skew per domain within
380 / 450 / 380 ps and 60 ps at SS, TT and FF over every sink; 90 gate
enables timed), hold (no failing endpoint in either mode at any corner),
cells, scan (16 chains, 11,460 stages, one lockup latch), reset,
crossings, floorplan (every pin at its table place, 70 islands, every
register within 11.7 um of one) and gating (90 gates: 28 open, 62 load,
231,891 cycles equal). The picture doc/layout_k4.png is of this layout.
The bench of R35 is that of af68f7f; the phases added to it in eaad0db
were judged afterwards (R37).

R37 and R38: CI of both parts
-----------------------------

``bash .ci/run`` with HOME unset on a fresh clone, both parts side by
side (scripts/ci.sh). Step times in seconds:

.. list-table::
   :header-rows: 1

   * - Step
     - R37, crestone_dpd
     - R37, crestone_dpd_k4
     - R38, crestone_dpd
     - R38, crestone_dpd_k4
   * - ci-function (lock, design, bench, mutants, coverage)
     - 708
     - 819
     - 691
     - 823
   * - final (synthesis to GDS)
     - 347
     - 306
     - 319
     - 272
   * - ci-layout (routing, slack)
     - 1,034
     - 1,239
     - 560
     - 501
   * - ci-early
     - 415
     - 368
     - 436
     - 392
   * - equiv
     - 207
     - 160
     - 238
     - 194
   * - check-gating, its bad case
     - 118, 24
     - 86, 18
     - 132, 25
     - 94, 16
   * - check-floorplan, its bad case
     - 1, 1
     - 1, 0
     - 1, 1
     - 1, 1
   * - Whole run
     - 1,914 (31 min 54 s)
     -
     - 1,150 (19 min 10 s)
     -

R37 (cdf4aab) passed all 18 steps but took 31 min 54 s with about five
cores busy on average: after the flows, the timing of each layout ran at
one or two jobs and the early run waited behind it. R38 (f012455) gives
the layout timing four and three jobs and moves the early run to the lane of the proofs: 18 passed in
19 min 10 s. The derivative's layout in CI gave the same setup and hold
slack as R35 (+27.0 and +9.6 ps), since both lay out at 4 threads. By the
design's own bench, the mutants were 29 of 30 and 19 of 20 at both parts,
and coverage 99.5% of lines and 98.3% of branches.

R39: the new bench phases on the netlists
-----------------------------------------

The phases that eaad0db added to the testbench (scan entry with the
clocks stopped, a solve beside a Gram pass, the hold phase) also run in
the gate-level check. ``signoff run --only bench,gatesim`` with the testbench of
eaad0db, on the synthesized and final netlists of R30 (crestone_dpd,
with --record) and of R35 (crestone_dpd_k4): bench 17 of 17 and gatesim
24 of 24 at both parts. The recorded bench figures did not move.

R40: crestone_dpd_k4 again at the end of the first pass
-------------------------------------------------------

``make k4-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` on a clean
checkout of a03a59b, whose layout inputs are those of R35 and whose
testbench has the phases of eaad0db: the flow rebuilt the same layout
(setup +27.0 ps, hold +9.6 ps, skew 53.8 / 36.5 / 7.3 ps at SS, hold
buffers 2.33%, SLVT 16.05%), SIGNOFF PASS with 28 passed, and every own
check passed after it in the same make (23 min in all). The recorded
figures did not move. By the testbench alone the mutants were 29 of 30
and 19 of 20, with the two survivors that change no output.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1021 s
   SIGNOFF PASS crestone_dpd_k4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

R41: crestone_dpd at the end of the first pass
----------------------------------------------

``make signoff SIGNOFF_JOBS=6`` on a clean checkout of a03a59b, with the
scripts, checks and testbench of this pass: the flow rebuilt the layout of
R30 (insertion 316.7 / 413.2 / 197.9 ps and skew 50.8 / 45.9 / 5.1 ps at
SS, hold buffers 2.82%), SIGNOFF PASS with 29 passed, the record compared
(18 of 18 figures within their bounds), and every own check passed after
it (33 min in all). By the testbench alone the mutants were 29 of 30 and
19 of 20, and coverage 99.5% of lines and 98.3% of branches. Release 3.0
is not released again: its commits and records stand as they were.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crestone_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
