R14 to R15: the metal-only change of release 1.2
===============================================

Release 1.2 adds STATUS bit 8 (TX_CLIPPED) and version 2 in PARAM as a
metal-only change of the R12 database (specification, section Release 1.2
change). The patched RTL was synthesized on its own. It adds two
registers, u_apply/clip_out and u_config/status[8], and changes the
cones of page_value_q[8] and page_value_q[9]. The cones were mapped by hand
onto eleven spares of islands 33, 44 and 45 and onto existing nets that
carry the same functions, each found by evaluating its cone in the R12
netlist. The metal-only stage (flow/metal_route.tcl, metal_splice.py and
metal_final.tcl) makes every other net a special net with fixed wiring,
routes the changed nets on M2 to M5 and splices their wiring into the R12
DEF. Both trials ran the stage by hand from the R12 DEF at commit 50e8dd5
with the scripts of 043d0b2, and judged the result with a trial sign-off
configuration that includes the locked limits and a [frozen] table.

R14: M6 and M7 changed
----------------------

The first connection list took the reset from net3092, the offset
decodes from net2341 and _046135_. Routing took 1.5 minutes and ended with
0 violations, 558 um of new wire and 23 nets rerouted. The frozen check
failed:

::

   fail layer/M6: 3 changes: _046135_ (VIA56 gone from 111.996 46.864),
     net2341 (VIA56 gone from 83.58 57.808), net3092 (VIA56 gone from 70.716 57.744)
   fail layer/M7: 1 changes: net3092 (VIA67 gone from 70.736 57.744)
   fail layer/V6: 1 changes: net3092 (VIA67 gone from 70.736 57.744)

A rerouted net loses all its old wiring, and these three had M6 and M7
segments in 1.1, which the routing on M2 to M5 could not put back. The
fix was in the choice of nets, not in the routing: the reset and both
decodes are buffered into many copies, and the copies net4293, net2342 and
net2345 carry the same functions with 1.1 wiring on M2 to M5 only. That
trial's frozen table named M6, M7 and V6 only, so V5 was not compared in
it.

R15: the change as released
---------------------------

With those three nets the stage again routed without violation and kept
23 nets rerouted. The trial sign-off passed every check that it ran:
frozen (14 of 14, with M6 to M9 and V5 to V8 held), equiv (6 of 6
against the patched synthesis, the two spare flops matched to clip_out
and status[8]), rtl (7 of 7), structure, crossings, placement, routing,
grid, power, IR drop, DRC, LVS and every timing check. The bench,
coverage, mutants and gate simulation waited for the bench patch, and the
lock and record for the release configuration.

::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23
   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

The stage's own report (the flow's extraction) gave these slacks on the
new branches. The worst path through each rerouted net stayed positive,
the lowest being clear_cmd to the COMMITS counter, which fell from 95 to
51.7 ps at SS because net7317 now also runs to island 44.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, ps
     - Hold at FF, ps
   * - clip_out (spare_33_sdfhx1_0)
     - +154.6
     - +92.5
   * - status[8] (spare_44_sdfhx1_0)
     - +292.1
     - +76.0
   * - page_value_q[8]
     - +51.0 (+127.5 in 1.1)
     - +50.7
   * - page_value_q[9]
     - +63.6 (+133.3 in 1.1)
     - +96.2

Before and after, as the sign-off command measured them:

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 (1.1)
     - R15 (change)
   * - Setup, worst (func, SS)
     - +24.5 ps
     - +24.5 ps
   * - Hold, func, SS / TT / FF
     - +23.3 / +16.5 / +7.0 ps
     - +23.3 / +16.5 / +7.0 ps
   * - Hold, shift, SS / TT / FF
     - +23.3 / +16.5 / +9.6 ps
     - +23.3 / +16.5 / +9.6 ps
   * - Power (workload, TT), IR drop
     - 128.6 mW, 1.02%
     - 128.6 mW, 1.02%
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 23 (bound 23)
   * - Spares used, free (tie cells apart)
     - 0, 1,442
     - 11, 1,431
   * - Router and deck violations
     - 0
     - 0

The layer-by-layer comparison of the R12 GDS with the R15 GDS found 8
changed masks (V1, M2, V2, M3, V3, M4, V4, M5). M1 was drawn again under
the new VIA12s with the same merged geometry, and every base layer, M6,
M7, V5 and V6 are unchanged.

Hold needed no repair. The shortest new path, status[8] through one
OAI21 into page_value_q[8], holds by 50.7 ps at FF, which answers the
review's doubt about it (design review, item E4).

R16: recording the change's figures
-----------------------------------

The change's configuration, signoff/crestone_dpd_eco1.toml, had no rows
in runs/signoff.csv. Two partial runs with --record on the working build
at commit 4c2ef8f wrote them: every check but the function group
(24 passed), then bench, coverage, mutants and gate simulation (4 passed).
Mutants caught 29 of 30 and 19 of 20, with the two survivors of release
1.1, and coverage reached 99.25% of lines and 97.96% of branches on the
patched RTL. The default draw of mutants contains none of the new logic,
so 37 mutants of it were planted by hand in a copy of the patched RTL and
run through all twelve bench runs: 36 failed a run, several only the clip
run. The survivor ignores bit 21 of the shifted sum, which no input can
reach at K = 8, since the shifted sum stays within +-2^20.

R17: make signoff of the change from a clean checkout
-----------------------------------------------------

``make signoff SIGNOFF_LAYOUTS=eco1 SIGNOFF_FLAGS=--record`` ran in a
clean clone of bcf966f with an empty build. It rebuilt the 1.1 layout,
whose final DEF is byte-identical to that of R12, patched and synthesized
the sources, and ran the metal-only stage, whose DEF is byte-identical to
that of R15. The sign-off gave SIGNOFF PASS, 29 checks passed and the
lock compared, and added the row tx_latency_spread_cycles, which the
partial runs of R16 could not give.

::

   PASS  frozen       14 of 14 items passed
   PASS  goals        10 of 10 items passed
   figures: ... setup_slack_ns=0.024537 hold_slack_ns=0.007013 tx_latency_spread_cycles=0
   SIGNOFF PASS crestone_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed: clocks (0 misses), hold (share 1.44%), cells (SLVT
13.01%, 1,534 free spares), scan shift, four-state reset, crossing
sources and the floorplan check at all three stages. The mask comparison
failed, because the change's build had made the 1.1 DEF but not the 1.1
GDS:

::

   compare_masks: error: cannot read build/final/crestone_dpd.gds: no such file

Commit 1b15935 makes the 1.1 GDS a prerequisite of the change's
sign-off. With that Makefile, the 1.1 GDS was built in the same clone and
``make compare-masks ECO=eco1`` was run on the R17 build.

Clock figures of the own check against R12 (SS):

.. list-table::
   :header-rows: 1

   * - Domain
     - R12 insertion, skew
     - R17 insertion, skew
     - 1.1 DEF extracted as the change
   * - clk_dsp
     - 312.3, 35.4 ps
     - 317.9, 37.1 ps
     - 317.9, 37.1 ps
   * - clk_slv
     - 401.0, 35.6 ps
     - 406.0, 35.8 ps
     - 406.0, 35.8 ps
   * - clk_orx
     - 199.1, 8.5 ps
     - 202.5, 9.2 ps
     - 202.5, 9.2 ps

The change's SPEF is extracted from its DEF, release 1.1's by its final
stage from the database. The last column is the unchanged 1.1 DEF read
and extracted by the same commands as the change (func, SS only), so the
difference is the extraction input, not the tree. The sign-off command's
own extraction gives clock arrivals of R12 and R15 within 0.03 ps.

On the R17 build with 1b15935, the mask comparison read the two GDS files
in 29 s:

::

   redrawn, same geometry: 19/0 M1 drawing
   masks changed: 8 of 39 layers: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing,
     30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing

``make views ECO=eco1`` and ``make hold-report ECO=eco1 RUN=R17`` ran on
the same build. Every view was read back (six timing models of 204 pins,
the LEF with 81% of each supply pin free of M7, the netlist with each
mode's SDC and the SPEF, worst hold 17.0 ps at TT, and the GDS), and the
hold report (doc/hold_report_eco1.rst) finds no failing endpoint and a
hold-buffer share of 1.44%.

Not run: the sign-off of release 1.1 at this commit (its design, scripts
and layout are unchanged, and R12 and R13 stand for it), and the whole make signoff in a single call, which was
split by SIGNOFF_LAYOUTS to fit the time of the release.

CI: ``.ci/run`` on a fresh clone of 9bddab3, with HOME unset, passed all
8 steps in about 27 minutes (ci-function 211 s, ci-eco1 235 s, final
295 s, ci-early 285 s, check-floorplan 3 s, check-floorplan-bad 2 s,
ci-layout 378 s, equiv 209 s).

R18: the release run
--------------------

``signoff run signoff/crestone_dpd_eco1.toml --release`` on the R17 build
compared the figures with the rows that R16 and R17 recorded:

::

   PASS  frozen       14 of 14 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crestone_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
