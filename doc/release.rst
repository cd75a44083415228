Release note
============

Release 4.0
-----------

Release 4.0 holds two parts from the same RTL. crestone_dpd (K = 8) is the
layout of release 3.0, byte for byte, rebuilt and signed off with this
release's testbench and scripts. crestone_dpd_k4 (K = 4, define
CRESTONE_DPD_K4) is new: the same ports, pin edges and order, clocks,
modes, register addresses and TX latency of 16 cycles on a die of 167.292
by 111.510 um (18,655 um2, 32% smaller), with 8 register-file macros and
90 clock gates. Its cell is named crestone_dpd_k4 in every hand-off view.

From one clean checkout of 1708391, ``make signoff`` and ``make
k4-signoff`` with ``--record`` rebuilt both layouts side by side and gave
SIGNOFF PASS (28 passed each), with every own check passing (R43 in 33
minutes, R44 in 29 minutes). ``signoff run ... --release`` passed the
same builds at 709cd76, which holds the recorded figures (R45, R46). CI
passed its 18 steps for both parts in 17 minutes on a fresh clone and
rebuilt both layouts byte for byte (R47).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - crestone_dpd
     - crestone_dpd_k4
   * - Sign-off configuration, design file
     - signoff/crestone_dpd.toml, design.json
     - signoff/crestone_dpd_k4.toml, design_k4.json
   * - Build
     - ``make signoff`` in build/
     - ``make k4-signoff`` in build/k4
   * - Hand-off views (``make views``, ``make k4-views``)
     - GDS, LEF, Liberty (func and shift at SS, TT, FF), netlist, SPEF, SDC of both modes
     - the same, each naming crestone_dpd_k4
   * - Picture
     - doc/layout.png
     - doc/layout_k4.png
   * - Integration notes
     - Integration notes
     - Integration notes of crestone_dpd_k4
   * - Hold report (generated)
     - doc/hold_report.rst, R43
     - doc/hold_report_k4.rst, R44
   * - Pin table
     - flow/pins_release_3x.csv
     - flow/pins_k4.csv

What changed since the first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The derivative's outline is a locked goal (die at most 18,700 um2), and
  its sign-off configuration holds a power goal of its own, at most
  55.3 mW for the workload at TT, 2% above the first pass (specification,
  section Power goal) in place of the 109 mW of crestone_dpd.
- The clock-tree stage gives nested clk_slv gates with two buffer levels a
  feed of their own, gives a deep clk_slv gate that drives several tree
  buffers one root buffer, removes a tree buffer left without loads, and
  places one-level nested gates nearest their parent's register mean
  (R42). clk_slv insertion of the derivative fell from 428.6 to 411.0 ps
  at SS and its skew from 36.5 to 31.4 ps; none of the steps acts on
  crestone_dpd.
- The testbench reaches the solver's held write (an engine write in the
  cycle of a solver write to the same lane) in the learn_basic run, at
  both parts, and checks that the solve's coefficients, verdict and the
  next Gram result are those of the same solve without the collision.
  The interface now states that outcome. Branch coverage rose from 98.3%
  to 98.5%.
- The views' read-back checks each view against its part: only its own
  name, the LEF and Liberty pins against the pin table, the LEF size and
  the GDS outline against the DEF die, with a bad case. The hold report
  names its part, and ``make k4-power-case`` builds the bench with the
  part's define.
- ``make k4-TARGET`` lays the derivative out at 4 threads. It used to pass
  on the count of crestone_dpd, so R35 and R40 ran at 8; the 4-thread CI
  build had given the same final DEF, so no figure changes.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - crestone_dpd (R43)
     - crestone_dpd_k4 (R44)
     - Limit or goal
   * - Die
     - 203.310 by 135.540 um, 27,557 um2
     - 167.292 by 111.510 um, 18,655 um2
     - at most 27,700 and 18,700 um2
   * - Starting utilization
     - 65.90%
     - 65.98%
     - 66% +- 1%
   * - Power, workload at TT (sign-off)
     - 87.8 mW
     - 54.1 mW
     - at most 109 and 55.3 mW
   * - Power, learn_basic at TT (``make power-case``)
     - 114.1 mW
     - 71.4 mW
     - at most 122.8 mW at K = 8
   * - Setup at SS, func
     - +23.4 ps
     - +23.5 ps
     - no violation
   * - Hold SS / TT / FF, both modes
     - +23.1 / +15.9 / +8.7 ps
     - +22.5 / +15.2 / +9.1 ps
     - no violation
   * - Insertion at SS, clk_dsp / clk_slv / clk_orx
     - 316.7 / 413.2 / 197.9 ps
     - 297.0 / 411.0 / 226.8 ps
     - 380 / 450 / 380 ps
   * - Skew at SS over every sink
     - 50.8 / 45.9 / 5.1 ps
     - 53.0 / 31.4 / 7.2 ps
     - at most 60 ps
   * - Hold buffers
     - 2.82%
     - 2.27%
     - at most 7% of cell area
   * - SLVT share
     - 18.05%
     - 17.16%
     - at most 25% of cells
   * - Static IR drop
     - 0.565%
     - 0.559%
     - at most 2% per rail
   * - Synthesized cells
     - 81,874
     - 55,931
     - at most 170,000 and 114,000
   * - Mutants by the testbench alone
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - at least 85% and 70%
   * - Coverage, lines and branches
     - 99.5%, 98.5%
     - 99.5%, 98.5%
     - at least 90%

Known weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every power and IR figure rests on the register files' typical-only
  Liberty and an assumed array power (44 mW at K = 8, 26 mW at K = 4), and
  so does every timing figure at a macro pin (a 10% derate each way stands
  in for the missing corners).
- Two mutants survive at both parts: the reset term of the Gram clock
  enable stuck at 1 and the floating-point special case exp_a == 8'hFF
  stuck at 0. Both are argued to change no output, in the sign-off
  configurations and the run records; neither is a proof.
- The sign-off DRC runs the kit's deck on a sample of windows (59 of 294
  at K = 8, 41 of 204 at K = 4), and markers in 12 rules that stock blocks
  also break are not judged.
- No ATPG was run. The load gates' enables are combinational, so a
  capture cycle's gating follows a cone of logic that ATPG must model.
- clk_dsp skew of the derivative is 53.0 of 60 ps at SS, its thinnest
  margin; we found no change that would not also move crestone_dpd (R42).
  The clock-tree change cost the derivative 3.5 ps of setup at SS on a
  u_apply path, which we put down to the spread of routing and repair and
  did not prove. The derivative's TX and ORx inputs hold at FF with
  +13.3 ps, 6 and 15 ps less than crestone_dpd's.
- The held-write phase finds its collision by fixed gaps that fit the
  present cycle counts of engine and solver. It fails, rather than passing
  quietly, if they change. Three earlier expectations of bench phases are
  the design's behaviour written into the interface.
- The derivative's die goal is judged by the whole sign-off and by the
  floorplan check; CI's sign-off steps do not run the goals check, which
  needs the bench and power figures of one run.
- The sign-off RTL comparison leaves some compare points to random
  cycles, as in 3.0.

Release 4.0, first pass of crestone_dpd_k4
------------------------------------------

Release 4.0 adds the derivative crestone_dpd_k4, the RTL of release 3.0 at
K = 4, for radios whose power amplifiers need fewer kernels. It keeps
every port, pin edge and order, clock, mode, register address and the TX
latency of 16 cycles, and its cell is named crestone_dpd_k4 in every
hand-off view. This first pass takes it through its RTL freeze (e3572cc)
and a whole sign-off: ``make k4-signoff`` on a clean checkout of af68f7f
gave SIGNOFF PASS (28 passed), and every own check passed on that layout
(run R35); at a03a59b, with the testbench phases added since, the same
make rebuilt the same layout and passed again (R40). Its closure and release follow once its outline joins the
locked limits. crestone_dpd stays release 3.0 as signed off.

What changed
~~~~~~~~~~~~

- The define CRESTONE_DPD_K4 names the top crestone_dpd_k4 with K = 4.
  Synthesis takes the top and defines of the part. The K = 8 elaboration
  of the new RTL is proved equal to the R30 final netlist (R33).
- The derivative has its own design file (design_k4.json), sign-off
  configuration (signoff/crestone_dpd_k4.toml), build folder (build/k4),
  pin table, gate list and layout picture, and ``make k4-TARGET`` runs
  any target for it.
- The floorplan follows the macros found: capture RAMs in back-to-back
  pairs from the west, Gram RAMs in rows of up to two lanes from the east
  (one row at K = 4). The outline was derived at 66% on 3:2 from the
  frozen K = 4 scan netlist: 2,978 sites by 397 rows, die 167.292 by
  111.510 um (18,655 um2). Pins keep the edges, layers and order of 3.0;
  the grid is derived for the core; 70 spare islands (1,050 cells) keep
  the K = 8 share of synthesized cells.
- The clock tree stage levels nested gates that the tree builder hung
  above their siblings (clk_slv skew 92.3 ps before, 36.5 ps after), an
  input that placement leaves on logic gets its buffer back, and the
  router is run again on nets at fault. None of these moves anything in
  crestone_dpd: every stage's DEF is identical to R30 (R34).
- The reference model and the case generator take K; the testbench and
  the gate bench follow the define; the own checks (clocks, hold, cells,
  scan, reset, crossings, floorplan, gating, equivalence) follow the part.
- Release 3.0 findings: the five mutants that survived in R30 have better
  tests, now phases of the top-level testbench (mutants 29 of 30 and 19 of
  20 by the testbench alone at both K; the two left change no output).
  The capture-timing figures of the integration notes were measured again
  on the R30 layout.
- CI runs both parts side by side at pinned thread counts: 18 steps in
  19 min 10 s on a fresh clone (R38).

Known weaknesses
~~~~~~~~~~~~~~~~

- The derivative's die is held by the floorplan check (18,700 um2) until it
  joins the locked limits; no power goal is set for it. Its power and IR
  drop rest, as for crestone_dpd, on the typical-only register-file views
  and the assumed macro power.
- clk_slv insertion at SS is 428.6 ps against 450 ps, and clk_dsp skew
  53.8 ps against 60 ps, in R35: the thinnest margins of the derivative.
- Three expectations of the new bench phases are the design's behaviour,
  now written into the interface specification rather than derived from
  an earlier rule (the solver hold registers' load slot, a solve's bound
  beside a Gram pass, what scan mode entered during a clock-stopped reset
  leaves running).
- No ATPG, as in release 3.0. Hand-off views, integration figures and the
  hold report of the derivative were not made in this pass.

Release 3.0
-----------

Release 3.0 of Crestone-DPD takes standard-cell area out of release 2.0
with nothing changed at the ports, and lays the block out on a smaller
outline. The floorplan netlist holds 13,463 um2 of standard cells against
14,286 um2 (5.8% less), and the die is 203.31 by 135.54 um, 27,557 um2
against 28,557 um2 (3.5% less), at 65.90% start utilization. From a clean
checkout of commit df79663, ``make signoff`` rebuilt the layout and gave
SIGNOFF PASS (28 passed) with every own check passing (run R30, with
--record), and ``signoff run signoff/crestone_dpd.toml --release`` passed
the same build at the commit that holds R30's recorded figures (run R31).
The hold report, views, integration figures, layout picture and power by
case come from that layout. The run record is runs/r25_area_recovery.rst.

What changed since 2.0
~~~~~~~~~~~~~~~~~~~~~~

- 82 load gates in the RTL: register groups that held their value through
  a mux on each bit are clocked through a dpd_clock_gate whose enable is
  the group's load condition, or'ed with the reset where the group has a
  reset value (specification, section Load gates). u_stage_cg and its
  enable register give way to the load gate of the staging set. 20 of the
  gates are a second gate level on clk_slv. Every gate has scan_en as its
  test enable.
- The odd history taps of both basis generators and the apply kernel
  register hold the complement of their value, which saves the inverters
  behind QN (specification, section Register polarity).
- The synthesis runs at its highest effort. Its own clock-gate inference
  and a polarity step after synthesis saved more area, but the
  equivalence proof could not relate their registers, so neither is used
  (run record, R26).
- The outline was derived again at the 3.0 RTL freeze (39c84c1). Macros
  keep their arrangement, pins keep their edges, layers and order from a
  3.0 pin table, the power grid is derived for the new core, and the 1,545
  spare cells of 2.0 are spread over it. Chip integration must take the
  new outline and pin places (integration notes, section Outline and
  pins).
- A gate that drives its registers directly moves up one level of the
  clock tree once the tree is built.
- Checks: make check-gating holds each gate to a class (open, load,
  inferred): load gates against the port traces of the release 2.0 RTL,
  and the synthesized netlist against the RTL; the clock check judges skew
  over every sink, register-file pins included, and whether every spare
  flop is usable in a metal-only change; the scan_en report counts every
  gate's test enable; make area-report splits the area by unit and
  function.

Area by function
~~~~~~~~~~~~~~~~

Floorplan netlist, after the flop swap (``make area-report``), in um2 with
cell counts:

.. list-table::
   :header-rows: 1

   * - Function
     - Release 3.0
     - Release 2.0
   * - Registers
     - 5,616.7 (15,394)
     - 5,617.1 (15,395)
   * - Hold muxes
     - 130.3 (1,054)
     - 537.1 (4,258)
   * - Inverters behind QN
     - 270.6 (5,908)
     - 363.2 (8,001)
   * - Arithmetic
     - 2,558.6 (13,633)
     - 2,719.9 (14,905)
   * - Selection
     - 3,468.9 (25,589)
     - 3,446.7 (25,783)
   * - Other logic
     - 1,371.0 (20,020)
     - 1,578.9 (22,645)
   * - Clock gates
     - 29.9 (114)
     - 8.7 (33)
   * - Buffers and ties
     - 17.4 (162)
     - 14.9 (112)
   * - All
     - 13,463.4 (81,874)
     - 14,286.4 (91,132)

Area by unit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 3.0 (um2)
     - Release 2.0 (um2)
   * - u_apply
     - 3,850.1
     - 4,028.6
   * - u_gram
     - 1,839.0
     - 1,886.4
   * - u_solver
     - 1,533.5
     - 1,673.2
   * - u_config
     - 1,113.6
     - 1,283.0
   * - u_orx_basis, u_tx_basis
     - 967.4, 937.6
     - 1,026.2, 993.1
   * - u_capture
     - 669.4
     - 698.3
   * - u_tx_xbar, u_orx_xbar
     - 671.6, 662.0
     - 672.9, 661.6
   * - u_orx_align
     - 571.3
     - 585.6
   * - u_orx_fifo
     - 457.4
     - 566.3
   * - u_gram_store
     - 51.0
     - 66.4
   * - u_hold_config, u_hold_hist
     - 25.2, 23.6
     - 32.2, 27.5
   * - Logic that feeds ports only, clock root and top gates
     - 90.5
     - 85.3

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (R30)
     - Release 2.0 (R23)
   * - Die
     - 203.31 by 135.54 um (27,557 um2, limit 27,700)
     - 206.98 by 137.97 um (28,557 um2)
   * - Start utilization
     - 65.90%
     - 66.59%
   * - Power, workload at TT (estimate)
     - 87.8 mW (goal at most 109; own goal at most 90.9)
     - 89.1 mW
   * - Power, learn_basic at TT, own measurement (estimate)
     - 118.6 mW (own goal at most 122.8)
     - 120.4 mW
   * - Setup, worst (func, SS)
     - +23.4 ps
     - +23.5 ps
   * - Hold, worst at SS / TT / FF (func and shift)
     - +23.1 / +15.9 / +8.7 ps
     - +24.6 / +17.2 / +9.2 ps
   * - Clock-gate enables, worst setup / hold over SS, TT, FF and both modes
     - 114 gates, +86.9 / +65.1 ps
     - 33 gates, +159.9 / +71.5 ps
   * - Insertion at SS, clk_dsp / clk_slv / clk_orx
     - 316.7 / 413.2 / 197.9 ps
     - 335.9 / 421.5 / 207.1 ps
   * - Skew at SS over flops, clk_dsp / clk_slv / clk_orx
     - 50.8 / 45.9 / 5.1 ps
     - 37.6 / 26.3 / 9.8 ps
   * - Skew at SS over every sink, register-file pins included
     - 50.8 / 45.9 / 5.1 ps
     - 57.7 / 26.3 / 9.8 ps
   * - Spare flops usable in a metal-only change
     - 206 of 206
     - 206 of 206
   * - Hold buffers
     - 2.82% of standard-cell area
     - 2.28%
   * - Static IR drop (estimate)
     - 0.565%
     - 0.52%
   * - Spare cells free (tie cells included)
     - 1,545
     - 1,545
   * - Mutants, coverage
     - 27 of 30 and 18 of 20; 99.5% of lines, 98.3% of branches
     - 29 of 30 and 19 of 20; 99.3%, 97.8%

The clock and hold figures come from the own checks reading each layout's
sign-off extraction.

Known weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every power figure rests on the register files' typical-only Liberty and
  an assumed array power of 44 mW, as in 2.0.
- Skew over the flops grew from 37.6 to 50.8 ps on clk_dsp and from 26.3
  to 45.9 ps on clk_slv, within the 60 ps limit. Small load gates land
  either a gate delay late (left as built) or a level early (moved up),
  and the 20 second-level gates on clk_slv add their delay; hold buffers
  grew from 2.28% to 2.82%, setup lost 0.1 ps and hold at FF 0.5 ps.
- Three mutants survived the sign-off bench where two did in 2.0 (the
  draw follows the RTL): the hold bank gate's reset term stuck at 1, the
  Gram selection gate's idle term inverted, and a clock mux input
  inverted on the scan leg, besides the two of 2.0 (the Gram gate's reset
  term and a floating-point special case). The first two open a gate on
  more edges than it needs, which the port traces do not show in the
  bench; the own lockstep check's assertions hold the hold bank's load
  phase, but the sign-off mutants run does not read them. No better test
  was written for them in this release.
- The load gates' enables are combinational, so a capture cycle's gating
  follows a cone of logic; ATPG must model it. No ATPG was run.
- 1,054 hold muxes remain (the Gram lane sums, the solver's data
  registers, word_q, small groups and counter incrementers).
- The sign-off RTL comparison leaves some compare points to random cycles,
  as in 2.0.
- The integration notes renew the outline, pins, clock, scan, hold and
  power figures on R30; the port-register and spare-island figures marked
  R12 were not measured again.

Release 2.0
-----------

Release 2.0 of Crestone-DPD gates the clocks of storage that holds its
value, on the function of release 1.2 and the outline, pins, macro places,
power grid and spare islands of release 1.x. Its workload power at TT is
89.1 mW, against 128.6 mW for release 1.2, and a learning run (learn_basic)
takes 120.4 mW against 169.8 mW. From a clean checkout of commit 5fb366b,
``make signoff`` rebuilt the layout and gave SIGNOFF PASS with every own
check passing (run R23, with --record), and ``signoff run
signoff/crestone_dpd.toml --release`` passed the same build at commit
5b32492, which holds R23's recorded figures (run R24). The hold report,
views, integration figures, layout picture and power by case come from
that build. The run record is runs/r19_clock_gating.rst.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

- The 1.2 change is folded into the RTL, and its metal-only build is
  retired. PARAM still reads 0x0208, since nothing that software sees
  changes.
- 30 clock gates, each a dpd_clock_gate with one enable register of its own
  clock and scan_en as test enable: the write and read clocks of the five
  history and target RAMs and of the delay RAM, the ORx align, basis and
  crossbar pipeline, the row, energy and delay-line read registers of the
  capture, and the sets, staging set, read stage and answer stages of
  u_config (specification, section Clock gating). Outputs are equal to a
  run with every gate open, cycle by cycle, in eight bench runs
  (``make check-gating``).
- Each register-file clock gate takes the place of the macro's clock
  buffer and is fed beside the nearest flop leaf; the clk_slv gates of
  the Gram engine and the solver hang on their tree root.
- The pins are drawn from a table of the 1.1 layout and checked against it.
- The ECO stage repairs setup to 20 ps on extracted wires, and the
  scan_clk input buffer's net is kept from repairs.
- New or extended own checks: the clock check reads the sign-off
  extraction, reports every gate's sinks, traces the gates above each
  register-file pin and times every gate enable at SS, TT and FF in both
  modes; the hold check reads the sign-off extraction; ``make power-case``
  measures power by bench run; an extra bench of the same top covers the
  gated registers for the mutants check.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R23)
     - Release 1.2 (R17)
   * - Power, workload at TT (estimate)
     - 89.1 mW (goal at most 109)
     - 128.6 mW
   * - Power, learn_basic at TT, own measurement (estimate)
     - 120.4 mW
     - 169.8 mW
   * - Setup, worst (func, SS)
     - +23.5 ps
     - +24.5 ps
   * - Hold, worst at SS / TT / FF (func and shift)
     - +24.6 / +17.2 / +9.2 ps
     - +23.3 / +16.5 / +7.0 ps (func), +9.6 ps (shift, FF)
   * - Clock-gate enables, worst setup / hold over SS, TT, FF and both modes
     - +159.9 / +71.5 ps
     -
   * - Insertion at SS, clk_dsp / clk_slv / clk_orx
     - 335.9 / 421.5 / 207.1 ps
     - 316.6 / 401.9 / 201.4 ps
   * - Skew at SS, clk_dsp / clk_slv / clk_orx
     - 37.6 / 26.3 / 9.8 ps
     - 38.0 / 24.3 / 7.8 ps
   * - Hold buffers
     - 2.28% of standard-cell area
     - 1.45%
   * - Static IR drop (estimate)
     - 0.52%
     - 1.02%
   * - Spare cells free (tie cells included)
     - 1,545
     - 1,534
   * - Mutants, coverage
     - 29 of 30 and 19 of 20; 99.3% of lines, 97.8% of branches
     - 29 of 30 and 19 of 20; 99.3%, 98.0%

The clock and hold figures of both columns come from the own checks
reading each layout's sign-off extraction; those of release 1.2 were
measured again that way, so they differ from its release note below, which
counted the register-file read pins among the flops. The whole comparison,
power by unit and case included, is in the run record.

Known weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every power figure rests on the register files' typical-only Liberty and
  on an assumed array power of 44 mW, which does not change with the
  gates. Most of the saving (25.8 mW on the workload) is register-file
  clock-pin power from that Liberty.
- The own power measurement runs without delays (no glitch power), and its
  workload figures lie 0.5% above the sign-off command's.
- Setup at SS is 1.0 ps below release 1.2's, and hold into the clk_slv
  register files at FF 7.4 ps below, since their read clocks pass a
  second gate. Both are met.
- clk_slv has 28.5 ps of insertion left at SS (48.1 ps in 1.2, measured the
  same way).
- The clock check judges skew over flops and latches; the register-file
  clock pins, clocked ahead on purpose, are judged on insertion alone.
- ATPG must model the clock gates: a register behind a closed gate keeps
  its value in a capture cycle (integration notes, section Clock gating).
  No ATPG was run.
- The sign-off RTL comparison leaves some compare points to random cycles,
  as in 1.x.
- The integration notes renew the clock, scan, hold, power and view
  figures on R23; the port-register and spare-island figures marked R12
  were not measured again.

Reproducing earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.1: commit d21de83, ``make signoff`` from a clean checkout
  (runs R12 and R13).
- Release 1.2: commit bcf966f, ``make signoff SIGNOFF_LAYOUTS=eco1`` from
  a clean checkout, then ``signoff run signoff/crestone_dpd_eco1.toml
  --release`` (runs R17 and R18); commits up to 5fed26d add records only.

Release 1.2
-----------

Release 1.2 of Crestone-DPD adds the output clip flag, STATUS bit 8
(TX_CLIPPED), and reads version 2 in PARAM. It is a metal-only change of
the release 1.1 layout: eleven spare cells are rewired and no cell is
added, removed, moved or resized. The 1.1 RTL, scripts and layout are
kept, so ``make`` still rebuilds release 1.1, and the change is a patch
(eco/eco1) and a scripted stage on the 1.1 database. From a clean checkout
of commit bcf966f, ``make signoff SIGNOFF_LAYOUTS=eco1`` rebuilt the 1.1
layout, built the change and passed it (run R17), with every own check but
the mask comparison, which needed the Makefile fix of commit 1b15935 and
then passed on the same build, and
``signoff run signoff/crestone_dpd_eco1.toml --release`` passed it on the
same build (run R18). The views, the hold report
(doc/hold_report_eco1.rst) and the mask comparison come from that build.
Release 1.1 was not signed off again at this commit: its design, scripts
and layout are unchanged, and the 1.1 final DEF that R17 rebuilt is
byte-identical to that of R12. The run record is
runs/r14_metal_change.rst.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

- STATUS bit 8, TX_CLIPPED, is set when stage 15 saturates either part of
  an output sample, by the edge that puts the sample on tx_out_data, and
  is cleared by COMMAND.CLEAR and by the clk_dsp reset. The first STATUS
  read that returns it is sampled 15 cycles after the clipped sample
  (Crestone-DPD interface, section Registers).
- PARAM reads 0x0208. Every other register, the latency of 16 cycles and
  the throughput are as in 1.1.
- The change uses two spare flops and nine spare gates in islands 33, 44
  and 45, and 23 rerouted nets, routed on M2 to M5 with every other net
  held. 8 masks change: V1, M2, V2, M3, V3, M4, V4 and M5. Every base
  layer, M6, M7, V5 and V6 are those of 1.1.
- The two new flops are not in a scan chain. Release 1.2 needs scan
  patterns of its own, with them as non-scan cells (specification, section
  Release 1.2 change).
- The floorplan check reports spares as used and free by kind and accepts
  exactly the listed ones; the cell and hold checks count used spares as
  design cells.

Figures
~~~~~~~

All figures of release 1.2 are of the layout of R17; the comparison with release 1.1 is
in the run record (runs/r14_metal_change.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup, worst (func, SS)
     - +24.5 ps
     - +24.5 ps
   * - Hold, worst at SS / TT / FF (func; shift)
     - +23.3 / +16.5 / +7.0 ps; +23.3 / +16.5 / +9.6 ps
     - the same
   * - New paths, setup at SS and hold at FF (flow's extraction)
     - at least +51.0 ps and +50.7 ps
     -
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 23 (bound 23)
     -
   * - Masks changed
     - V1, M2, V2, M3, V3, M4, V4, M5
     -
   * - Spare cells used, free (tie cells included)
     - 11, 1,534
     - 0, 1,545
   * - Insertion at SS, latest sink, clk_dsp / clk_slv / clk_orx
     - 317.9 / 406.0 / 202.5 ps (extracted from the DEF)
     - 312.3 / 401.0 / 199.1 ps
   * - Skew at SS, clk_dsp / clk_slv / clk_orx
     - 37.1 / 35.8 / 9.2 ps (extracted from the DEF)
     - 35.4 / 35.6 / 8.5 ps
   * - Hold buffers
     - 1.44% of the design's standard-cell area
     - 1.45%
   * - Router and deck violations
     - 0
     - 0
   * - Static IR drop, power (estimates)
     - 1.02%, 128.6 mW
     - 1.02%, 128.6 mW
   * - Mutants, coverage
     - 29 of 30 and 19 of 20, 99.3% of lines and 98.0% of branches
     - 29 of 30 and 19 of 20, 99.2% and 98.0%

The clock figures of the two columns come from different extractions of
the same tree. Release 1.1's SPEF was extracted by its final stage from
the database, the change's from its DEF. Extracting the 1.1 DEF in the
same way gives exactly the change's figures, and the sign-off command,
which extracts both from the DEF, gives clock arrivals within 0.03 ps.

Known weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 stand, except that the spares are now used and the
procedure of a metal-only change has been run once. In addition:

- clip_out and status[8] are not scan-testable, and the capture of
  page_value_q[8] at offset STATUS must be masked by ATPG. The change is
  covered by the functional sequence in the specification.
- The sign-off RTL comparison of the change leaves 3,421 compare points to
  random cycles (3,420 in 1.1).
- The mask comparison counts M1 as redrawn, not changed: its merged
  geometry is equal, but the sign-off frozen check sees new VIA12 shapes
  on it, so M1 is not among the held layers.

Release 1.1
-----------

Release 1.1 of Crestone-DPD adds spare cells for metal-only changes after
tape-out, times scan_en, and states what each mode times of a capture
cycle. The RTL, the synthesized netlist (91,649 cells, byte-identical to
release 1.0's) and the outline (206.982 by 137.970 um) are those of release
1.0. From a clean checkout of commit d21de83, ``make signoff`` rebuilt the
layout and passed it with the own checks (run R12), and ``signoff run
signoff/crestone_dpd.toml --release`` passed it (run R13). The hold
report, the integration figures and the views come from that build. The
run record is runs/r11_spares_scan_en.rst.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 103 islands of 15 cells (two scan flops, NAND2, NOR2 and
  inverters, AOI21, OAI21, AO22, XOR2, BUFx2, TIEHI and the island's TIELO),
  1,545 cells and 192.2 um2 in all, on a grid of about 15 um over the core
  and in the macro channels. Every register lies within 11.1 um of an
  island (limit 12 um). Inputs are tied low, outputs float, the spare
  flops are clocked from their domain's root clock, and the cells are kept
  through repair and fill. The specification derives the pitch and the set;
  the integration notes list the inventory and the procedure of a
  metal-only change. The floorplan check counts the spares by kind and
  island and fails on a missing island or a connected spare; the cell and
  hold checks count them apart.
- scan_en: shift mode no longer holds it by case analysis. It has the scan
  input budget (0 to 1,000 ps against the mean scan_clk arrival) and is
  distributed by a buffered tree built after the placement repairs, so
  both of its values are timed at every SE pin and clock-gate test enable
  at SS, TT and FF (hold +98.9, +72.1 and +50.8 ps).
- Capture timing: the integration notes state what shift mode times of a
  capture cycle (every functional path on scan_clk, through the kit's
  unconditional setup and hold checks on D and ENA) and what it does not,
  and the hold report gives the shift-mode rows by former clock domain
  pair.
- The functional-mode bound on scan_in and scan_out holds for any netlist,
  without a query for chain heads.
- The project's equivalence run has a bad case (an inverted apply-array
  product bit), which it must find, and tools/ records what it compares and
  the synthesis warnings with the reasons that they are benign.
- The layout picture outlines the spare islands.

Figures
~~~~~~~

All figures are of the layout of R12; the full table is in the README and
the comparison with release 1.0 in the run record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst (func, SS)
     - +24.5 ps
   * - Hold, worst at SS / TT / FF (func; shift)
     - +23.3 / +16.5 / +7.0 ps; +23.3 / +16.5 / +9.6 ps
   * - scan_en setup and hold, worst at SS / TT / FF
     - +2,821.9 / +3,180.3 / +3,380.0 ps and +98.9 / +72.1 / +50.8 ps
   * - Insertion at SS, latest sink, clk_dsp / clk_slv / clk_orx
     - 312.3 / 401.0 / 199.1 ps
   * - Skew at SS, clk_dsp / clk_slv / clk_orx
     - 35.4 / 35.6 / 8.5 ps
   * - Hold buffers
     - 1.45% of the design's standard-cell area
   * - Cells
     - 101,485 design cells (15,085.9 um2) and 1,545 spare cells (192.2 um2)
   * - Start utilization, outline
     - 66.58%, 3:2
   * - Router and deck violations
     - 0
   * - Static IR drop, power (estimates)
     - 1.02%, 128.6 mW
   * - Mutants, coverage
     - 29 of 30 and 19 of 20, 99.2% of lines and 98.0% of branches

Known weaknesses and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register-file macros have a typical timing view only, used at every
  corner with a 10% derate, and an assumed power. Their read paths, their
  input hold (+17.7 ps on clk_dsp and +26.9 ps on clk_slv at FF, from the
  hold report), the power and the IR drop are estimates.
- The sign-off RTL comparison proves each register's next state on its
  own, but left 3,420 of 48,234 compare points in R12 (3,417 in R09) to
  20,000 random cycles, not a proof: the products, squares and the sums
  after them in the apply array, the Gram lanes, the basis generators, the
  ORx aligner, the capture and the solver's FMA. The project's own
  equivalence run (``make equiv``) proves the outputs and the register
  file pins that those registers feed, with registers free, and its bad
  case shows that it finds an inverted apply-array product bit. The same
  fault in a Gram lane product was not decided within 857 s, and a run
  with registers paired by name could not be set up, since the reference's
  registers carry cell names. These next states are therefore not proven
  one by one (tools/README.rst, section Equivalence).
- The project's own equivalence run compares RTL and netlist with the rule
  on clock-domain control left off, so glitches and crossings rest on the
  sign-off command's equiv, crossings and structure checks and on the
  bench.
- Shift mode times a capture cycle only at the scan_clk period. The
  functional periods are timed in functional mode alone, from the
  functional roots; a change of scan_mode, the reset ports in shift mode
  and a capture at a clock faster than scan_clk are not timed (integration
  notes, section Capture timing).
- The spares have not been used: no metal-only change has been tried on
  this layout, and the procedure in the integration notes is untested. The
  spare flops are outside the scan chains, so logic that a change builds on
  them is not scan-tested. The gate-level simulation and the equivalence
  runs do not exercise the spares, whose outputs drive nothing.
- Two mutants survive that no port can show: the Gram clock gate held open
  outside reset, and an infinite FMA operand a. The argument for each is in
  the sign-off configuration.
- The Gram engine's busy time (2,834 cycles) includes 18 cycles of this
  design's hand-over, which the interface states and the bench pins, so a
  change to the engine's timing must change both.
- The timing models drop exceptions that end at a pin, such as the bound
  on scan_out in functional mode, and may be tighter there than the
  constraints. The abstract LEF carries the block's wiring as obstructions.
- The hold-buffer count takes every HB cell, whatever its name, so the
  share is an upper bound.
- The sign-off command's DRC deck runs on a sample of the die's windows
  (59 of 294 in R12); the router reported no violation on the whole die.

Rebuilding
~~~~~~~~~~

On a machine with the tools and the kit named in the README, a clean
checkout rebuilds the release with ``make signoff`` (layout, sign-off and
own checks, about an hour) and ``make views`` (a few minutes more). The
GDS differs between rebuilds only in its date records.

Release 1.0
-----------

Release 1.0 of Crestone-DPD is cut from commit 355688c: an adaptive digital
predistortion block for one transmit chain in ASAP7 at 1474.56 MHz, with
91,649 synthesized cells and 14 register-file macros on a die of 206.982
by 137.970 um. From a clean checkout of that commit, ``make signoff``
rebuilt the layout and passed it (run R09), and ``signoff run
signoff/crestone_dpd.toml --release`` passed it with nothing open (run
R10). The final netlist is byte-identical to that of commit c7ccd05 (run
R08), on which the hold report, the integration notes and the views were
made.

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

All figures are of the layout judged in runs R08 to R10. The full table is
in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst (func, SS)
     - +21.7 ps
   * - Hold, worst at SS / TT / FF (both modes)
     - +22.7 / +16.1 / +9.7 ps
   * - Insertion at SS, clk_dsp / clk_slv / clk_orx
     - 309.5 / 388.3 / 187.0 ps
   * - Skew at SS, clk_dsp / clk_slv / clk_orx
     - 40.4 / 37.6 / 6.3 ps
   * - Hold buffers
     - 1.27% of the standard-cell area
   * - Start utilization, outline
     - 66.58%, 3:2
   * - Router and deck violations
     - 0
   * - Static IR drop, power (estimates)
     - 1.02%, 127.4 mW
   * - Mutants, coverage
     - 29 of 30 and 19 of 20, 99.2% of lines and 98.0% of branches

Known weaknesses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register-file macros have a typical timing view only, used at every
  corner with a 10% derate, and an assumed power. Their read paths, their
  input hold (+16.0 ps on clk_dsp and +24.3 ps on clk_slv at FF), the power
  and the IR drop are estimates.
- Only the functional and shift modes are timed. A capture cycle (scan_mode
  high, scan_en low) and a change of scan_en are not covered.
- The project's own equivalence run (``make equiv``) compares RTL and
  netlist with the rule on clock-domain control left off, so glitches and
  crossings rest on the sign-off command's equiv, crossings and structure
  checks and on the bench.
- Two mutants survive that no port can show: the Gram clock gate held open
  outside reset, and an infinite FMA operand a. The argument for each is in
  the sign-off configuration.
- The Gram engine's busy time (2,834 cycles) includes 18 cycles of this
  design's hand-over, which the interface states and the bench pins, so a
  change to the engine's timing must change both.
- The timing models drop exceptions that end at a pin, such as the bound
  on scan_out in functional mode, and may be tighter there than the
  constraints. The abstract LEF carries the block's wiring as obstructions
  and is 3.6 MB.
- The hold-buffer count takes every HB cell, including repair buffers of
  that kind on scan_en, so the share is an upper bound.
- The sign-off command's DRC deck runs on a sample of the die's windows
  (59 of 294 in R09); the router reported no violation on the whole die.

The weaknesses of release 1.0 on capture cycles and scan_en are answered
by release 1.1.
