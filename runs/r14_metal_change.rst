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
