K = 4 derivative: physical plan
===============================

crestone_dpd_k4 is the RTL of release 3.0 elaborated at K = 4 with the
define CRESTONE_DPD_K4. It keeps every port, pin edge and pin order, clock,
mode and timing target of crestone_dpd, and is hardened flat by the same
flow in ASAP7. Synthesis gives 55,939 cells (13.9% SLVT) and eight register
files, half of the 14 of the K = 8 part.

The part is built with ``make k4-TARGET`` (or ``DESIGN=crestone_dpd_k4``),
which takes the define, the design file design_k4.json, the pin table
flow/pins_k4.csv, the sign-off configuration signoff/crestone_dpd_k4.toml
and the build folder build/k4. Every other target, ``make signoff`` among
them, still builds and judges crestone_dpd in build/.

Data flow
---------

The placement follows what the K = 4 part moves, not the K = 8 floorplan
scaled down:

- The TX path (basis generator, crossbar, apply array, output register) is
  the bulk of the logic and runs west to east across the south, from the
  tx_in pins on the west edge to the tx_out pins on the east edge.
- The ORx stream enters at the north edge between the two macro groups,
  passes u_orx_fifo and the aligner, and is written by u_capture into the
  delay, history and target RAMs.
- u_gram reads the history and target RAMs on clk_slv and keeps its sums in
  the Gram RAMs, two per lane. The solver reads the Gram RAMs and sends
  coefficients south to the apply array.

Every macro therefore stands along the north edge, which leaves the south
two thirds of the core free for the TX path, and the capture RAMs and
the Gram lanes stand on either side of the ORx pins.

Macros
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
   * - u_capture/u_delay_ram
     - fakeregfile_128x64
     - 18.232, 75.744
     - R0
   * - u_capture/u_history_ram[0]
     - fakeregfile_128x64
     - 26.592, 75.744
     - MY
   * - u_capture/u_history_ram[1]
     - fakeregfile_128x64
     - 49.912, 75.744
     - R0
   * - u_capture/u_target_ram
     - fakeregfile_128x64
     - 58.272, 75.744
     - MY
   * - u_gram_store/u_gram_ram[0]
     - fakeregfile_64x64
     - 100.560, 81.312
     - MY
   * - u_gram_store/u_gram_ram[1]
     - fakeregfile_64x64
     - 123.928, 81.312
     - R0
   * - u_gram_store/u_gram_ram[2]
     - fakeregfile_64x64
     - 132.288, 81.312
     - MY
   * - u_gram_store/u_gram_ram[3]
     - fakeregfile_64x64
     - 155.656, 81.312
     - R0

- The four 128x64 RAMs form two back-to-back pairs in the north-west,
  flush with the north core edge. The register file pins are all on one
  face, so the first RAM of a pair stays R0 (pins west) and the second is
  mirrored (pins east), and each pair's west face looks into a 15 um
  channel of logic. The delay RAM and history RAM 0 are the western
  pair, history RAM 1 and the target RAM the eastern pair, nearest u_gram.
- The four 64x64 RAMs stand in one row in the north-east corner, flush with
  the north and east core edges. Lane 1 (RAMs 2 and 3) is at the east edge
  and lane 0 (RAMs 0 and 1) west of it. The two RAMs of a lane face each
  other across a 15 um channel, where the lane's read and write logic sits.
  K = 8 needs two such rows; at K = 4 a second row would only push the
  Gram RAMs 30 um further south on the east side, towards the tx_out pins.
- Every macro has a 2 um halo. The four channels carry soft placement
  blockages, so that logic does not crowd the pin faces, and rows shorter
  than 14 um beside a macro are cut (they would get no tap cell).
- The ORx pins take the stretch of north edge between the capture pair
  and the Gram row, 68.6 to 98.6 um, clear of both halos.

The floorplan script finds the macros by their names and lays them out
from the core edges: capture RAMs in pairs from the west, Gram RAMs in rows
of up to two lanes from the east, one row per two lanes. The same script
places the K = 8 macros exactly where release 3.0 has them.

Outline
-------

We sized the outline as at the release 3.0 RTL freeze (Crestone-DPD
specification, section RTL freeze), from the scan netlist of the floorplan
stage (after the flop swap), measured with ``make k4-area-report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - crestone_dpd_k4
     - crestone_dpd (release 3.0)
   * - Standard cells of the scan netlist
     - 9,314.1 um2 (55,931 cells, 11,460 scan flops)
     - 13,463 um2
   * - Macros
     - 4 x 280.9 + 4 x 234.1 = 2,060.0 um2
     - 3,558 um2
   * - Core needed at 66%
     - (9,314.1 + 2,060.0) / 0.66 = 17,233 um2
     - 25,790 um2
   * - Core on the site and row grid
     - 2,978 sites by 397 rows, 160.812 by 107.190 um (17,237 um2)
     - 3,645 sites by 486 rows, 196.83 by 131.22 um
   * - Die, with margins of 3.24 and 2.16 um
     - 167.292 by 111.510 um (18,655 um2)
     - 203.31 by 135.54 um (27,557 um2)
   * - Starting utilization
     - 65.98%
     - 65.90%
   * - Outline ratio (core)
     - 1.5003
     - 1.5000

A 3:2 core of 17,233 um2 is 160.78 by 107.19 um. The row height of
0.270 um gives 397 rows, and the site width of 0.054 um 2,978 sites. An
even row count would give an exact 3:2 at 7.5 sites a row, but the two
nearest, 396 and 398 rows, give 66.33% and 65.66%, both further from the
target than the 1.5003 ratio costs. The die is 32% smaller than
that of crestone_dpd. The floorplan check holds it to 18,700 um2.

The RTL of the derivative is frozen at commit e3572cc, whose scan
netlist these figures measure, so the outline is fixed and kept whatever
later netlists measure (Crestone-DPD specification, section RTL freeze).

Pins
----

Every pin keeps its edge, layer and order of release 3.0. The table
flow/pins_k4.csv is generated by scripts/pin_table.py from the release 1.x
table for the K = 4 die, with the north pins held to the ORx stretch that
the floorplan log reports. Positions are measured from the west end for
north and south pins and from the south end for west and east pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - West
     - tx_in_data[31:0], tx_in_valid, tx_in_flag
     - M4
     - 29.7 to 40.2
   * - East
     - tx_out_data[31:0], tx_out_valid, tx_out_flag
     - M4
     - 45.1 to 53.7
   * - North
     - orx_data[95:0], orx_valid
     - M5
     - 68.7 to 98.5
   * - South
     - clk_dsp, clk_orx, scan_clk, rst_dsp_n, rst_orx_n, scan_mode, scan_en
     - M5
     - 75.4 to 81.5
   * - South
     - scan_out[15:0]
     - M5
     - 79.6 to 83.8
   * - South
     - scan_in[0], scan_in[10]
     - M5
     - 0.6 and 0.8
   * - South
     - scan_in[15:11], scan_in[9:1]
     - M5
     - 164.4 to 166.9

The 97 ORx pins have 29.9 um of edge against 34.3 um at K = 8, so
pin_table.py closes their larger gaps in proportion. No two pins are
closer than the 0.192 um of release 1.x.

Power grid
----------

The grid is that of crestone_dpd, derived for the K = 4 core: M1 and M2
rails, M5 straps across the core and over the macros' M4 supply stripes,
and M6 straps fed from the top-layer pins. Each strap layer takes a whole
number of pitches near 5.4 um with equal end gaps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width and spacing (um)
     - Pairs
     - Pitch (um)
   * - M5
     - 0.120, 0.072
     - 31
     - 5.334
   * - M6
     - 0.288, 0.096
     - 21
     - 5.289

Every macro has at least one M5 strap of each net over its M4 stripes
(floorplan check). The static drop must stay within 2% per rail with 4 mW
per 128x64 RAM and 2.5 mW per 64x64 RAM, 26 mW of macro power in all.

Clock tree and gates
--------------------

The clock tree step is that of crestone_dpd. The gates are moved to the
middle of their registers, macro clock pins are taken off the flop trees
and get a BUFx12 or their own gate beside the pin edge, clocked about 25 ps
ahead of their leaf flops, and the trees use BUFx16f roots and BUFx12 and
BUFx8 with M5 clock wires. One step was added for the derivative: a clock
gate with a tree of its own that the builder hung above its sibling gates
is moved down to their level (section First layout). The limits are those
of crestone_dpd.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion SS / TT / FF (ps)
     - Insertion limit (ps)
     - Skew at SS (ps)
   * - clk_dsp
     - 8,219
     - 296.3 / 210.2 / 162.0
     - 380
     - 53.8
   * - clk_slv
     - 2,508
     - 428.6 / 305.3 / 239.1
     - 450
     - 36.5
   * - clk_orx
     - 897
     - 227.7 / 162.2 / 125.8
     - 380
     - 7.3

The figures are those of the own clock check on the sign-off extraction,
with macros and spare flops among the sinks. Each limit holds at every
corner, and the skew limit is 60 ps in every domain. clk_slv keeps 21 ps
of its 450 ps at SS, and clk_dsp 6 ps of its 60 ps of skew, so these two
are the ones to watch at the RTL freeze.

Release 4.0 traced both margins to the tree (run record R42). clk_slv
lost its 15 ps below the solver and Gram gates: nested gates with two
buffer levels behind them hung on shared leaf buffers, and u_gram_cg drove
four tree buffers itself. The clock-tree stage now gives such gates a feed
and a root buffer of their own, which brought clk_slv to 411.0 ps and
31.4 ps of skew at SS and leaves crestone_dpd unchanged. clk_dsp has the
shape of crestone_dpd's tree and keeps 53.0 ps of skew, since every change
we saw there would also move crestone_dpd.

Spare cells
-----------

The derivative carries the share of crestone_dpd, 1,545 spare cells for
81,888 synthesized cells (1.89%). For 55,939 cells that is 1,055 cells, and
whole islands of 15 cells (the set and its tie) give 70 islands of 1,050
cells (1.88%). The island set and the rules are those of the Crestone-DPD
specification, section Spare cells. The islands stand on a grid of 10 by 8
over the core (steps 16.08 by 13.40 um), moved out of the macro halos into
the channels and along the macro row, with every register within 12 um of
an island centre (11.7 um at the farthest).

Scan
----

All 11,460 functional flops are swapped for scan flops on the floorplan and
stitched by location after global placement into 16 chains, as in
crestone_dpd. The clk_orx flops keep a chain of their own (885 flops), and
the other 15 chains have 705 flops each, with one lockup latch where a
chain passes from one clock tree to another. No chain ends on a
synchronizer's first stage.

First layout
------------

The first layout was built from the synthesized netlist of the current RTL
(``make k4-final``) in a build folder of its own. Slack is the flow's own
at SS in the func mode, worst per clock, and the hold buffer count takes
every instance that a repair named hold or of a hold buffer cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_dsp (ps)
     - clk_slv (ps)
     - clk_orx (ps)
     - Cells
     - Hold buffers
     - Utilization
   * - Placement
     - -11.4 (TNS -72.7)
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
   * - Extracted, after the ECO
     - 21.8
     - 52.2
     - 714.2
     - 65,193
     - 3,886
     - 71.1%

- At placement the worst path is the apply array's sum of the si lanes
  (u_apply/si_lane_q to u_apply/si_group_q, 13 cells of which 5 are
  majority and full adders), 11.4 ps short at SS with scan flops, clock
  gates, derates and uncertainty in. That is inside the 34 ps (5% of the
  clk_dsp period) that placement may miss by, so no path needed a fix and
  no RTL change is proposed.
- The global route of the routing stage leaves 20 tracks of overflow on as
  many edges after the congestion iterations (6 at K = 8), and 2 after the
  repairs. The tightest spot lies over Gram RAM 2 (118% of what detailed
  routing can fill), as it lies over a Gram RAM at K = 8. Detailed routing
  ends with no fault.
- The 3,886 hold buffers are 6.0% of the cells and 2.33% of the cell area
  (232.5 um2), against the 7% limit. Most were added at the clock tree
  stage (1,762) and on the global routes (1,285).
- Shift mode has at least 2.2 ns of setup slack and 24.2 ps of hold slack
  at SS. The SLVT share is 15.8% of the final cells.

The sign-off checks slack, electrical, clocks and routing pass on this
layout (``signoff run signoff/crestone_dpd_k4.toml --only
slack,electrical,clocks,routing``). The other checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slack SS / TT / FF (ps)
     - Hold slack SS / TT / FF (ps)
   * - func
     - 27.0 / 60.4 / 67.6
     - 23.3 / 15.8 / 9.6
   * - shift
     - 2,197 / 2,267 / 2,307
     - 23.3 / 15.8 / 9.6

Signals use 366 mm of wire on M2 to M7 and none above.

Three faults of the flow were found and fixed on the way:

- The timing-driven placement rebuilt the nets of tx_in_data[8] and [10]
  around their input buffers, so both ports drove an AND2 directly, which
  sign-off fails. The placement stage now gives such a port its buffer
  back (two at K = 4, none at K = 8).
- After one of the runs the router stopped with 19 faults at the pin faces
  of the two mirrored 128x64 RAMs, where neighbouring pins take their vias
  on one M5 track. The routing stage now routes the nets named in the
  fault report again, which cleared them, and stops if any fault is left.
- The tree builder hung the gates of u_solver/u_coef_row[0], [1], [3] and
  u_solver/u_result_cg one level above their sibling gates in the solver's
  tree, so their registers were clocked 70 ps early and clk_slv skew read
  92.0 ps at SS. The clock tree stage now moves such a gate down to the
  level of its siblings, and the skew falls to 36.7 ps.

None of the three steps acts on crestone_dpd, whose DEFs of every stage
are identical to those of release 3.0.

Run time
--------

The derivative is laid out at 4 threads, in its sign-off build and in CI
alike. Until release 4.0 ``make k4-TARGET`` passed on the thread count of
crestone_dpd, so the builds of R35 and R40 ran at 8 threads; the 4-thread
build of CI (R38) gave the same final DEF byte for byte, so the layout does
not depend on the count. The flow from synthesis to GDS
then takes about 5 minutes, and ``make k4-signoff`` about 33 minutes with
the whole sign-off run (R35). In CI both parts run side by side within the
machine's 15 cores; all 18 steps took 19 min 10 s (R38), the longest being
the derivative's function checks (823 s, beside its flow) and each part's
flow followed by its routing and slack checks (about 14 minutes).
