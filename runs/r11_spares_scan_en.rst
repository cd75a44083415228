R11 to R13: spare cells and the scan_en tree
============================================

Release 1.1 adds spare-cell islands for metal-only changes and times
scan_en in shift mode (Crestone-DPD specification, sections Scan and Spare
cells). The RTL and the outline stay as frozen for release 1.0; the
synthesized netlist is byte-identical to release 1.0's (91,649 cells).

Intermediate failures
---------------------

Shift mode of release 1.0 held scan_en at 1 by case analysis, so no path
from the port was timed. With the case analysis dropped and scan_en given
the scan input budget (0 to 1,000 ps against the mean scan_clk arrival),
the 1.0 layout of run R09 missed hold at one SE pin that the port drove
through repair chains, ``u_apply/products_q[1520]$_DFF_P_/SE``: -48.3 ps at
SS, -37.4 ps at TT and -33.8 ps at FF. Every clock gate's test enable held,
the worst by +248.6 ps at FF.

A first scan_en tree, built in the placement stage before the
timing-driven placement, was gone from the placed netlist: the placement's
repairs had replaced it by chains of buffers, up to about 900 ps long. The
port's net is now kept from those repairs (dont_touch) and the tree is
built after them (flow/scan_enable.tcl), and the later stages repair it
like any other net.

R11: first layout with the spares
---------------------------------

Built from the working tree that became commit b5ff38b; the committed
flow/spares.tcl differs from it by one test on special nets that selected
no cell, and R12 rebuilt the same figures. ``signoff run --only
logic,timing,gatesim,placement`` gave SIGNOFF PARTIAL with all 15 checks of
those groups passed: setup +24.5 ps, hold +7.0 ps, 15,278 um2 of standard
cells with the spares.

R12: make signoff from a clean checkout
---------------------------------------

A clean clone of commit d21de83 with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``. It gave SIGNOFF PASS, 28
checks passed, not applicable: frozen, antenna, rebuilt, levels, faults,
record; the lock compared. The own checks then passed: clocks with 0
misses, hold (no failing endpoint, share 1.45%), cells (0 misses), scan
shift (SCAN PASS), four-state reset (RESET PASS) and crossing sources.
``make check-floorplan`` on the same build passed at the floorplan, place
and final stages: 103 islands of 103 sites, every register within 11.1 um
of one (limit 12.0), 111,079 routed signal nets on M2 to M7.

Closing lines::

  PASS  gatesim      24 of 24 items passed, 2654 s
  PASS  drc          3 of 3 items passed, 2767 s
  PASS  mutants      2 of 2 items passed, 3052 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crestone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

Release 1.0 figures are those of R08 and R09 (one final netlist); release
1.1 figures are those of R12. Slacks and skews are in ps, at SS unless
named; setup and hold come from the sign-off slack check, skew and
insertion (latest sink) from ``make check-clocks``, the cell and buffer
figures from ``make check-cells`` and ``make check-hold``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Design cells, besides the spares
     - 101,377
     - 101,485
   * - Spare cells
     - none
     - 1,545 in 103 islands, 192.2 um2 (1.26%)
   * - Standard-cell area, design cells
     - 15,075.0 um2
     - 15,085.9 um2
   * - Start utilization (frozen outline)
     - 66.58%
     - 66.58%
   * - Final utilization, flow report (with the spares)
     - 18,752 um2, 70%
     - 18,955 um2, 71%
   * - Setup, worst (func, SS)
     - +21.7
     - +24.5
   * - Hold func, SS / TT / FF
     - +22.7 / +16.1 / +9.7 (worst of both modes)
     - +23.3 / +16.5 / +7.0
   * - Hold shift, SS / TT / FF
     - +22.7 / +16.1 / +9.7 (worst of both modes)
     - +23.3 / +16.5 / +9.6
   * - scan_en setup and hold, SS / TT / FF
     - not timed
     - +2,821.9 / +3,180.3 / +3,380.0 and +98.9 / +72.1 / +50.8
   * - Skew, clk_dsp / clk_slv / clk_orx
     - 40.4 / 37.6 / 6.3
     - 35.4 / 35.6 / 8.5
   * - Insertion, clk_dsp / clk_slv / clk_orx
     - 309.5 / 388.3 / 187.0
     - 312.3 / 401.0 / 199.1
   * - Hold buffers
     - 3,199, 191.2 um2, 1.27%
     - 3,625, 218.0 um2, 1.45%
   * - SLVT share of design cells
     - 12.41%
     - 13.01%
   * - Timed endpoints, sign-off
     - 63,697
     - 79,082
   * - Power (TT workload), IR drop (estimates)
     - 127.4 mW, 1.02%
     - 128.6 mW, 1.02%

The worst hold at FF is now at a port, ``orx_data[28]`` into
``u_orx_fifo/input_data_q[28]``, +7.0 ps in the sign-off check and +9.2 ps in
the own hold check, which reads the same path 2.2 ps more kindly. The
scan_en figures come from ``make integration-figures``: 945 buffers and
inverters in up to 10 levels from the port to 15,382 SE pins and 3 clock
gates' test enables, with at most 230.8 ps of transition at a load at SS.
The timed endpoints rose by the SE pins that shift mode now times.

The sign-off RTL comparison again left compare points of the products to
20,000 random cycles, 3,420 of 48,234 in R12 against 3,417 in R09.

R13: release run
----------------

``make views`` from a second clean checkout of a later commit (which
changed no flow input) on the R12 build folder wrote the GDS again, since
its rule then went by file date and the checkout's files were newer. The
release run that had started on that build was stopped and started again
once the views were written, and the GDS rule now has an input hash like
every stage. The rewritten GDS differs from R12's only in its date records
(BGNLIB and BGNSTR), which we read record by record, and two GDS written
from the same DEF one after the other were byte-identical.

The release run, ``signoff run signoff/crestone_dpd.toml --release -j 4``
in the R12 checkout with its own output folder, then passed with nothing
open. Its record check compared the 16 figures with runs/signoff.csv.
Closing lines::

  PASS  drc          3 of 3 items passed, 2511 s
  PASS  mutants      2 of 2 items passed, 2731 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS crestone_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From the same build, ``make views`` wrote every hand-off view and read each
back (worst hold +17.4 ps at TT in both modes through the hand-off SDC),
``make integration-figures`` and ``make hold-report RUN=R12`` renewed the
integration figures and the hold report, and ``make equiv`` passed the
proof and its bad case.

Not checked
-----------

- No metal-only change has been tried with the spares, so the procedure in
  the integration notes has not been run.
- The DRC deck of the sign-off command ran on 59 of the die's 294 windows
  in R12 and R13; the other windows were not checked by these runs.
