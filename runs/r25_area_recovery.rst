R25 to R30: release 3.0, area recovery
======================================

Release 3.0 takes standard-cell area out of the release 2.0 netlist with
nothing changed at the ports (specification, section Area recovery) and
lays the block out on a smaller outline.

R25: area of release 2.0
------------------------

``make area-report`` on the floorplan netlist of the release 2.0 build
(commit 5fb366b, the netlist that the start utilization reads, after the
flop swap) gives the baseline of every area figure of release 3.0. Cells
that the synthesis leaves unnamed are counted in the unit of the nearest
named cell that they feed; the cells of the ``top`` row feed only ports.
Area in um2, cell counts in parentheses:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Hold muxes
     - QN inverters
     - Arithmetic
     - Selection
     - Other logic
     - Clock gates
     - Buffers
     - Ties
     - Total
   * - u_apply
     - 1137.3 (3109)
     - 
     - 54.5 (1057)
     - 1332.2 (7405)
     - 957.3 (7361)
     - 543.9 (8287)
     - 
     - 3.3 (40)
     - 
     - 4028.6
   * - u_gram
     - 464.0 (1272)
     - 51.4 (426)
     - 37.3 (835)
     - 530.0 (2734)
     - 570.6 (4005)
     - 230.5 (3438)
     - 
     - 2.6 (17)
     - 
     - 1886.4
   * - u_solver
     - 711.3 (1951)
     - 139.7 (1183)
     - 53.5 (1218)
     - 131.1 (721)
     - 450.5 (3491)
     - 186.1 (2556)
     - 
     - 1.1 (5)
     - 
     - 1673.2
   * - u_config
     - 804.1 (2206)
     - 176.1 (1387)
     - 69.8 (1595)
     - 2.6 (16)
     - 164.9 (1165)
     - 58.0 (725)
     - 4.2 (16)
     - 3.2 (9)
     - 
     - 1283.0
   * - u_orx_basis
     - 462.8 (1269)
     - 
     - 36.0 (796)
     - 226.2 (1277)
     - 174.7 (1368)
     - 125.8 (1772)
     - 
     - 0.7 (9)
     - 
     - 1026.2
   * - u_tx_basis
     - 439.3 (1205)
     - 
     - 33.8 (755)
     - 214.5 (1183)
     - 173.2 (1354)
     - 131.7 (1884)
     - 
     - 0.6 (8)
     - 
     - 993.1
   * - u_capture
     - 393.0 (1077)
     - 19.9 (167)
     - 34.8 (765)
     - 108.3 (596)
     - 59.7 (495)
     - 77.8 (1066)
     - 3.4 (13)
     - 1.3 (3)
     - 0.1 (2)
     - 698.3
   * - u_tx_xbar
     - 286.5 (786)
     - 
     - 6.8 (155)
     - 
     - 314.1 (2188)
     - 65.4 (782)
     - 
     - 0.1 (1)
     - 
     - 672.9
   * - u_orx_xbar
     - 286.5 (786)
     - 
     - 2.7 (61)
     - 
     - 317.4 (2243)
     - 55.0 (697)
     - 
     - 
     - 
     - 661.6
   * - u_orx_align
     - 171.7 (471)
     - 
     - 5.0 (111)
     - 173.2 (961)
     - 146.1 (1135)
     - 89.7 (1264)
     - 
     - 
     - 
     - 585.6
   * - u_orx_fifo
     - 370.1 (1015)
     - 121.9 (854)
     - 1.0 (23)
     - 1.9 (12)
     - 59.2 (427)
     - 12.2 (139)
     - 
     - 
     - 
     - 566.3
   * - top
     - 
     - 
     - 19.4 (435)
     - 
     - 57.8 (540)
     - 0.7 (8)
     - 
     - 1.8 (18)
     - 
     - 79.7
   * - u_gram_store
     - 44.1 (121)
     - 14.0 (121)
     - 5.8 (129)
     - 
     - 0.8 (8)
     - 1.4 (17)
     - 0.3 (1)
     - 
     - 
     - 66.4
   * - u_hold_config
     - 22.2 (61)
     - 7.1 (61)
     - 2.7 (61)
     - 
     - 
     - 0.1 (1)
     - 
     - 
     - 
     - 32.2
   * - u_hold_hist
     - 20.8 (57)
     - 6.7 (57)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 27.5
   * - u_clock_reset
     - 3.3 (9)
     - 0.3 (2)
     - 0.2 (5)
     - 
     - 0.4 (3)
     - 0.3 (5)
     - 
     - 
     - 
     - 4.5
   * - u_gram_cg
     - 
     - 
     - 
     - 
     - 
     - 0.2 (2)
     - 0.3 (1)
     - 
     - 
     - 0.4
   * - u_solver_cg
     - 
     - 
     - 
     - 
     - 
     - 0.1 (2)
     - 0.3 (1)
     - 
     - 
     - 0.4
   * - u_orx_cg
     - 
     - 
     - 
     - 
     - 
     - 
     - 0.3 (1)
     - 
     - 
     - 0.3
   * - all
     - 5617.1 (15395)
     - 537.1 (4258)
     - 363.2 (8001)
     - 2719.9 (14905)
     - 3446.7 (25783)
     - 1578.9 (22645)
     - 8.7 (33)
     - 14.8 (110)
     - 0.1 (2)
     - 14286.4

Hold muxes (4,258 cells, 537 um2) and inverters behind a QN output (8,001,
363 um2) are the two kinds of cell that carry no function of their own.
At 66% with 3,558 um2 of macros, the die limit of 27,700 um2 needs the
floorplan netlist at or under about 13,580 um2, 706 um2 less.

R26: synthesis trials
---------------------

Trial syntheses of the release 2.0 RTL, each measured with ``make
area-report`` on the synthesized netlist (before the flop swap, which adds
a near constant 1,122 um2). Slack is the synthesis estimate (ideal clocks,
fan-out wires), before any repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Standard cells (um2)
     - Hold muxes
     - QN inverters
     - Worst slack (ps)
   * - Release 2.0 settings
     - 13,164.7
     - 4,258
     - 8,001
     - -139
   * - Clock-gate inference, 8 bits and more
     - 12,894.0
     - 2,557
     - 7,535
     - -122
   * - The same, clk_slv units left out
     - 12,969.4
     - 3,403
     - 7,991
     - -181
   * - High effort
     - 12,839.5
     - 4,310
     - 8,300
     - -227
   * - High effort and inference
     - 12,655.4
     - 2,728
     - 7,699
     - -226
   * - Highest effort
     - 12,781.7
     - 4,313
     - 8,364
     - -224
   * - Inference, free register policy, constant and equal registers
       dropped
     - 12,782.1
     - 2,407
     - 7,371
     - -211
   * - The kit's xp cells allowed
     - 11,933.5
     - 4,179
     - 5,563
     - -333

The inference gated 1,614 bits in 202 gates and left 848 with a late enable
and every register with a synchronous reset. A netlist step that let flops
store the complement where an inverter sat on both D and QN took 1,347
flops and 79 um2 off the high-effort netlist with inference.

Neither could be proved. The equivalence checker, run as ``make equiv``
runs it (free registers, mode replace, the synthesis stages as hints),
proved the
high-effort and the highest-effort netlists equal to the RTL in about a
minute, but found no relation between the registers within 15 to 20
minutes for the netlist with inference (with the stages, with the hints of
the synthesis's own hint files and clock gates taken as enables, and with
a named reset), for the complemented netlist, and with registers paired by
name (unmatched registers). The gates of release 3.0 are therefore written
in the RTL, and the complement is taken in the RTL where it pays most.

On the release 2.0 outline, the flow routed both effort levels as well as
the 2.0 netlist (flow's own extracted slack after the ECO stage, ps):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Setup SS clk_dsp
     - Setup SS clk_slv
     - Hold FF clk_dsp
     - Hold FF shift
   * - Release 2.0 (R23 build)
     - +13.0
     - +32.4
     - +6.1
     - +5.0
   * - High effort
     - +12.3
     - +27.3
     - +8.2
     - +7.7
   * - Highest effort
     - +17.0
     - +36.5
     - +5.6
     - +5.6

The highest effort stays. Holding the odd basis taps and the apply kernel
register as complements took another 49.5 um2 (7,764 QN inverters against
8,300 at high effort); each module was proved equal to its 2.0 version,
and the proof failed on a copy that read tap 3 without its inversion.

R27 to R29: first layouts of the frozen RTL
-------------------------------------------

The frozen RTL (39c84c1) with the load gates of u_config, u_capture, the
hold banks, the ORx FIFO, the Gram engine and store and the solver gives
13,463.4 um2 at the floorplan, 822.9 um2 (5.8%) less than release 2.0:

.. list-table::
   :header-rows: 1

   * - Function
     - Release 2.0, cells (um2)
     - Release 3.0, cells (um2)
     - Change (um2)
   * - Registers
     - 15,395 (5,617.1)
     - 15,394 (5,616.7)
     - -0.4
   * - Hold muxes
     - 4,258 (537.1)
     - 1,054 (130.3)
     - -406.8
   * - QN inverters
     - 8,001 (363.2)
     - 5,908 (270.6)
     - -92.6
   * - Arithmetic
     - 14,905 (2,719.9)
     - 13,633 (2,558.6)
     - -161.3
   * - Selection
     - 25,783 (3,446.7)
     - 25,589 (3,468.9)
     - +22.2
   * - Other logic
     - 22,645 (1,578.9)
     - 20,020 (1,371.0)
     - -207.9
   * - Clock gates
     - 33 (8.7)
     - 114 (29.9)
     - +21.2
   * - Buffers and ties
     - 112 (14.9)
     - 162 (17.4)
     - +2.5
   * - All
     - 91,132 (14,286.4)
     - 81,874 (13,463.4)
     - -823.0

The 1,054 hold muxes that remain are groups left on their muxes: the
Gram lane sums (316 bits, which all load on product_valid and are the
next candidate), the solver's data registers (about 380 bits), word_q,
the FIFO's upper_q and groups under 5 to 16 bits, and a few dozen counter
incrementers, which the report counts because they read the register
back. Arithmetic and other logic fell with the synthesis effort.

The flow's own extraction was used to judge each layout (own clock check
with the flow's SPEF at every corner; on the 2.0 layout this reads within
4 ps of the sign-off extraction):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_dsp skew, SS
     - clk_slv insertion, SS
     - Setup SS / hold FF (flow)
   * - R27
     - first layout on the 3.0 outline
     - 54.7 ps (281.3 to 336.1)
     - 412.4 ps
     - +19.6 / +8.5 ps
   * - R28
     - leaf gates moved up one level
     - 50.4 ps (267.0 to 317.4)
     - 413.0 ps
     - +19.8 / +9.2 ps
   * - R29
     - leaf gates moved where timed against their own leaf buffer
     - 63.5 ps, 10 spare flops unusable
     - 415.6 ps
     - +19.5 / +9.0 ps

In R27 the latest clk_dsp sinks were the registers of small load gates
that drive their registers directly (u_age_cg 336.1 ps, u_row_count_cg
334.2 ps, u_sym_period_cg 331.8 ps): the tree builder counts such a gate
as a sink of a leaf buffer, so its registers land a gate delay after
their neighbours. R28 moves each of the 15 gates with no tree behind it
onto the net above its leaf buffer, which overshoots for some (u_bank_cg's
direct registers at 267.0 ps) but gives the lowest skew. R29 tried to
place each gate by timing against its own leaf buffer and made the skew
worse, because the leaf buffers themselves spread by some 60 ps; a
version against the domain mean read no usable arrival for most
registers and was stopped. The flow keeps the R28 rule (df79663), which
the clean build of R30 repeats.

On R28 every own check that the flow's extraction allows passed: the
floorplan check (0 misses, 65.90% start utilization), the cell check
(hold buffers and spares), the crossing check (103 clk_slv endpoints from
clk_dsp, 119 sources, all hold registers or lockups), the scan shift
(15,386 stages), the hold check (hold buffers 2.82%) and the clock check
(114 gate enables, worst setup +81.0 ps at SS; every spare flop usable).

R30 and R31: sign-off of release 3.0
------------------------------------

R30 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
df79663 (55.5 minutes on this machine). It rebuilt the synthesis and the
layout, whose final DEF is byte for byte that of R28, and gave:

::

   SIGNOFF PASS crestone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=27557 core_area_um2=25828 cell_area_um2=14698 power_mw=87.768
            setup_slack_ns=0.023401 hold_slack_ns=0.008688 ...

Every own check passed: the clock check (0 misses; insertion 316.7 /
413.2 / 197.9 ps and skew 50.8 / 45.9 / 5.1 ps at SS, the same over every
sink; 114 gate enables, worst setup +86.9 ps and hold +65.1 ps; 206 of 206
spare flops usable), the hold check (no failing endpoint, hold buffers
2.82%), the cell check, the scan shift (15,386 stages), the four-state
reset check, the crossing check, the floorplan check at three stages and
the gating lockstep (588,615 cycles against the open run and against the
release 2.0 RTL, 61,216 netlist cycles).

.. list-table::
   :header-rows: 1

   * - Figure
     - R30
     - R23 (release 2.0)
     - Target of release 3.0
   * - Die
     - 27,557 um2
     - 28,557 um2
     - at most 27,700 um2
   * - Power, workload (sign-off)
     - 87.8 mW
     - 89.1 mW
     - at most 90.9 mW (2% above 2.0)
   * - Power, learn_basic (make power-case)
     - 118.6 mW
     - 120.4 mW
     - at most 122.8 mW
   * - Setup at SS
     - +23.4 ps
     - +23.5 ps
     - at least +18.5 ps
   * - Hold at FF, func and shift
     - +8.7 ps
     - +9.2 ps
     - at least +4.2 ps
   * - Hold buffers
     - 2.82%
     - 2.28%
     - at most 7%
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - at least 85% and 70%

The survivors are listed in the release note. R31 is ``signoff run
signoff/crestone_dpd.toml --release`` on the R30 build at 0330e3f, the
commit that holds R30's recorded figures (44 minutes, beside the CI run):

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crestone_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``bash .ci/run`` with HOME unset, on a fresh clone of 0330e3f, beside
R31): 9 of 9 steps passed in 27 minutes 8 seconds, among them the gating
lockstep in 126 s and the equivalence proof of the 3.0 final netlist and
its bad case in 208 s.
