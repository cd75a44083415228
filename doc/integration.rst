Integration notes
=================

Crestone-DPD is placed in the front-end SoC once per transmit chain, eight
times in all. These notes give what the parent level needs and cannot read
from the hand-off views: where the pins are, how the clocks must be
balanced, the port budgets, the scan and reset rules, and the supply. The
ports, registers and behaviour are specified in the Crestone-DPD interface,
and the structure and budgets are derived in the Crestone-DPD
specification.

Figures that come from the layout are those of run R30 (commit df79663),
the release 3.0 layout that ``make signoff`` rebuilt from a clean checkout
and signed off, and must be renewed on every new layout. Release 4.0 (run
R43, commit 1708391) rebuilt the same layout byte for byte, so they stand
for it too. The derivative crestone_dpd_k4 has integration notes of its
own. Release 3.0 has a
new outline and new pin places (section Outline and pins). Figures marked
R23 are those of release 2.0 that were not measured again on R30, and say
so where they stand. The commands below read
build/final as it stands and write the tables that the figures are taken
from:

- ``make integration-figures``: outline, pins, supply straps, scan chains,
  and the insertion delays by way of the clock check
- ``make hold-report RUN=...``: the hold margins at the ports and macros
- ``make views``: the read-back results and the free strap share
- the sign-off command's ir and power checks: the static drop and power

Outline and pins
----------------

The block is a hard macro of 203.310 by 135.540 um (27,557 um2). Its core
starts 3.24 um in from the west and east edges and 2.16 um in from the
south and north edges. Signals are routed on M2 to M7 inside the block, so
the parent may route over it on M8 and M9 only.

Release 3.0 changes the outline and every pin place. Releases 1.0 to 2.0
were 206.982 by 137.970 um. Each pin keeps its edge, its layer and its
order along the edge, so the parent's channels and pin order stand, but
the slot, the pin map and the LEF must be taken anew. The pins come from
the table flow/pins_release_3x.csv (generated from the 1.x table), which
the floorplan check compares with the layout.

Pin positions are measured along the edge, from the west end for north and
south pins and from the south end for west and east pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - West
     - tx_in_data[31:0], tx_in_valid, tx_in_flag
     - M4
     - 37.2 to 47.8
   * - East
     - tx_out_data[31:0], tx_out_valid, tx_out_flag
     - M4
     - 55.7 to 64.4
   * - North
     - orx_data[95:0], orx_valid
     - M5
     - 100.3 to 134.6
   * - South
     - clk_dsp, clk_orx, scan_clk, rst_dsp_n, rst_orx_n, scan_mode, scan_en
     - M5
     - 91.6 to 98.6
   * - South
     - scan_out[15:0]
     - M5
     - 96.7 to 100.9
   * - South
     - scan_in[0], scan_in[10]
     - M5
     - 0.7 and 0.9
   * - South
     - scan_in[15:11], scan_in[9:1]
     - M5
     - 200.0 to 202.5

The TX ports face the crest-factor stage on the west and the DAC
serializer on the east, and the ORx ports enter near the middle of the
north edge. The per-bit positions are in build/reports/integration/pins.csv
after ``make integration-figures``.

Clocks
------

clk_dsp and clk_orx are driven at the block's ports. The block divides
clk_dsp by two for clk_slv, so the parent supplies no clock for it. clk_orx
must be frequency-locked to clk_dsp/3, at any phase, since the ORx FIFO
absorbs the phase. It may stop and resume, as the Crestone-DPD interface
(ORx path) states. scan_clk replaces all three clocks at their root muxes
while scan_mode is high.

The port budgets count from the mean clock arrival at the block's
registers. The parent should therefore deliver its own clock to the
registers that face the block at the block's mean insertion delay of that
domain, which is:

.. list-table::
   :header-rows: 1

   * - Domain
     - Port
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_dsp
     - clk_dsp
     - 296.8 (265.9 to 316.7)
     - 210.9 (187.3 to 223.1)
     - 162.7 (142.9 to 171.4)
   * - clk_slv
     - clk_dsp
     - 391.1 (367.3 to 413.2)
     - 279.8 (262.2 to 298.5)
     - 218.1 (203.5 to 234.3)
   * - clk_orx
     - clk_orx
     - 195.1 (192.7 to 197.9)
     - 140.0 (138.1 to 141.7)
     - 109.3 (107.0 to 110.7)
   * - scan_clk, shift mode, at the clk_dsp registers
     - scan_clk
     - 301.0 (270.1 to 320.9)
     - 214.4 (190.8 to 226.6)
     - 165.9 (146.1 to 174.5)

Each entry is the mean over the domain's flop and latch clock pins, the
gated ones included, with the earliest and latest in parentheses, from the
clock check of the R30 layout (``make check-clocks``,
build/reports/clocks.csv). The register-file clock pins are clocked ahead
of their flops and have rows of their own there. clk_slv counts from the
clk_dsp port. Only clk_dsp registers face the TX ports and only clk_orx
registers face the ORx ports, so clk_slv needs no balancing at the parent.
In shift mode the three trees hang from scan_clk unbalanced to one another
(over every flop and latch clock pin, 193.8 to 320.9 ps at SS), which the lockup
latch of the one chain that changes trees allows. The spare flops are
sinks of the root nets and count in these figures.

The Liberty models give each clock port a minimum and maximum clock tree
path over every sink behind it. For clk_dsp these include the clk_slv tree,
so the model's range is wider than the skew of either domain, and the table
above is the figure to balance against.

The clocks that a reset needs are given under Resets.

Clock gating
~~~~~~~~~~~~

Release 2.0 stops the clocks of storage that holds its value, and release
3.0 clocks every larger register group that holds its value through a load
gate instead of a mux on each bit (114 gates in all). The gates sit inside
the block and need nothing from the parent in functional mode.

.. list-table::
   :header-rows: 1

   * - Gated clock
     - Runs while
   * - History and target RAM write clocks
     - a capture writes a row
   * - History and target RAM read clocks
     - the Gram engine reads the history
   * - Delay RAM write clock
     - every other clk_dsp cycle (the delay line always records)
   * - Delay RAM read clock, ORx align, basis and crossbar, row and energy
       registers of the capture
     - a capture runs (CAPTURE_BUSY in STATE)
   * - Live and host sets, scalar and symbol registers
     - a command is in the input slot, or a solver result is staged
   * - Solver staging set
     - the solver offers a result
   * - Register read pipeline
     - a command passes the stage
   * - Gram engine, solver, Gram RAMs (as in 1.x)
     - the engine or the solver is busy, or a history is held
   * - Load gates of release 3.0: scalar, host, live and staging registers,
       counters and epoch of u_config, capture start latches, counters and
       energy sums, hold registers, ORx FIFO words, Gram selection and bank
       records, solver operands, write-back data, results and per-row values
     - their registers load (each enable is the group's load condition,
       or'ed with the reset where the group has a reset value)

Insertion and skew are judged over every sink, the gated ones and the
register-file clock pins included (table above). The enables of the 2.0
gates come from registers of the gated clock; those of the load gates are
combinational. The clock check times each enable at every corner in both
modes (build/reports/clock_gates.csv).

A test program must know the following.

- scan_en opens every gate, so shift is as in release 1.x.
- In a capture cycle scan_en is low and each gate follows the value that
  scan loaded into its enable register. A register behind a closed gate
  keeps its shifted value, so ATPG needs the ICG model and must treat the
  enable registers as ordinary scan flops that control those captures.
- The history read gates sit behind u_gram_cg, so a capture into a history
  RAM's read port needs both enable registers loaded with 1.
- In a capture cycle a load gate follows its combinational enable, whose
  sources scan has loaded. Where the cone reaches a register-file output
  or a port, ATPG must model that source or mask the registers behind the
  gate. No ATPG has been run on the block.
- A functional reset opens the bank gate from its second clk_dsp edge and
  every load gate with a reset value from its first, so the minimum reset
  of 24 cycles is unchanged.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay
     - Registers behind the ports
     - Hold margin at FF
   * - tx_in_data, tx_in_valid, tx_in_flag
     - clk_dsp
     - input, 270 ps max, 0 min
     - u_config/word_q, u_config/sample_out, and for valid and flag u_config/command_slot_q and u_config/sample_slot_q
     - +19.3 ps
   * - tx_out_data, tx_out_valid, tx_out_flag
     - clk_dsp
     - output, 305 ps max, 0 min
     - u_config/tx_out_data, u_config/tx_out_valid, u_config/tx_out_flag
     - +36.6 ps
   * - orx_data, orx_valid
     - clk_orx
     - input, 1,020 ps max, 0 min
     - u_orx_fifo/input_data_q, u_orx_fifo/input_valid_q
     - +28.6 ps
   * - scan_in, scan_out
     - scan_clk, shift mode
     - 1,000 ps max, 0 min, each way
     - the first and last flop of each chain (see Scan)
     - +22.1 ps (inputs), +34.0 ps (outputs), data ports included

Delays count from the mean clock arrival of the registers, as the
constraints write them with a reference pin. The block was signed off with
BUFx2_ASAP7_75t_R driving every input and 5 fF on every output. The hold
margins are those of the hold report (doc/hold_report.rst, ``make
hold-report``). The parent must hold orx_data until the mean clk_orx
arrival at the block, which is the minimum input delay of 0. In
functional mode the scan ports carry no data and are bounded only by a
5,000 ps maximum delay.

Scan
----

The block has 16 chains from scan_in[i] to scan_out[i], stitched by
location. A chain passes from one clock tree to another only through a
lockup latch, and no chain ends on a synchronizer's first stage. ASAP7's
scan flop has only an inverted output, so a chain inverts when it holds an
odd number of flops. In release 3.0 the odd history taps of u_tx_basis and
u_orx_basis (tap_q[1] and tap_q[3]) and the kernel register of u_apply
(kern_q) hold the complement of their value in the RTL, so a scan dump
shows them inverted against the function (Crestone-DPD specification,
section Register polarity).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock domain in functional mode
     - Lockup latches
     - Inverts
   * - 0, 2, 3, 4, 6, 7, 8, 10
     - 967 each
     - clk_dsp
     - 0
     - yes
   * - 1, 5, 9
     - 966 each
     - clk_dsp
     - 0
     - no
   * - 11
     - 967
     - 523 on clk_dsp, then 444 on clk_slv
     - 1
     - yes
   * - 12, 14
     - 967 each
     - clk_slv
     - 0
     - yes
   * - 13
     - 966
     - clk_slv
     - 0
     - no
   * - 15
     - 885
     - clk_orx
     - 0
     - yes

The chain lengths, first and last flops and port positions of R30 come
from ``make integration-figures`` (build/reports/integration/chains.csv), which
traces the final netlist. The scan shift testbench (``make check-scan``)
shifts every chain through the final netlist.

- scan_mode is static. High, it selects scan_clk at every clock root and
  holds both resets inactive inside the block. It changes only while
  clk_dsp, clk_orx and scan_clk are stopped, since the root muxes may pass
  a short pulse while they switch, and a functional reset (rst_dsp_n and
  rst_orx_n) follows every return to functional mode.
- scan_en high shifts the chains and opens every clock gate (114 in
  release 3.0).
- Shift mode is scan_mode high, with scan_clk at up to 200 MHz. Functional
  mode is scan_mode and scan_en both low. Only these two modes are timed.
- In shift mode scan_en is not held. It takes the scan input budget (0 to
  1,000 ps against the mean scan_clk arrival), so both values of every SE
  pin and every clock-gate test enable are timed, and with them the change
  of scan_en between the shift and the capture edge.

Capture timing
~~~~~~~~~~~~~~

A capture cycle (scan_mode high, scan_en low) is timed by shift mode and
needs no mode of its own. Every root mux passes scan_clk in both, so a
capture edge reaches the registers through the same trees as a shift edge.
The kit's scan flops (SDFHx*, SDFLx*) carry an unconditional setup and hold
check on D beside the two qualified by !SE, and the clock gates (ICGx*) one
on ENA beside the one qualified by !SE. Shift mode therefore times every
functional path into a register, a clock gate or a macro on scan_clk,
including the paths between the former clock domains. The unconditional
check has the larger of the qualified values, so the capture figures come
out the same with scan_en held at 1, as release 1.0 timed it, and with
scan_en free, as now.

.. list-table::
   :header-rows: 1

   * - Paths
     - Functional mode
     - Shift mode, and so a capture cycle
   * - Data into registers within a domain
     - setup at the domain's period, and hold
     - hold, and setup against 5,000 ps
   * - clk_dsp to clk_slv and back
     - setup and hold at 2:1
     - hold on one clock, and setup against 5,000 ps
   * - clk_orx to clk_dsp and back (synchronizers, FIFO words)
     - one clk_dsp period at most, no hold
     - hold on one clock, their only hold check, and setup against 5,000 ps
   * - Clock-gate enables (ENA)
     - setup and hold
     - setup and hold
   * - scan_en into SE pins and clock-gate test enables
     - held at 0, not timed
     - setup and hold within the scan input budget
   * - Scan inputs (SI) and the lockup latch
     - setup at the domain's period, and hold
     - setup and hold
   * - Macro inputs and outputs
     - on the clock of each macro pin
     - on scan_clk
   * - Paths from the reset synchronizer outputs
     - setup and hold
     - none, since scan_mode holds the outputs inactive
   * - rst_dsp_n and rst_orx_n
     - bounded, no hold
     - not timed (no input delay)
   * - scan_mode
     - held at 0
     - held at 1

Setup in a capture cycle is therefore checked only at the scan_clk period.
The functional periods are timed in functional mode alone, from the
functional roots. Above the root muxes the two modes differ (scan_clk
reaches the clk_orx mux through two more inverters than the clk_dsp
mux), so the capture hold margins are the shift-mode ones and not the
functional ones. In a capture cycle clk_slv is scan_clk, so the 2:1 phase of clk_slv
to clk_dsp does not exist, and a synchronizer's first stage is an ordinary
flop on the clock of the register that feeds it. Neither mode times a
change of scan_mode or a capture at a clock faster than scan_clk, and shift
mode does not time the reset ports.

The shift-mode hold check splits the capture paths by the former domain of
launch and capture, which is the functional clock whose root mux drives
each clock pin (``make check-hold``, rows domain and domain_macro; the hold
report gives the worst endpoint of each row). The figures are those of the
R30 layout. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Former launch to capture
     - Endpoints
     - Hold at SS
     - Hold at FF
   * - clk_dsp to clk_dsp
     - 10,848
     - +36.4
     - +14.2
   * - clk_slv to clk_slv
     - 3,251
     - +38.8
     - +14.6
   * - clk_orx to clk_orx
     - 792
     - +56.8
     - +21.6
   * - clk_dsp to clk_slv
     - 102
     - +181.5
     - +77.2
   * - clk_slv to clk_dsp
     - 302
     - +59.9
     - +21.2
   * - clk_orx to clk_dsp
     - 102
     - +53.0
     - +17.3
   * - clk_dsp to clk_orx
     - 5
     - +155.1
     - +68.7
   * - Macro inputs, clk_dsp and clk_slv
     - 407 and 664
     - +102.7 and +111.6
     - +15.0 and +20.7 (estimates)

These rest on the following lines, read on the R30 layout of release 3.0
at FF with the sign-off extraction (``make integration-figures``, lines
``capture:`` in build/reports/integration/capture_*.log):

- The kit's Liberty for SDFHx1_ASAP7_75t_R gives pin D three
  ``hold_rising`` and three ``setup_rising`` groups on CLK, with ``when``
  ``(!SE * SI)``, ``(!SE * !SI)`` and none. ICGx1_ASAP7_75t_R gives ENA a
  ``hold_rising`` and a ``setup_rising`` group with ``when : "!SE"`` and one
  of each without. SDFLx1_ASAP7_75t_R has the same groups on the falling
  edge. Every size of SDFH, SDFL and ICG in the three flavours has the same
  groups, so they hold for the SDFHx1 to x3 and the ICGx2 and x4 (SLVT)
  that the block uses.
- ``report_edges`` from CLK to D of
  ``u_orx_fifo/u_write_pointer_sync/stage_q[1]$_DFF_P_`` with scan_en held
  at 1 lists the unconditional ``CLK -> D hold`` (``^ -> v 7.71:7.01``) as
  enabled and both qualified ones as ``Disabled by constant``. The setup
  arcs are split the same way.
- ``report_checks -path_delay min`` to that flop's D in shift mode starts
  at ``u_orx_fifo/write_gray_q[1]$_DFFE_PP_`` on scan_clk and ends
  ``28.8 slack (MET)`` after a library hold time of 7.7 ps, with scan_en
  free and held at 1 alike. The same path has ``4831.9 slack (MET)`` for
  setup.
- ``report_checks -path_delay min`` to ``u_solver_cg/u_cell/ENA`` (an
  ICGx2_ASAP7_75t_SL) with scan_en held at 1 starts at
  ``u_gram_store/bank_full[1]$_DFFE_PP_`` and ends ``219.6 slack (MET)`` on
  a clock gating-check endpoint clocked by scan_clk. With scan_en free the
  slack is the same.
- In functional mode 308 endpoints have a clk_slv to clk_dsp hold path. The
  clk_slv registers other than the reset synchronizer launch 302 of them,
  as many as the clk_slv to clk_dsp row above counts in shift mode.
  ``u_clock_reset/u_slv_reset_sync/stage_q[2]$_DFF_PP0_`` reaches 27, and
  launches 6 of them alone: capture_busy, pipe_enable and state_q[0] to
  state_q[2] of u_capture, and the enable of u_capture/u_latch_cg. scan_mode
  overrides the synchronizer output, so shift mode has no path from it and
  does not time these 6 as clk_slv to clk_dsp.

scan_en itself is timed in shift mode within the scan input budget. In
R30 its tree of 889 buffers and inverters reaches the 15,386 SE pins and
the 114 clock gates' test enables in up to 9 levels, and the worst slack
from the port is (``make integration-figures``, build/reports/integration/
scan_en_*.csv):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Worst transition at a load
   * - SS
     - +2,929.7
     - +79.1
     - 286.9
   * - TT
     - +3,257.1
     - +55.7
     - 187.7
   * - FF
     - +3,441.8
     - +39.8
     - 138.8

The tester may change scan_en from 0 to 1,000 ps after the mean scan_clk
arrival at the registers, in either direction, ahead of a shift or a
capture edge. On the R09 layout of release 1.0, with scan_en free, one SE
pin missed hold by up to 48.3 ps (run record R11 to R13); the tree mends
it.

Spare cells
-----------

The block carries 103 islands of spare cells for metal-only changes, on a
grid of about 15 um over the core and in the channels between the macros
(outlined in white in the layout picture). The specification derives the
set (Crestone-DPD specification, section Spare cells); in release 3.0 the
grid is chosen to give the same 103 islands on the smaller core. The
figures are those of run R30, read by ``make check-floorplan`` and ``make
check-cells``: every register lies within 11.0 um of an island centre (the
limit is 12 um), and the spares take 192.2 um2, 1.31% of the standard-cell
area with them. All 206 spare flops land within their domain's insertion
and skew limits (``make check-clocks``), so each can be used in a
metal-only change.

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Each island
     - In all
     - Instance names
   * - SDFHx1_ASAP7_75t_R
     - 2
     - 206
     - spare_NN_sdfhx1_0, _1
   * - NAND2x1_ASAP7_75t_R
     - 2
     - 206
     - spare_NN_nand2x1_0, _1
   * - NOR2x1_ASAP7_75t_R
     - 2
     - 206
     - spare_NN_nor2x1_0, _1
   * - INVx1_ASAP7_75t_R
     - 2
     - 206
     - spare_NN_invx1_0, _1
   * - AOI21x1_ASAP7_75t_R
     - 1
     - 103
     - spare_NN_aoi21x1_0
   * - OAI21x1_ASAP7_75t_R
     - 1
     - 103
     - spare_NN_oai21x1_0
   * - AO22x1_ASAP7_75t_R
     - 1
     - 103
     - spare_NN_ao22x1_0
   * - XOR2x1_ASAP7_75t_R
     - 1
     - 103
     - spare_NN_xor2x1_0
   * - BUFx2_ASAP7_75t_R
     - 1
     - 103
     - spare_NN_bufx2_0
   * - TIEHIx1_ASAP7_75t_R
     - 1
     - 103
     - spare_NN_tiehix1_0
   * - TIELOx1_ASAP7_75t_R (the island's tie)
     - 1
     - 103
     - spare_NN_tie, driving spare_NN_tie_net
   * - All
     - 15
     - 1,545
     -

NN runs from 00 to 102. Every spare input is on its island's
spare_NN_tie_net, every output is open, and each spare flop's CLK is on
the ungated root clock net of the domain of the nearest register, so that
the flop is already a balanced sink of the tree. The floorplan check
prints each island's centre. The spares and tie nets are marked
dont_touch in the database.

Release 1.2 uses eleven of them (Crestone-DPD specification, section
Release 1.2 change), listed in eco/eco1/connections.csv with the function
of each pin. After the change the spares stand as follows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
     - Free
     - Used in islands
   * - SDFHx1_ASAP7_75t_R
     - 2
     - 204
     - spare_33, spare_44
   * - NAND2x1_ASAP7_75t_R
     - 3
     - 203
     - spare_33, spare_45 (two)
   * - NOR2x1_ASAP7_75t_R
     - 1
     - 205
     - spare_44
   * - INVx1_ASAP7_75t_R
     - 2
     - 204
     - spare_44, spare_45
   * - OAI21x1_ASAP7_75t_R
     - 2
     - 101
     - spare_44, spare_45
   * - AO22x1_ASAP7_75t_R
     - 1
     - 102
     - spare_44
   * - AOI21x1, XOR2x1, BUFx2, TIEHIx1
     - 0
     - 103 each
     -
   * - All but the tie cells
     - 11
     - 1,431
     -

A metal-only change, as release 1.2 makes it on the final database:

1. Synthesize the changed RTL on its own and compare its cones with the
   final netlist. Map each new register and gate onto a spare of the
   island nearest its existing nets, and take each existing signal from a
   net that the final netlist already has, choosing a copy whose wiring
   stays below M6. Write one row per pin into the change's connection list.
2. The metal-only stage reads the final DEF, puts each listed pin on its
   net, and makes every other net a special net with its shapes as fixed
   special wires, since the router would otherwise move neighbouring
   wires. It routes the changed nets on M2 to M5 and puts only their wiring
   back into the final DEF. Used spares keep their names, and their
   unlisted pins (SE and SI of a flop, say) stay on the tie net. The
   floorplan check accepts exactly the listed spares and fails on any
   other connected spare.
3. Run the whole sign-off on the changed layout against the changed RTL,
   with the frozen check holding the base layers, the pins, the outline,
   the clock tree and M6 to M9 with V5 to V8, and the own checks, and
   compare the two GDS files layer by layer (``make compare-masks
   ECO=eco1``).

In release 1.2 that comparison finds 8 changed masks: V1, M2, V2, M3, V3,
M4, V4 and M5. M1 is drawn again where the new VIA12s land, but its merged
geometry is the same, since each landing lies inside a cell pin. Every
base layer, M6, M7 and the vias V5 and V6 are unchanged, and the GDS has
no M8 or M9 shapes.

Resets
------

Each reset is asserted asynchronously and released by a synchronizer on
its own clock. The Crestone-DPD interface, section Resets, gives when the
clocks must run and the window of phases in which a release of rst_dsp_n
is taken by a given clk_dsp edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum low time
     - Synchronizers
   * - rst_dsp_n
     - clk_dsp, clk_slv
     - 24 clk_dsp cycles
     - u_clock_reset/u_dsp_reset_sync, u_clock_reset/u_slv_reset_sync
   * - rst_orx_n
     - clk_orx
     - 4 clk_orx cycles
     - u_clock_reset/u_orx_reset_sync

- The release window of rst_dsp_n follows from the clk_dsp insertion
  delay at the first stage of u_clock_reset/u_dsp_reset_sync, from the
  path to its clear, which is constrained to 100 ps, and from the stage's
  recovery and removal times. Removal is not timed.
- rst_dsp_n alone flushes the TX pipeline with zero samples, holds
  tx_out_valid low and ignores tx_in. It stops clk_slv low and restarts it
  with a known phase. The ORx FIFO's reader clears its pointer, and the
  writer clears its own and accepts nothing until the reader runs again.
- rst_orx_n alone clears the writer's pointer and restarts the reader,
  which sets FIFO_RESTART, clears LEARN_EN and aborts a capture in
  progress.
- orx_valid is ignored while either domain is in reset.

The exact behaviour is in the Crestone-DPD interface, sections Resets and
ORx path.

Power
-----

The block has one supply, VDD, and one ground, VSS. Their pins are the 25
M6 straps of each net, 0.288 um wide at a pitch of 5.408 um, across the
whole core width. M7 carries signals above them, so the parent connects
from M8 through the gaps in M7. The abstract keeps those gaps, and 74% of
the strap length has no M7 obstruction above it (read back by ``make
views`` from the R30 layout).

The macros have no supply rings. Inside the block, M5 straps of 0.12 um at
a pitch of 5.445 um cross the macros' M4 supply stripes, and every macro has
at least one M5 strap of each net and five M6 straps of each net above it
(build/reports/integration/supply.csv). The parent has nothing to connect
at the macros.

The static drop is limited to 2% of the supply on each rail for the whole
path from the bumps to the cells. Fed at its own pins, the block dropped
0.565% (3.95 mV) at 87.8 mW in the sign-off ir and power checks of R30, so
the parent's grid must hold its own drop up to the block's pins within the
remaining 1.435%. Both figures are estimates, because the macro power is an
assumed figure, and they are renewed by the sign-off command's ir and power
checks.

Power depends on what the block does, since the clock gates stop storage
that holds its value. At TT (``make power-case``, which simulates the
final netlist with a bench run and adds 44 mW of assumed register-file
array power; release 3.0 on the R30 layout, release 2.0 on R23; the
workload case of release 3.0 was measured by the sign-off power check
only):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 3.0
     - Release 2.0
     - Release 1.2
   * - workload: TX stream, learning idle
     - sign-off 87.8 mW
     - 89.7 mW (sign-off 89.1 mW)
     - 129.3 mW (sign-off 128.6 mW)
   * - learn_basic: a capture, Gram accumulation and a solve
     - 118.6 mW
     - 120.4 mW
     - 169.8 mW

Macro timing
------------

The 14 register-file macros have a typical Liberty view only, which is
used at every corner with a 10% derate each way. Every figure that rests
on them is an estimate: the macro input hold (+15.0 ps on clk_dsp and
+20.7 ps on clk_slv at FF, from the hold report of R30), the read paths, and the
arcs of the timing models that pass through a macro. The kit has no layout
for these macros, so their cells in the block's GDS hold no shapes, and
the parent's GDS merge must not expect any.

Views
-----

``make views`` writes the hand-off views into build/views/ from the final
layout and then reads each one back (``make views-read``), logging what it
read to build/views/readback.txt. Each timing model and each SDC is
written in a session of its own with one corner loaded, because with
several corners loaded the fast model took the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
     - Written by
     - Read back
   * - Layout
     - crestone_dpd.gds
     - all
     - all
     - copy of build/final
     - Opened in KLayout: one top cell of 206.982 by 137.970 um, the macro cells empty
   * - Abstract
     - crestone_dpd.lef
     - all
     - all
     - write_abstract_lef, own session
     - read_lef with the technology LEF: size, 204 signal pins, VDD and VSS on M6, the free strap share
   * - Timing
     - crestone_dpd_func_SS.lib, crestone_dpd_func_TT.lib, crestone_dpd_func_FF.lib
     - SS, TT, FF
     - func
     - write_timing_model, one session each
     - read_liberty in a fresh session: one cell, 204 pins
   * - Timing
     - crestone_dpd_shift_SS.lib, crestone_dpd_shift_TT.lib, crestone_dpd_shift_FF.lib
     - SS, TT, FF
     - shift
     - write_timing_model, one session each
     - read_liberty in a fresh session: one cell, 204 pins
   * - Netlist
     - crestone_dpd.v
     - all
     - all
     - copy of build/final
     - read_verilog and link_design with the TT libraries
   * - Parasitics
     - crestone_dpd.spef
     - all
     - all
     - copy of build/final
     - read_spef onto the linked netlist
   * - Constraints
     - crestone_dpd_func.sdc, crestone_dpd_shift.sdc
     - TT
     - func, shift
     - write_sdc, one session each
     - read_sdc on the netlist with the SPEF: worst hold +17.4 ps at TT in both modes, as in the hold report

- The timing models leave out the input driving cells, since the parent
  drives the ports with its own cells and a model would count the driver
  into every arc. The hand-off SDC keeps them, so that it times the block
  as sign-off did.
- The hand-off SDC stands alone. It sources no script and names no path,
  and every port delay is written out as a number against a reference
  register chosen at TT. ``make check-sdc`` checks this on every view
  (``make check-sdc-bad`` shows it failing on a planted case).
- The timing models leave out exceptions that end at a pin, such as the
  5,000 ps bound to scan_out in functional mode, so they may be tighter
  there than the block's own constraints.
- Since release 4.0 the read-back also checks that every view names only
  its own part, that the LEF and every Liberty model hold the pins of the
  pin table (the LEF at their places and layers), and that the LEF size
  and the GDS outline are the DEF's die. ``make views-bad`` shows it
  failing on a netlist of another name, a moved and a dropped pin, and a
  die of another size.
- Not read back: the models' arcs were not compared with timing of the
  netlist, the abstract was not placed or routed at a parent, the SDC was
  read at TT only, and the GDS was opened but not checked against the kit's
  rules here (the sign-off command does that on the block's GDS).
