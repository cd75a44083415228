R19 to R23: release 2.0, clock gating
=====================================

Release 2.0 puts 30 clock gates into the release 1.2 function (commit
af4b8dd; specification, section Clock gating) and lays it out on the kept
floorplan. The layout flow takes each gate that clocks one register-file
port off the tree while the tree is built, then feeds it beside the
nearest flop leaf buffer, as it did the macro clock buffers of 1.x.

R19: first gated layout
-----------------------

The flow ran from synthesis to GDS in about 8 minutes on 8 threads. A
partial sign-off (slack, power, clocks, electrical) passed:

::

   PASS  slack        39 of 39 items passed
   PASS  power        5 of 5 items passed
   figures: power_mw=89.398 period_ns=0.67817 setup_slack_ns=0.020532 hold_slack_ns=0.008036

Power fell from 128.6 to 89.4 mW, but setup at SS was +20.5 ps, 1 ps
above release 1.2's +24.5 ps less 5 ps. The own clock check, which now
counts the register-file clock pins, failed on clk_dsp skew (149.1 ps at
SS): the write clock of history RAM 1 arrived at 192.0 ps against 341.1 ps
for the latest flop. Its gate had been fed from the root net, because the
search for the nearest leaf buffer counted the clock pins of other gates
as flop sinks, and the root buffer drives the gates' clock pins directly.
A leaf is now a buffer that drives flop clock pins.

R20: leaf search fixed, setup repaired to 20 ps
-----------------------------------------------

With the leaf search fixed the leads of the twelve macro gates came out 4
to 36 ps at the tree step, and the flow's setup figure fell to +15.2 ps at
SS (worst paths in u_orx_align, u_apply and u_tx_basis, unchanged logic).
The ECO stage repaired setup only to 3 ps on extracted wires, which had
been enough in 1.x. It now repairs to 20 ps, and the flow ended at +19.9
ps. Sign-off (slack, power, clocks, electrical) on that layout:

::

   figures: power_mw=89.234 period_ns=0.67817 setup_slack_ns=0.023261 hold_slack_ns=0.010331

The own checks, reading the sign-off run's extraction, all passed: clocks
(33 gates, worst enable setup +200.8 ps and hold +67.3 ps over SS, TT and
FF in both modes), hold (share 2.35%), cells (SLVT 15.62%), scan shift,
four-state reset, crossing sources and the floorplan check at all three
stages with 1,545 free spares. The equivalence proof of RTL and final
netlist and its bad case passed, and so did the bad case of the clock
check with a macro gate moved behind the row gate and an enable cut.

R21: make signoff from a clean checkout
---------------------------------------

A clean checkout of commit 43eb772 rebuilt the layout (final DEF
byte-identical to R20) and ran the whole sign-off in 43 minutes:

::

   ERROR rtl          0 of 1 items passed, 206 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 89.234, recorded as 128.64 (within 2.57)
   SIGNOFF FAIL crestone_dpd (not signed off): 27 passed; failed: rtl, record

Every other check passed, the goal of 109 mW among them. The RTL reader
took the answer pipeline of u_config, an unpacked array whose elements
were written on thirteen gated clocks, for a memory with thirteen write
clocks and left it unmapped. Commit ddd6ed7 gives each answer stage a
register of its own and joins them with a wire; the netlist changes only in
those register names. The record check compares the main figures with
runs/signoff.csv, which still held release 1.1's; the next whole run
writes them with --record. The own checks ran after the sign-off, but
their log was overwritten by the next run, so they count only through
R20, whose layout is the same.

R22: make signoff with --record from a clean checkout
-----------------------------------------------------

A clean checkout of commit e362c89 (the answer stages in registers of
their own) rebuilt the layout and ran the whole sign-off with --record in
47 minutes:

::

   figures: ... power_mw=88.745 period_ns=0.67817 setup_slack_ns=0.020054 hold_slack_ns=0.006404 ...
   SIGNOFF PASS crestone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The renamed registers changed the placement, and with it the clock trees.
The own clock check failed:

::

   MISS func SS clk_slv insertion 450.1 ps over 450 ps
   MISS shift SS scan_clk/clk_dsp insertion 381.6 ps over 380 ps

Two causes were found in the timing paths. The tree builder had put a
BUFx12 ahead of u_gram_cg, under the clk_slv root buffer, which it had
also placed 40 um east of the slv mux; and the ECO stage's setup repair
had put a BUFx3 (rebuffer6941, 56 ps at SS) on the net from the scan_clk
input buffer to the clk_dsp root mux. A reading of the layout also showed
that 180 of the 204 signal pins had left their release 1.x places, which
the change request forbids and the floorplan check had not compared:
place_pins had placed them anew for the new netlist.

The fixes, each in the flow or a check: the pins are drawn from a table of
the 1.1 layout (flow/pins_release_1x.csv) and compared by the floorplan
check; the scan_clk buffer's net is kept from repairs; the Gram engine's
and the solver's gates move up to the buffer that feeds them when the
builder has put one in between. The own clock check now takes skew over
flops and latches and judges the register-file pins on insertion alone,
since they are clocked ahead on purpose; counted in the skew, they alone
had brought clk_dsp to 59.4 ps in a trial. A trial with these fixes
measured 332.5 / 417.6 / 205.2 ps insertion and 37.5 / 27.3 / 10.9 ps
skew at SS on the flow's extraction. R22's figures in runs/signoff.csv
are renewed by the next run.

R23: make signoff of release 2.0 from a clean checkout
------------------------------------------------------

A clean checkout of commit 5fb366b rebuilt the layout (final DEF
byte-identical to the trial with the fixes of R22) and ran the whole
sign-off with --record and the own checks in 45 minutes:

::

   PASS  power        5 of 5 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 2315 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=15403 wire_length_um=6.4744e+05 power_mw=89.126 period_ns=0.67817 setup_slack_ns=0.02346 hold_slack_ns=0.009212 ...
   SIGNOFF PASS crestone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: clocks (0 misses; 33 gate enables, worst setup
+159.9 ps and hold +71.5 ps over SS, TT and FF in both modes), hold (no
failing endpoint, hold buffers 2.28%), cells (SLVT within the limit,
1,545 free spares), scan shift through all 16 chains, four-state reset,
crossing sources, the floorplan check at three stages (204 pins at their
1.x places) and the gate lockstep check. The hold report, the views, the
integration figures, the layout picture and the power by case come from
this build. The figures written by --record were committed in 5b32492.

R24: the release run
--------------------

``signoff run signoff/crestone_dpd.toml --release`` ran on the R23 build at
commit 5b32492, whose runs/signoff.csv holds R23's figures, in 41 minutes:

::

   PASS  mutants      2 of 2 items passed, 2426 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crestone_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``bash .ci/run`` on a fresh clone of d3baa12, HOME unset) passed 9 of
9 steps in 19 minutes 53 seconds, the lockstep check of the gates and its
bad case among them.

Release 1.2 against release 2.0
-------------------------------

Release 1.2 is the layout of R17 and its sign-off, 2.0 that of R23. The
own clock and hold figures of both come from the same scripts reading each
layout's sign-off extraction (clock figures over flops and latches, the
register-file pins apart). Power by case is ``make power-case`` on each
final netlist at TT; the workload column beside it is the sign-off power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Power, workload, sign-off (estimate)
     - 128.6 mW
     - 89.1 mW (goal at most 109)
   * - Power, workload, own measurement
     - 129.3 mW
     - 89.7 mW
   * - Power, learn_basic, own measurement
     - 169.8 mW
     - 120.4 mW
   * - Register-file Liberty power, workload
     - 29.6 mW
     - 3.8 mW
   * - Registers, clock buffers, clock gates, workload
     - 28.4, 8.8, 0.0 mW
     - 19.1, 5.1, 0.04 mW
   * - Setup, worst (func, SS)
     - +24.5 ps
     - +23.5 ps
   * - Hold, func, SS / TT / FF
     - +23.3 / +16.5 / +7.0 ps
     - +24.6 / +17.2 / +9.2 ps
   * - Hold, shift, SS / TT / FF
     - +23.3 / +16.5 / +9.6 ps
     - +24.6 / +17.2 / +9.2 ps
   * - Hold into the register files at FF, clk_dsp / clk_slv
     - +16.0 / +25.1 ps
     - +16.8 / +17.7 ps
   * - Clock-gate enables, worst setup / hold
     - not reported
     - +159.9 / +71.5 ps
   * - Insertion at SS, latest flop, clk_dsp / clk_slv / clk_orx
     - 316.6 / 401.9 / 201.4 ps
     - 335.9 / 421.5 / 207.1 ps (limits 380 / 450 / 380)
   * - Insertion at SS, latest register-file pin, clk_dsp / clk_slv
     - 286.4 / 386.2 ps
     - 331.2 / 414.5 ps
   * - Skew at SS, clk_dsp / clk_slv / clk_orx
     - 38.0 / 24.3 / 7.8 ps
     - 37.6 / 26.3 / 9.8 ps (limit 60)
   * - Hold buffers
     - 1.45% (218.0 um2)
     - 2.28% (346.1 um2)
   * - Standard-cell area (sign-off), cells placed with spares
     - 15,278 um2, 103,030
     - 15,403 um2, 104,915
   * - Start utilization
     - 66.58%
     - 66.59%
   * - Signal wire
     - 616,227 um
     - 647,443 um
   * - Static IR drop (estimate)
     - 1.02%
     - 0.52%
   * - Mutants, coverage
     - 29 of 30, 19 of 20; 99.3%, 98.0%
     - 29 of 30, 19 of 20; 99.3%, 97.8%

Power by unit, in mW, with the register files' Liberty power and the
assumed array power (4.0 mW for each 128x64, 2.5 mW for each 64x64) in
u_capture and u_gram_store:

.. list-table::
   :header-rows: 1

   * - Unit
     - Workload 1.2
     - Workload 2.0
     - learn_basic 1.2
     - learn_basic 2.0
   * - u_capture
     - 56.74
     - 28.16
     - 62.78
     - 31.51
   * - u_gram_store
     - 21.15
     - 21.15
     - 51.70
     - 51.70
   * - u_apply
     - 21.46
     - 21.69
     - 11.77
     - 11.87
   * - u_tx_basis, u_tx_xbar
     - 10.24
     - 10.38
     - 10.38
     - 10.51
   * - u_orx_align, u_orx_basis, u_orx_xbar
     - 4.57
     - 0.06
     - 12.78
     - 1.41
   * - u_config
     - 4.41
     - 1.16
     - 4.35
     - 1.17
   * - u_orx_fifo
     - 0.92
     - 0.99
     - 1.41
     - 1.51
   * - u_gram, u_solver
     - 0.04
     - 0.04
     - 3.62
     - 3.61
   * - clock tree
     - 9.04
     - 5.19
     - 10.24
     - 6.25
   * - other
     - 0.76
     - 0.87
     - 0.77
     - 0.87
   * - total
     - 129.31
     - 89.69
     - 169.78
     - 120.40

The own measurement assigns cells without a unit in their name to the
unit of most of their loads, so these columns differ from a split by
name. Its workload totals lie 0.5% above the sign-off figures, all of it
in switching power.

Power report lines
~~~~~~~~~~~~~~~~~~

::

   R17  figures: power_mw=128.642 internal 62.73 switching 19.92 leakage 1.99 clock 8.80 sequential 28.37 macro 73.62
   R23  figures: power_mw=89.126  internal 26.22 switching 16.88 leakage 2.03 clock 5.11 sequential 19.06 macro 47.82
   power workload: 129.31 mW (Liberty 85.31 mW with macros 29.61, assumed macro arrays 44.00; registers 28.51, clock gates 0.00, clock buffers 9.05, other cells 18.15)
   power workload: 89.69 mW (Liberty 45.69 mW with macros 3.82, assumed macro arrays 44.00; registers 19.21, clock gates 0.04, clock buffers 5.20, other cells 17.41)
   power learn_basic: 169.78 mW (Liberty 125.78 mW with macros 65.20, assumed macro arrays 44.00; registers 31.96, clock gates 0.01, clock buffers 10.25, other cells 18.36)
   power learn_basic: 120.40 mW (Liberty 76.40 mW with macros 37.68, assumed macro arrays 44.00; registers 19.33, clock gates 0.07, clock buffers 6.26, other cells 13.07)

Setup at SS is 1.0 ps below release 1.2's and func hold at FF 2.2 ps
above, both within the 5 ps that the change allows. clk_slv has 28.5 ps of
insertion left, against 48.1 ps in 1.2 measured the same way: the gate
stage took 19.6 ps. Hold into the clk_slv register files fell by 7.4 ps,
since their read clocks now pass a second gate fed beside the macro.
