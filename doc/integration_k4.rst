Integration notes of crestone_dpd_k4
====================================

crestone_dpd_k4 is the K = 4 derivative of Crestone-DPD, for transmit
chains whose power amplifiers need fewer kernels. It is placed in the
front-end SoC like crestone_dpd, once per transmit chain, and it has the
same ports, pin edges and order, clocks, modes, resets, register addresses,
port budgets and TX latency of 16 clk_dsp cycles. These notes give what
chip integration must take differently from crestone_dpd, and every layout
figure of the derivative. What is not given here is as in the Integration
notes of crestone_dpd (port budgets, resets, scan and capture rules, clock
gating for test, views), and the derivative is specified in the
Crestone-DPD specification, section Derivative crestone_dpd_k4.

The layout figures are those of run R44 (commit 1708391), the release
4.0 layout of the derivative that ``make k4-signoff`` rebuilt from a clean
checkout and signed off, and that R46 judged again with the release bars. They were measured on that layout with the same
commands as for crestone_dpd, run for the derivative, which read
build/k4/final as it stands:

- ``make k4-integration-figures``: outline, pins, supply straps, scan
  chains, the scan_en tree and the insertion delays by way of the clock
  check
- ``make k4-hold-report RUN=...``: the hold margins at the ports and
  macros (Hold report of crestone_dpd_k4)
- ``make k4-views``: the hand-off views, read back, and the free strap
  share
- the sign-off command's ir and power checks of signoff/crestone_dpd_k4.toml

What changes for the parent
---------------------------

- The cell is crestone_dpd_k4 in every view (GDS, LEF, Liberty, netlist,
  SPEF, SDC), and no view names crestone_dpd. Both parts can stand in one
  chip database.
- The outline is 167.292 by 111.510 um against 203.310 by 135.540 um. Every
  pin keeps its edge, layer and order, but every position changes, so the
  slot, the pin map and the LEF must be taken from the derivative's views.
- The parent's clocks must be balanced to the derivative's insertion
  delays, which differ from those of crestone_dpd (section Clocks).
- The scan chains are shorter (705 and 885 flops against 966, 967 and
  885), so shift patterns and the tester's chain map change (section
  Scan).
- Firmware reads K = 4 from PARAM and uses lanes 0 to 3. The Gram and
  solve times are shorter (section Registers).
- Power is 38% lower in the workload and drop is lower (section Power).

Outline and pins
----------------

The block is a hard macro of 167.292 by 111.510 um (18,655 um2). Its core
starts 3.24 um in from the west and east edges and 2.16 um in from the
south and north edges, as in crestone_dpd. Signals are routed on M2 to M7
inside the block, so the parent may route over it on M8 and M9 only.

The pins come from the table flow/pins_k4.csv, generated from the release
1.x table for the K = 4 die by the same generator as crestone_dpd's. The
floorplan check compares the layout with it, and the views' read-back
compares the LEF and every Liberty model with it. Positions are measured
along the edge, from the west end for north and south pins and from the
south end for west and east pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - crestone_dpd_k4 (um)
     - crestone_dpd (um)
   * - West
     - tx_in_data[31:0], tx_in_valid, tx_in_flag
     - M4
     - 29.7 to 40.2
     - 37.2 to 47.8
   * - East
     - tx_out_data[31:0], tx_out_valid, tx_out_flag
     - M4
     - 45.1 to 53.7
     - 55.7 to 64.4
   * - North
     - orx_data[95:0], orx_valid
     - M5
     - 68.7 to 98.5
     - 100.3 to 134.6
   * - South
     - clk_dsp, clk_orx, scan_clk, rst_dsp_n, rst_orx_n, scan_mode, scan_en
     - M5
     - 75.4 to 81.5
     - 91.6 to 98.6
   * - South
     - scan_out[15:0]
     - M5
     - 79.6 to 83.8
     - 96.7 to 100.9
   * - South
     - scan_in[0], scan_in[10]
     - M5
     - 0.6 and 0.8
     - 0.7 and 0.9
   * - South
     - scan_in[15:11], scan_in[9:1]
     - M5
     - 164.4 to 166.9
     - 200.0 to 202.5

The 97 ORx pins have 29.9 um of the north edge against 34.3 um, so their
larger gaps are closed in proportion; no two pins are closer than 0.192 um,
as in crestone_dpd. The per-bit positions are in
build/k4/reports/integration/pins.csv after ``make k4-integration-figures``.

Macros
------

The derivative has eight register-file macros against fourteen. They have
no layout in the kit, so their cells in the GDS hold no shapes, and the
parent's GDS merge must not expect any.

.. list-table::
   :header-rows: 1

   * - Macro
     - Cell
     - Lower left corner (um), orientation
     - Assumed array power (mW)
   * - u_capture/u_delay_ram/u_macro
     - fakeregfile_128x64
     - 18.232, 75.744, N
     - 4.0
   * - u_capture/u_history_ram[0].u_sram/u_macro
     - fakeregfile_128x64
     - 26.592, 75.744, FN
     - 4.0
   * - u_capture/u_history_ram[1].u_sram/u_macro
     - fakeregfile_128x64
     - 49.912, 75.744, N
     - 4.0
   * - u_capture/u_target_ram/u_macro
     - fakeregfile_128x64
     - 58.272, 75.744, FN
     - 4.0
   * - u_gram_store/u_gram_ram[0].u_sram/u_macro
     - fakeregfile_64x64
     - 100.560, 81.312, FN
     - 2.5
   * - u_gram_store/u_gram_ram[1].u_sram/u_macro
     - fakeregfile_64x64
     - 123.928, 81.312, N
     - 2.5
   * - u_gram_store/u_gram_ram[2].u_sram/u_macro
     - fakeregfile_64x64
     - 132.288, 81.312, FN
     - 2.5
   * - u_gram_store/u_gram_ram[3].u_sram/u_macro
     - fakeregfile_64x64
     - 155.656, 81.312, N
     - 2.5

All eight stand flush with the north core edge, the capture RAMs in
back-to-back pairs west of the ORx pins and the Gram RAMs in one row of
two lanes in the north-east. Their timing rests on the kit's typical-only
Liberty views (fakeregfile_128x64.lib and fakeregfile_64x64.lib), used at
every corner with a 10% derate each way, and their array power is the
assumed figure above, 26 mW in all against 44 mW in crestone_dpd.

Power grid
----------

The block has one supply, VDD, and one ground, VSS. Their pins are the
21 M6 straps of each net (25 in crestone_dpd), 0.288 um wide at a pitch of
5.289 um (5.408 um), across the whole core width. M7 carries signals above
them, so the parent connects from M8 through the gaps in M7. The abstract
keeps those gaps, and 85% of the strap length has no M7 obstruction above
it (74% in crestone_dpd; read back by ``make k4-views``).

Inside the block, 31 pairs of M5 straps of 0.12 um at a pitch of 5.334 um
cross the macros' M4 supply stripes. Every macro has at least one M5 strap
and six M6 straps of each net above it
(build/k4/reports/integration/supply.csv), so the parent has nothing to
connect at the macros.

Clocks
------

The clocks are driven as for crestone_dpd: clk_dsp and clk_orx at the
block's ports, clk_slv divided from clk_dsp inside, and scan_clk in place
of all three at the root muxes while scan_mode is high. The port budgets
count from the mean clock arrival at the block's registers, so the parent
should deliver its own clock to the registers that face the block at the
block's mean insertion delay of that domain:

.. list-table::
   :header-rows: 1

   * - Domain
     - Port
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - crestone_dpd, SS (ps)
   * - clk_dsp
     - clk_dsp
     - 275.8 (244.0 to 297.0)
     - 195.5 (172.7 to 210.9)
     - 150.4 (132.5 to 162.5)
     - 296.8
   * - clk_slv
     - clk_dsp
     - 399.3 (379.6 to 411.0)
     - 284.8 (272.4 to 292.0)
     - 220.7 (211.9 to 226.7)
     - 391.1
   * - clk_orx
     - clk_orx
     - 224.5 (219.6 to 226.8)
     - 159.1 (155.3 to 161.5)
     - 122.7 (118.9 to 125.2)
     - 195.1
   * - scan_clk, shift mode, at the clk_dsp registers
     - scan_clk
     - 282.6 (250.7 to 303.7)
     - 200.8 (178.0 to 216.2)
     - 155.2 (137.3 to 167.2)
     - 301.0

Each entry is the mean over the domain's flop and latch clock pins and its
register-file clock pins, with the earliest and latest in parentheses,
from the clock check of the release layout (``make k4-check-clocks``,
build/k4/reports/clocks.csv). Skew over every sink at SS is 53.0 ps in
clk_dsp, 31.4 ps in clk_slv and 7.2 ps in clk_orx, against 60 ps. clk_slv
counts from the clk_dsp port. The clk_dsp tree arrives 21 ps earlier than
in crestone_dpd, the clk_slv tree 8 ps later and the clk_orx tree 29 ps
later, so a parent built for crestone_dpd must be balanced again. The
clk_dsp insertion delay also sets the rst_dsp_n release window, which the
Crestone-DPD interface (Resets) gives for each part. In shift mode the
three trees hang from scan_clk unbalanced to one another (212.7 to 320.8
ps at SS over every sink), which the lockup latch of the one chain that
changes trees allows.

The derivative has 90 clock gates against 114, because the load gates of
the host lanes and solver rows and the history RAM gates come one to a
lane, row or RAM. Their rules for test and
function are those of crestone_dpd. The clock check times every enable at
every corner in both modes: worst setup +88.1 ps (func, SS) and hold +61.8 ps (func, FF)
(build/k4/reports/clock_gates.csv).

Scan
----

The block has 16 chains from scan_in[i] to scan_out[i], stitched by
location as in crestone_dpd, with 11,460 scan flops in all against 15,386.
Every chain holds an odd number of flops, so every chain inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock domain in functional mode
     - Lockup latches
     - Inverts
   * - 0 to 10
     - 705 each
     - clk_dsp
     - 0
     - yes
   * - 11
     - 705
     - 360 on clk_dsp, then 345 on clk_slv
     - 1
     - yes
   * - 12, 13, 14
     - 705 each
     - clk_slv
     - 0
     - yes
   * - 15
     - 885
     - clk_orx
     - 0
     - yes

The longest chain (885 flops, clk_orx) sets the shift length, as in
crestone_dpd. The chain lengths, first and last flops and port positions
come from ``make k4-integration-figures``
(build/k4/reports/integration/chains.csv), which traces the final
netlist, and ``make k4-check-scan`` shifts every chain through it.

scan_en drives 11,550 loads (11,460 SE pins and 90 clock-gate test
enables) through a tree of 642 cells in up to 10 levels. In shift mode its
setup slack is at least +2,898.6 ps (at SS) and its hold slack at least
+45.4 ps (at FF), with a worst load transition of 285.6 ps at SS
(build/k4/reports/integration/scan_en_SS.csv and the TT and FF files).

Registers
---------

Every register address is that of crestone_dpd. The figures that differ:

.. list-table::
   :header-rows: 1

   * - Register or figure
     - crestone_dpd_k4
     - crestone_dpd
   * - PARAM
     - 0x0204 (K = 4)
     - 0x0208
   * - HOST_SEL, HOST_COEF_I, HOST_COEF_Q, ACTIVE and SOLVER lanes
     - k = 0 to 3; addresses of k = 4 to 7 read 0 and ignore writes
     - k = 0 to 7
   * - GRAM_CYCLES of a capture
     - 896 clk_slv cycles
     - 1,408
   * - GRAM_BUSY high for a capture with a free bank
     - 1,810 clk_dsp cycles
     - 2,834
   * - Solve time alone, SOLVER_BUSY high (run R62); an aborted solve ends earlier, and an accepted one stays busy while its result waits for a guard window to close
     - 1,882 clk_dsp cycles rejected, 1,892 accepted
     - 7,854 rejected, 7,864 accepted

The registers themselves are specified in the Crestone-DPD interface.

Hold at the ports
-----------------

The port budgets are those of crestone_dpd. The hold margins at FF on the
release layout (Hold report of crestone_dpd_k4):

.. list-table::
   :header-rows: 1

   * - Ports
     - Hold margin at FF
     - crestone_dpd
   * - tx_in_data, tx_in_valid, tx_in_flag
     - +13.3 ps
     - +19.3 ps
   * - tx_out_data, tx_out_valid, tx_out_flag
     - +42.2 ps
     - +36.6 ps
   * - orx_data, orx_valid
     - +13.3 ps
     - +28.6 ps
   * - scan_in, scan_out (shift mode)
     - +14.3 ps (inputs), +40.6 ps (outputs), data ports included
     - +22.1 ps, +34.0 ps

The TX and ORx inputs have the smallest margins at the ports, 6 ps and
15 ps less than in crestone_dpd. The parent must hold each input until the
mean clock arrival of its domain at the block, the minimum input delay of
0, as for crestone_dpd. The macro inputs hold with +16.3 ps on clk_dsp and
+28.4 ps on clk_slv at FF (estimates on the typical-only views; +15.0 and
+20.7 ps in crestone_dpd).

Power
-----

The static drop is limited to 2% of the supply on each rail for the whole
path from the bumps to the cells. Fed at its own pins, the block dropped
0.559% (3.91 mV, VSS; VDD 0.542%) at 54.1 mW in the sign-off ir and power
checks of R44, so the parent's grid may take up to 1.441% up to the
block's pins. At TT:

.. list-table::
   :header-rows: 1

   * - Case
     - crestone_dpd_k4
     - crestone_dpd (release 4.0)
   * - workload: TX stream, learning idle (sign-off power)
     - 54.1 mW, 29.0 mW of it in the macros
     - 87.8 mW
   * - learn_basic: a capture, Gram accumulation and a solve (``make power-case``)
     - 71.4 mW
     - 114.1 mW

Both are estimates: the macro power is the assumed array power of section
Macros plus the Liberty power of the typical-only views. The derivative's
power goal is at most 55.3 mW for the workload (Crestone-DPD
specification, section Power goal).

Views
-----

``make k4-views`` writes the views into build/k4/views/ and reads each
one back, as for crestone_dpd: the GDS (one top cell crestone_dpd_k4, its
outline that of the DEF), the abstract LEF, six Liberty models (func and
shift at SS, TT and FF, each written in a session of its own with one
corner loaded), the netlist, the SPEF and an SDC of each mode. The
read-back also checks that every view names only crestone_dpd_k4, and
that the LEF and every Liberty model hold the pins of flow/pins_k4.csv
(the LEF at their places and layers). ``make k4-views-bad`` shows it
failing on a netlist of another name, a moved and a dropped pin, and a die
of another size.
