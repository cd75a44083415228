R42 to R47: release 4.0
=======================

Release 4.0 releases both parts: crestone_dpd as in release 3.0, and the
derivative crestone_dpd_k4 on its locked outline (die at most 18,700 um2)
with a power goal of its own. Before the release runs we looked at the two
thinnest clock margins of the derivative, reached the solver's held write
in the testbench, and added the derivative's views, hold report and
integration notes.

Two flaws of the derivative's make were found on the way. ``make
k4-TARGET`` passed on the thread count of crestone_dpd, so R35 and R40
were laid out at 8 threads and not at 4; CI's 4-thread build (R38) had
given the same final DEF byte for byte, so no figure changes, and the
make now lays the derivative out at 4. And a stage's input hash holds the
paths of its inputs, so naming the build folder by another path reruns
every stage (a rerun at 8 threads of an R40 copy gave identical DEFs of
floorplan, place and cts before it was stopped). Builds are therefore made
in clones whose build/ is a link.

A clean clone of aa483f7 (build/ empty) rebuilt both layouts before any
change of this release: the final DEFs are byte for byte those of R41
(crestone_dpd) and R40 (crestone_dpd_k4).

R42: the derivative's clk_slv tree
----------------------------------

In R40 clk_slv reached 428.6 ps of its 450 ps at SS, 15.4 ps more than in
crestone_dpd on a die a third smaller, and clk_dsp skew over every sink
was 53.8 of 60 ps. We traced both through the trees of the two layouts,
with the sign-off run's SS extraction and the func constraints.

Up to the clk_slv root buffer both parts are the same: the first gate sees
the clock at 214.4 ps (K = 4) and 214.0 ps (K = 8), so the divider and its
output stage are not the cause. The 15 ps lie below the solver and Gram
gates. The deepest sink, u_solver/rsqrt_value[88], against the same
register of crestone_dpd:

.. list-table::
   :header-rows: 1

   * - Stage
     - K = 4: cell, fanout, wire
     - Delay, arrival (ps)
     - K = 8: cell, fanout, wire
     - Delay, arrival (ps)
   * - clk_slv root buffer
     - BUFx16f, 5, 69 um
     - 42.4, 214.4
     - BUFx16f, 4, 64 um
     - 39.7, 214.0
   * - u_solver_cg
     - ICGx2, 2, 12 um
     - 26.4, 240.8
     - ICGx2, 1, 0 um
     - 17.5, 231.5
   * - Gate root
     - BUFx16f, 3, 31 um
     - 34.6, 275.4
     - BUFx16f, 6, 132 um
     - 37.8, 269.3
   * - Leaf ahead of the nested gate
     - BUFx8, 18, 103 um (85 ps edge)
     - 62.3, 337.8
     - BUFx12, 25, 118 um (75 ps edge)
     - 67.4, 336.6
   * - u_solver/u_rsqrt_row[2] gate
     - ICGx2, 1, 2 um
     - 21.6, 359.3
     - ICGx2, 1, 4 um
     - 21.6, 358.2
   * - Root behind the nested gate
     - BUFx16f, 5, 55 um
     - 31.7, 391.0
     - BUFx16f, 32, 112 um
     - 40.3, 398.5
   * - Leaf
     - BUFx8, 5, 26 um
     - 37.6, 428.6
     - none
     -

- At K = 4 the tree builder split the 32 registers of each rsqrt row over
  three to six leaves, and the 99 and 134 registers of the fma and write
  gates over six and seven, so these nested gates have two buffer levels
  behind them (one at K = 8). They hung on leaf buffers shared with their
  siblings (a BUFx8 with 18 loads over 103 um, and one with 6 over 108 um).
  At K = 8 the fma and write gates each have a buffer of their own.
- The D8 fix of the first pass had moved the gates of coef rows 0, 1 and 3
  down to their siblings' level, but those rows have their registers
  straight on the gate's root, one level fewer than the rsqrt rows, so
  they stayed 35 ps ahead. The move also left one tree buffer driving
  nothing.
- u_gram_cg drove four tree buffers itself over 95 um: 55.3 ps with a
  116 ps edge, and the Gram registers ended at 404.6 to 421.8 ps. At K = 8
  the gate drives one root buffer (17.4 ps).
- The register-file clock pins are not a cause (392.2 to 409.1 ps, inside
  the registers' spread).

clk_dsp has the same shape in both parts. The earliest registers sit
behind a leaf gate that was moved up one level (release 3.0) and land
about 30 ps ahead of the mean; the derivative's latest registers sit
behind one BUFx8 branch (11 loads over 94 um). Every change that we could
see for clk_dsp would also change crestone_dpd, so clk_dsp is left as it
is.

The clock-tree stage gained four steps after the D8 step (commit 1708391),
each acting on the tree that the builder made:

- a tree buffer that the D8 move leaves without loads is removed;
- a deep clk_slv gate that drives several tree buffers gets one root
  buffer to drive them;
- a nested gate with two buffer levels behind it, on a leaf that it
  shares, gets a BUFx12 of its own beside that leaf, fed from the same net;
- under a parent whose gates got such a buffer, each nested gate with one
  level behind it is tried on every buffer of its level, timed at SS, and
  kept where its registers come nearest the mean of the parent's
  registers.

In the derivative they removed one buffer, gave u_gram_cg a root buffer,
gave seven solver gates a feed and moved the coef-row gates. In
crestone_dpd none acted: in a copy of the R41 build the DEFs of every
stage and the GDS came out identical to R41's.

The derivative with the change (``make k4-final`` from the cts stage on a
copy of the R40 build, ``signoff run ... --only timing,layout`` with 14
checks passing, and the own clock and hold checks with no miss), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - R40
     - R42
   * - clk_slv insertion SS / TT / FF
     - 428.6 / 305.3 / 239.1
     - 411.0 / 292.0 / 226.7
   * - clk_slv skew at SS, every sink
     - 36.5
     - 31.4
   * - clk_dsp insertion at SS
     - 296.3
     - 297.0
   * - clk_dsp skew at SS, every sink
     - 53.8
     - 53.0
   * - Setup, func SS / TT / FF
     - 27.0 / 60.4 / 67.6
     - 23.5 / 69.3 / 74.1
   * - Hold SS / TT / FF
     - 23.3 / 15.8 / 9.6
     - 22.5 / 15.2 / 9.1
   * - Hold buffers
     - 2.33%
     - 2.27%
   * - clk_dsp to clk_slv setup at SS
     - 61.6
     - 46.1

The clk_slv mean moved from 411.1 to 399.3 ps at SS, so the crossings
moved with it: clk_dsp to clk_slv setup lost 15.5 ps and clk_slv to clk_dsp
gained 16.7 ps. The worst setup path is now in u_apply (coef_sel_q[1] to
products_q[134], clk_dsp), which had 57.8 ps in R40 on a clk_dsp tree
within 1 ps of R40's at both ends; we take the 3.5 ps for the spread of
routing and repair around a new tree, not for the clock, and did not prove
it. We kept the change: clk_slv gains 17.6 ps of insertion margin at SS,
every other figure keeps its limit with room, and crestone_dpd does not
move. clk_dsp skew stays the thinnest margin of the derivative (53.0 of
60 ps).

Not done: a BUFx8 leaf with 85 ps edges still drives the four coef-row
gates, and eight clk_dsp leaves left without loads by the release 3.0
leaf-gate move are kept, because removing them would change crestone_dpd.

R43 to R46: sign-off of release 4.0
-----------------------------------

R43 and R44 are ``make signoff SIGNOFF_FLAGS=--record`` (8 threads,
SIGNOFF_JOBS=6) and ``make k4-signoff SIGNOFF_FLAGS=--record`` (4 threads,
SIGNOFF_JOBS=4), started side by side on one clean checkout of 1708391
with build/ empty and the lock beside it. Synthesis and layout of both
parts took 6 and 5 minutes, the whole runs with the own checks 33 and 29
minutes.

::

   SIGNOFF PASS crestone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=27557 cell_area_um2=14698 power_mw=87.768 setup_slack_ns=0.023401 hold_slack_ns=0.008688 ...
   SIGNOFF PASS crestone_dpd_k4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=18655 cell_area_um2=10074 power_mw=54.144 setup_slack_ns=0.023544 hold_slack_ns=0.009078 ...

crestone_dpd's final DEF is byte for byte that of R41 and R30, and its
recorded figures did not change. The derivative's are those of R42, with
the goals check passing on both goals (die 18,655 of 18,700 um2, power
54.1 of 55.3 mW). Every own check passed at both parts: the clock check
(0 misses; every spare flop usable), the hold check, the cell check, the
scan shift, the reset check, the crossing check, the floorplan check at
three stages and the gating lockstep (675,834 and 263,636 cycles with the
held-write phase in learn_basic). The mutants check by the testbench alone
gave 29 of 30 and 19 of 20 at both parts, with the two survivors of the
first pass; coverage 99.5% of lines and 98.5% of branches at both.

.. list-table::
   :header-rows: 1

   * - Figure
     - crestone_dpd_k4, R40
     - crestone_dpd_k4, R44
     - crestone_dpd, R43 (= R30)
   * - Setup, func SS / TT / FF (sign-off)
     - +27.0 / +143.7 / +184.0 ps
     - +23.5 / +135.5 / +177.6 ps
     - +23.4 ps at SS
   * - Hold SS / TT / FF
     - +23.3 / +15.8 / +9.6 ps
     - +22.5 / +15.2 / +9.1 ps
     - +23.1 / +15.9 / +8.7 ps
   * - Insertion at SS, clk_dsp / clk_slv / clk_orx
     - 296.3 / 428.6 / 227.7 ps
     - 297.0 / 411.0 / 226.8 ps
     - 316.7 / 413.2 / 197.9 ps
   * - Skew at SS over every sink
     - 53.8 / 36.5 / 7.3 ps
     - 53.0 / 31.4 / 7.2 ps
     - 50.8 / 45.9 / 5.1 ps
   * - Power, workload at TT
     - 54.2 mW
     - 54.1 mW
     - 87.8 mW
   * - Static IR drop
     - 0.515%
     - 0.559%
     - 0.565%
   * - Hold buffers, SLVT
     - 2.33%, 16.05%
     - 2.27%, 17.16%
     - 2.82%, 18.05%

The first pass had quoted the derivative's setup at TT and FF from the
flow's own report (+60.4 and +67.6 ps); the table gives the sign-off's
worst over all paths. runs/signoff.csv took the derivative's new figures
at 709cd76 (crestone_dpd's rows did not change).

R45 and R46 are ``signoff run signoff/crestone_dpd.toml --release -j 6``
and ``signoff run signoff/crestone_dpd_k4.toml --release -j 4`` on the
same builds at 709cd76, side by side (27 and 28 minutes):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crestone_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crestone_dpd_k4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the R44 layout ``make k4-views`` wrote and read back every view of the
derivative (one top cell crestone_dpd_k4 at the DEF die, 204 pins in the
LEF and each of the six Liberty models as in flow/pins_k4.csv, no view
naming crestone_dpd, 85% of the strap length free of M7), and ``make
k4-views-bad`` failed on its three planted cases as it must. ``make
k4-hold-report RUN=R44``, ``make hold-report RUN=R43``, ``make
k4-integration-figures`` and ``make k4-picture`` made the hold reports,
the figures of the derivative's integration notes and its picture; the
K = 8 hold report came out as R30's in every figure. ``make
k4-power-case`` gave 71.4 mW for learn_basic at TT, with the held-write
phase in the run (72.0 mW on R40 with the bench before it), and ``make
power-case`` on R43 114.1 mW for crestone_dpd (118.6 mW on the same layout
in R30, when the learn_basic run had 93,516 clk_dsp cycles against
162,688 now, before the phases of this release and its first pass). ``make views`` and
``make views-bad`` on R43 passed and failed as they must, with the new
read-back.

Not run: ATPG; a comparison of the timing models' arcs with the
netlist's timing; a parent-level placement of either abstract.

R47: CI of release 4.0
----------------------

``bash .ci/run`` with HOME unset on a fresh clone of 7fb1c70 beside the
shared lock: 18 of 18 steps passed in 17 minutes 8 seconds (ci.sh 1,028 s).
The lock check passed at both parts with the derivative's die goal in its
limits. Both CI layouts, crestone_dpd at 8 threads and the derivative at
4, came out byte for byte as the final DEFs of R43 and R44. The longest
steps were the derivative's function checks (749 s, beside its flow) and
the flows followed by the routing and slack checks (about 12 to 13
minutes). A first try from a clone outside the project's parent folder
was stopped after a minute: there the lock check has no lock to compare
and says N/A, which is what a CI machine without the lock sees.
