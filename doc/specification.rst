Crestone-DPD specification
==========================

Crestone-DPD predistorts one transmit chain of a subband-full-duplex radio.
In every clk_dsp cycle it takes one complex sample from the crest-factor
stage, applies a widely-linear memory polynomial of K selected kernels and
sends the result to the DAC serializer. In the background it captures the
observed PA output, builds the Gram matrix of the same kernels on the
observation (ORx) stream and solves for new coefficients by Cholesky
factorization (indirect learning). The front-end SoC places eight copies,
one per chain, so the tile's area sets die cost.

The block is hardened as one flat level, ``crestone_dpd``, in ASAP7. At
K = 8 it holds about 85,000 cells and 14 SRAM macros. Keeping the 2:1
clk_dsp/clk_slv crossings and the history macros in one database avoids a
partition boundary exactly where hold is hardest to budget.

What is seen at the ports and registers, with the number formats and the
exact solver arithmetic, is in the interface specification (Crestone-DPD
interface). This note gives the structure, clocking, floorplan and the
budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - u_clock_reset
     - dpd_clock_reset
     - all
     - Root clock muxes, clk_slv divider, reset synchronizers
   * - u_config
     - dpd_config
     - clk_dsp
     - Input and output registers, command decode, registers, sets, symbol timer
   * - u_tx_basis, u_orx_basis
     - dpd_basis
     - clk_dsp
     - Orders 1, 3 and 5, direct and conjugate, taps 0 to 3: 24 candidates
   * - u_tx_xbar, u_orx_xbar
     - dpd_crossbar
     - clk_dsp
     - K of 24 candidates
   * - u_apply
     - dpd_apply
     - clk_dsp
     - K complex MACs, adder tree, rounding and saturation
   * - u_orx_fifo
     - dpd_orx_fifo
     - clk_orx, clk_dsp
     - ORx input register, asynchronous FIFO, 3-to-1 unpack
   * - u_orx_align
     - dpd_orx_align
     - clk_dsp
     - Complex gain normalization
   * - u_capture
     - dpd_capture
     - clk_dsp
     - Target delay line, capture control, history writes
   * - u_gram
     - dpd_gram
     - clk_slv, gated
     - K/2 complex MAC lanes for the Gram matrix and cross-correlation
   * - u_gram_store
     - dpd_gram_store
     - clk_slv
     - Gram RAMs, bank ownership, write arbiter, RAM clock gate
   * - u_solver
     - dpd_solver
     - clk_slv, gated
     - binary32 FMA, reciprocal square root, Cholesky, substitution, quantization

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
dpd_sram_128x64, dpd_sram_64x64, dpd_clock_gate, dpd_clock_mux, dpd_sync and
dpd_reset_sync.

TX pipeline
~~~~~~~~~~~

The TX path has one fixed latency that no register setting changes. Command
and empty slots enter the basis generator as zero samples, so the tap line
advances in every slot, and each slot carries the index of its set bank from
the input register onwards.

.. list-table::
   :header-rows: 1

   * - Stages
     - Unit
     - Work
   * - 1
     - u_config
     - Input register, bank index tag
   * - 2 to 3
     - u_tx_basis
     - Magnitude squared
   * - 4 to 5
     - u_tx_basis
     - x times m2, m2 squared
   * - 6 to 7
     - u_tx_basis
     - x times m4, conjugates, tap line
   * - 8 to 9
     - u_tx_xbar
     - 24-to-1 selection per lane
   * - 10 to 12
     - u_apply
     - Complex multiply (coefficients taken in stage 10)
   * - 13 to 14
     - u_apply
     - Adder tree
   * - 15
     - u_apply
     - Round and saturate
   * - 16
     - u_config
     - Output register with the answer mux

The latency is 16 cycles against the limit of 17. The guard window of the
interface specification (12 slots after a swap) covers the distance from
stage 1 to the coefficient register in stage 10 with three slots to spare.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Domain
   * - clk_dsp
     - port clk_dsp
     - 678.168 ps
     - 20 ps
     - TX path, ORx read side, capture, configuration
   * - clk_slv
     - divide-by-two of clk_dsp on the block
     - 1356.336 ps
     - 40 ps
     - Gram engine, Gram RAMs, solver, history reads
   * - clk_orx
     - port clk_orx
     - 2034.505 ps
     - 60 ps
     - ORx input register, FIFO write side
   * - scan_clk
     - port scan_clk
     - 5000 ps
     - 60 ps
     - Shift mode only

Hold uncertainty is 8 ps for every clock. Derates are 5% early and late on
cells and nets, and 10% on the SRAM macros, which have a typical view only.

- Modes are func (scan_mode = 0, scan_en = 0) and shift (scan_mode = 1,
  scan_en free within the scan input budget, so that both of its values are
  timed). Each root passes a clock mux that selects scan_clk in scan mode,
  so shift mode has the single clock scan_clk and no generated clock.
- The divider is one flop on the clk_dsp root. Its output passes the clk_slv
  root mux, and clk_slv is defined as a generated clock on that mux's
  output pin.
- clk_slv is synchronous to clk_dsp and both directions are timed. Its sinks
  land behind clk_dsp by the divider's clock-to-output and the second mux.
  The clk_dsp tree starts at its root mux with no matched delay, because the
  380 ps insertion limit leaves no room for one (design review R6). The
  clk_dsp to clk_slv paths are therefore few and registered on both sides:
  handshake levels, toggles and static configuration buses. Their hold is
  repaired with buffers that count in the 7% share.
- Because the divider is a flop, a simulator clocks clk_slv registers after
  the clk_dsp registers of the same edge have taken their new values, while
  in silicon clk_slv lands about 140 ps later and the hold-repaired paths
  deliver the old values. Every clk_dsp register that clk_slv logic reads
  therefore passes a hold register (u_hold_hist: hist_full, hist_sel,
  hist_epoch; u_hold_config: diag_load, lin_min, lin_max, res_ack, 118 bits
  in all) that loads only in the clk_dsp cycle that ends with a falling
  clk_slv edge. At a clk_slv rise the hold registers are still, so RTL,
  netlist and silicon see one value. Two RTL assertions tie the load phase
  to the clock on the clk_slv tree and keep the hold registers still at each
  rise, and the own crossing check traces every clk_dsp to clk_slv endpoint
  of the final layout back to its clk_dsp sources and fails on any that is
  not a hold register. The handshakes take up to three clk_dsp cycles more
  than before, which no protocol of the block depends on.
- clk_orx is frequency-locked to clk_dsp/3 at an unknown phase. Its
  crossings are the FIFO's Gray pointers (three stages into clk_dsp, two into
  clk_orx), the FIFO words read under a synchronized pointer, and the clear
  handshake levels. Each is bounded by a maximum delay of one clk_dsp period
  in the constraints.

Insertion delay
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Limit
     - Budget at SS
   * - clk_dsp
     - 380 ps
     - root mux about 30 ps, tree about 300 ps for some 16,000 sinks, 50 ps margin
   * - clk_slv
     - 450 ps
     - clk_dsp root mux, divider clock-to-output and slv mux about 110 ps, tree about 280 ps
   * - clk_orx
     - 380 ps
     - small tree of about 1,000 sinks near the north edge

The skew limit is 60 ps per domain. The tree is built with clock wires on
M5 and a buffer cell of strong drive, since the platform's default clock
wire estimate of the lower layers gives trees far over 380 ps at this size.

clk_slv has the least room, since every sink waits for the clk_dsp root,
the divider and the slv mux (about 200 ps at SS before its tree). Its tree
is shaped as follows.

- The root muxes, the divider, its inverter and the clock gates are SLVT,
  and the inverter and gates are sized up (INVx3, ICGx2).
- Each clock gate is moved to the middle of the registers that it clocks
  before the tree is built, so that the tree behind it starts there.
- Tree roots, and the first buffer behind each gate, are BUFx16f. The tree
  uses BUFx12 and BUFx8 only and aims at 55 ps edges at SS, which is under
  the 60 ps clock-pin limit at TT and saves one level.
- Each macro clock pin (25 fF) has a BUFx12 of its own, or its own clock
  gate where it is gated (section Clock gating).

Clock gating
~~~~~~~~~~~~

Release 2.0 gates the clocks of macros and register banks whose contents
do not change, on the function of release 1.2. The power report of release
1.2 on the workload (learning idle) showed about 38 mW spent on clocking
macros and registers that hold their value: the five history and target
RAMs (3.97 mW each, for a write clock that ticks every cycle), the delay
RAM (7.95 mW, both clocks), and the registers of the ORx pipeline,
u_config and u_capture.

Every gate is a dpd_clock_gate (the kit's ICG cell), written in the RTL.
The rules are:

- Each enable is one register of the gated clock's domain, so the gate's
  latch sees a settled level and the enable path is a single register to
  the gate.
- A gate opens for every edge at which a register behind it could load a
  new value, so the function is exactly that of release 1.2. Where the load
  condition itself is not a register, the gate uses a register that covers
  it and the registers keep their own load enables.
- Each gate clocks one macro port, or at least 32 register bits.
- Each gate's test enable is scan_en.

These rules hold for the 32 gates of release 2.0 that remain. The load
gates of release 3.0 take the group's load condition as their enable and
have no enables behind them (section Load gates).

The synthesis tool's clock-gating inference was tried at a minimum of 16
bits. It gated 1,614 bits, most of them in the ORx FIFO, whose write enables
come from the orx_valid port, and left u_config's enables ungated as late at
the synthesis estimate. It is not used: the enables would not be registers,
and the flow would have to wire the inferred gates' test enables.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Loads
     - Enable
     - Saving on the workload
   * - u_capture/u_history_ram[i].u_wcg, u_target_wcg
     - clk_dsp
     - wclk of history RAM i and of the target RAM
     - row_we_q, the RAMs' write enable
     - 19.9 mW (5 x 3.97)
   * - u_capture/u_history_ram[i].u_rcg, u_target_rcg
     - gram_clk (clk_slv behind u_gram_cg)
     - rclk of the same RAMs
     - hist_re, the Gram engine's read enable
     - none (gram_clk is stopped); saves in learning runs
   * - u_capture/u_delay_wcg
     - clk_dsp
     - wclk of the delay RAM
     - line_we_q, high every other cycle
     - about 2 mW
   * - u_capture/u_delay_rcg
     - clk_dsp
     - rclk of the delay RAM
     - pipe_enable
     - about 4 mW
   * - u_orx_cg
     - clk_dsp
     - u_orx_align, u_orx_basis, u_orx_xbar: 2,526 registers
     - pipe_enable
     - about 4.6 mW
   * - u_capture/u_row_cg
     - clk_dsp
     - row, energy and delay-line read registers of u_capture: 660
     - pipe_enable
     - about 1.2 mW
   * - u_config/u_bank_cg
     - clk_dsp
     - live and host sets, scalar and symbol registers: 972
     - bank_enable
     - about 1.8 mW
   * - u_config/u_stage_cg
     - clk_dsp
     - solver staging set: 280
     - stage_enable
     - about 0.5 mW
   * - u_config/u_read_cg
     - clk_dsp
     - read stage A registers: 198
     - command_slot_q
     - about 0.4 mW
   * - u_config/u_answer_stage[s].u_cg, s = 3 to 15
     - clk_dsp
     - answer stage s: 32 each, 416 in all
     - command_pipe[s-1]
     - about 0.8 mW

The register figures assume 1.8 uW of clock-pin power a register at TT
(28.4 mW for 15,597 registers in release 1.2), and the tree below the
closed gates saves a share of the 8.8 mW of clock buffers on top. We expect
the workload to come out near 92 mW, against the goal of 109 mW.

The gates u_gram_cg, u_solver_cg and u_gram_store/u_ram_cg are those of
release 1.x and are kept as they are. Their enables are an OR of
registers: the busy flags and the synchronized reset of clk_slv, and for
u_gram_cg the held history flag, a clk_dsp hold register that loads while
clk_slv is high. The Gram engine and the solver are already stopped while idle,
so their register banks were not gated further in release 2.0. Release 3.0
adds load gates behind them (section Load gates).

Enables
~~~~~~~

- pipe_enable is a copy of capture_busy (the same next value), set in
  reset. A capture starts at
  the edge that sets capture_busy and takes its first row 14 cycles later,
  once every tap at the crossbar output comes from samples aligned with the
  latched gain. Every register that a row reads (ORx pipeline, delay-line
  read pipeline, row and energy registers) and the delay RAM's read port
  thus need only the edges from the one after start to the end of the
  energy check, and capture_busy is high from start to that end. A FIFO
  restart aborts the capture and clears capture_busy with it.
- The history and target RAMs are written only at edges where row_we_q is
  high, and the delay RAM where line_we_q is high, so each write clock
  passes exactly the write edges. The history read clocks pass the edges
  where hist_re is high, the only ones that read.
- bank_enable is set in reset, and otherwise follows a command in the input
  slot, solver_staged or res_req_q. A live set, host set, scalar or symbol
  register loads only one edge after a command slot (command_slot_q) or
  with solver_staged high, and solver_staged rises only after res_req_q.
- stage_enable was a copy of res_req_q in release 2.0. Release 3.0 clocks
  the staging set through the load gate u_staging_cg instead.
- Read stage A loads in the decode cycle of a command, when command_slot_q
  is high, and answer stage s only when command_pipe[s-1] shows a command
  moving into it. The output register takes the answer only with
  command_pipe[15].

The energy sums, the registers that feed the delay RAM's write port and
the bypass taps stay on the free clock in release 2.0: they must keep
running between captures, since a capture can start in any cycle and
reads up to 255 samples back. In release 3.0 the energy sums sit behind
load gates that are open in every idle cycle and on every row and energy
write, which are exactly the edges at which they loaded.

Test and reset
~~~~~~~~~~~~~~

In shift every gate is open through scan_en. In the capture cycle scan_en
is low and each gate follows its enable register, which scan has loaded, so
the test program must treat a gated register's capture as conditional on
that register (integration notes, section Clock gating). In release 3.0 a
load gate follows its combinational enable, whose sources scan has loaded.
pipe_enable and bank_enable are set by the synchronous reset, so their
gates open from the second edge in reset and the registers behind the bank
gate take their reset values. A load gate with a reset value opens from the
first edge in reset, since its enable takes the reset directly. The gates of the RAMs, the read stage and the
answer stages stay shut in reset; nothing behind them has a reset.

Layout
~~~~~~

- A gate that clocks one macro port takes the place of that port's clock
  buffer of release 1.x: it is off the tree while the tree is built, then
  fed from the net above the leaf buffer nearest to the macro, placed beside
  the macro's pin edge and sized (ICGx2, x3 or x4, SLVT) so that the macro is
  clocked about 25 ps ahead of its leaf flops, as in release 1.x.
- Every other gate is moved to the middle of its registers before the tree
  is built, and the tree is built through it.
- A gate whose registers hang on it directly (no tree behind it) stands in
  for a leaf buffer. The builder counts it as a sink of a leaf buffer, so
  after the tree is built it moves up onto the net that feeds that buffer,
  and its registers land with their neighbours.
- Release 2.0 kept the outline, pins, macro places, power grid and spare
  islands of release 1.x. Release 3.0 has its own outline (section RTL
  freeze), with the same arrangement.

Area recovery
-------------

Release 3.0 takes standard-cell area out of the release 2.0 netlist with
nothing changed at the ports, and lays the block out on a smaller outline
(section RTL freeze). The 2.0 floorplan netlist holds 14,286 um2 of
standard cells (``make area-report``, run record R25):

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Area (um2)
     - Share
   * - Registers (scan flops)
     - 15,395
     - 5,617
     - 39.3%
   * - Hold muxes (a cell on D that reads the register back)
     - 4,258
     - 537
     - 3.8%
   * - Inverters on a register's QN output
     - 8,001
     - 363
     - 2.5%
   * - Arithmetic (full and half adders, XOR)
     - 14,905
     - 2,720
     - 19.0%
   * - Selection (AND-OR and OR-AND cells)
     - 25,783
     - 3,447
     - 24.1%
   * - Other logic, clock gates, buffers
     - 22,790
     - 1,603
     - 11.2%

At 66% utilization with 3,558 um2 of macros, each 1% of standard-cell area
is about 0.8% of die area. The die limit of 27,700 um2 needs the floorplan
netlist at or under about 13,580 um2, 4.9% less than 2.0. We recover it at
its causes.

- Hold muxes. Register groups that hold their value are clocked through a
  gate shared by the group, whose enable is the group's load condition,
  instead of through a mux on each bit. The gates are written in the RTL
  (section Load gates): a dpd_clock_gate whose enable is the group's load
  condition, or'ed with the reset where the group has a reset value, and
  no enable behind it. A gate's enable may be combinational. Its setup at
  the gate must be met at SS with the flow's repair margin, and the own
  clock check times every gate enable at SS, TT and FF in both modes.
  Every gate has scan_en as its test enable.
- QN inverters. The kit's scan flops have a QN output only, so a register
  whose true value is read gets an inverter behind QN. Where a register is
  a plain copy of another, it holds the complement instead and takes the
  QN of the one before (section Register polarity).
- Synthesis effort. The synthesis runs at its highest effort, which maps
  the same logic into about 3% less area (run record R26).

Tried and not used, each for a reason (run record R26):

- The synthesis's own clock-gate inference (8 bits and more) removed 1,700
  hold muxes with no RTL change, but the project's equivalence proof found
  no relation between the registers of the RTL and of the gated netlist
  within 20 minutes, with the synthesis's hints or without, and the proof
  must hold. It also leaves every register with a synchronous reset
  ungated, which are most of the hold muxes in u_config.
- A netlist step after synthesis that lets flops store the complement
  where an inverter sits on both sides (1,347 flops, 79 um2): the same
  proof could not relate the complemented registers. The same saving is
  taken in the RTL where it is largest.
- Dropping constant and duplicate registers (the synthesis keeps them, so
  that registers pair by name with the RTL): about 200 registers and
  90 um2, against a weaker sign-off comparison of the RTL.
- The kit's weakest cell sizes (xp): 7% less area, but 200 ps slower paths
  at synthesis and no margin left for repair.
- Shorter words or fewer pipeline stages: no report shows an unneeded
  width or stage. The synthesis already removes bits that nothing reads,
  and the 16-cycle latency is identical for every configuration by design.

Clock insertion. A load gate in u_solver, u_gram or u_gram_store sits
behind u_solver_cg, u_gram_cg or u_ram_cg, a second gate level in clk_slv,
which had 28.5 ps of insertion room at SS in 2.0. These gates are few and
each drives one register group, and the own clock check measures
insertion through every gate.

Load gates
~~~~~~~~~~

A load gate clocks a register group that has no enable of its own. Its
enable is exactly the condition under which the group loaded in release
2.0, or'ed with the domain's synchronous reset where the group has a reset
value, so that the group takes its reset value as before. The gates of
release 2.0 whose registers keep their own enables are unchanged, except
u_stage_cg, whose staging set now sits behind a load gate.

.. list-table::
   :header-rows: 1

   * - Gates (clk_dsp unless stated)
     - Registers
     - Enable (each or'ed with reset where marked R)
   * - u_config/u_sym_len_cg, u_sym_long_cg, u_sym_period_cg,
       u_target_delay_cg, u_gain_i_cg, u_gain_q_cg, u_floor_target_cg,
       u_floor_orx_cg, u_diag_low_cg, u_diag_high_cg, u_lin_min_cg,
       u_lin_max_cg
     - one scalar register each (8 to 16 bits; the low 16 bits of the
       symbol lengths)
     - scalar write of its address, R
   * - u_config/u_host_lane[k].u_sel_cg, u_coef_i_cg, u_coef_q_cg
     - host selection (5 bits) and coefficient halves (14 bits) of lane k
     - host write of that field, R
   * - u_config/u_bank0_cg, u_bank1_cg
     - live selection and coefficients of bank 0 and 1 (264 bits each)
     - commit into that bank, R
   * - u_config/u_staging_cg
     - solver staging set (280 bits)
     - res_req_q and not solver_staged and not res_ack, R
   * - u_config/u_active_sel_cg, u_next_symbol_cg, u_epoch_cg
     - active selection (40), next symbol (8), epoch (16)
     - swap, symbol boundary, restart, R
   * - u_config/u_restarts_cg, u_captures_cg, u_commits_cg
     - event counters (16 each)
     - clear command or the counted event, R
   * - u_capture/u_latch_cg
     - start latches: gain, delay, epoch, selection (96)
     - capture start, R
   * - u_capture/u_row_count_cg, u_age_cg
     - row counter (7), sample age (8)
     - idle or row taken; age below 255, R
   * - u_capture/u_energy_orx_cg, u_energy_target_cg
     - energy sums (23 each)
     - idle or a row or energy write
   * - u_hold_hist/u_load_cg, u_hold_config/u_load_cg
     - hold registers of the clk_dsp to clk_slv crossing (57, 61)
     - the clk_dsp cycle that ends with a falling clk_slv edge, R

word_q keeps its mux, since its enable comes straight from the ports and
the input budget leaves no time for a gate's setup. The 4-bit high halves
of the symbol lengths keep theirs behind u_bank_cg.

The enables are combinational. Their worst setup at the gate, after the
flow's repair, is reported per gate by the own clock check. The reset
term comes from the synchronized reset, which is asserted asynchronously
like every synchronous reset of the block: a gate whose enable rises
during a clock edge may pass a short pulse, but its registers are being
reset and take their reset values on the following edges of the
24-cycle minimum reset.

A load gate cannot be checked by forcing it open, since its registers
would then load on every edge. make check-gating holds its RTL to the
port traces of the release 2.0 RTL instead (section Verification).

Register polarity
~~~~~~~~~~~~~~~~~

Two register chains are plain copies whose QN would each need an
inverter: the history taps of the basis generators (u_tx_basis and
u_orx_basis, taps 1 to 3 copy tap 0) and the kernel register of u_apply,
which copies the crossbar output. The odd taps hold the complement of the
tap before, and kern_q holds the complement of the kernel, so that each
flop takes the QN of its source directly and its own QN gives the true
value to its readers. The readers invert them in the RTL, and the
synthesis folds that inversion into QN. This saves 49 um2 at synthesis
(run record R26). Scan sees these flops as they are, which the test
program must know when it reads a scan dump (integration notes, section
Scan).

Resets
------

rst_dsp_n resets the clk_dsp and clk_slv domains, rst_orx_n the clk_orx
domain. Each is asserted asynchronously and released by a synchronizer on
its own clock; only these synchronizers use asynchronous flops, and they
stay out of the scan chains.

- Functional flops use synchronous reset or none. The datapath has no reset:
  during the minimum reset length of 24 clk_dsp cycles the input register
  feeds zero samples, which flush the 16 stages and the three taps.
- The divider has a synchronous reset from the synchronized clk_dsp reset,
  so clk_slv stops low at a clk_dsp edge, with no runt pulse, and restarts
  with a known phase. The clk_slv reset is released on the third clk_slv edge
  after the divider restarts, so every clk_slv flop sees at least two edges
  in reset (design review R7).
- The gates of flops with a reset are forced open while their domain is in
  reset, so gated flops are reset too (section Clock gating).
- rst_orx_n needs 4 clk_orx cycles: enough for its synchronizer to assert
  and for every write-side flop to see a clock edge in reset. The FIFO's
  clear handshake then restarts the reader whatever the phase.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count at K = 8 (K = 4)
     - Write clock
     - Read clock
   * - u_capture/u_delay_ram
     - fakeregfile_128x64
     - 1
     - clk_dsp through u_delay_wcg
     - clk_dsp through u_delay_rcg
   * - u_capture/u_history_ram[i]
     - fakeregfile_128x64
     - K/2 = 4 (2)
     - clk_dsp through u_wcg
     - clk_slv through u_gram_cg and u_rcg
   * - u_capture/u_target_ram
     - fakeregfile_128x64
     - 1
     - clk_dsp through u_target_wcg
     - clk_slv through u_gram_cg and u_target_rcg
   * - u_gram_store/u_gram_ram[j]
     - fakeregfile_64x64
     - K = 8 (4)
     - clk_slv through u_ram_cg
     - clk_slv through u_ram_cg

In release 1.x the history and target RAMs were already read on the clock
behind u_gram_cg, and the delay RAM's two ports ran on the free clk_dsp.

The kit ships no usable model of these macros, so the project has its own
(rtl/macros), and every figure that rests on their typical-only Liberty is
an estimate. Their read data leaves 218 ps after the clock, and their
inputs need 50 ps of setup and of hold at every corner. The clock plan
clocks each macro about 25 ps ahead of the flops that drive it, so that
input hold is met with few buffers. That costs setup on the write, address
and enable inputs, which are driven straight from flops for that reason,
and gives it to the read paths.

Size parameter
--------------

K is even, from 4 to 10, and sets the crossbars, lanes, history and Gram
macros and the cycle counts. A capture takes 128(K+3) clk_slv cycles: 896,
1,408 and 1,664 at K = 4, 8 and 10. Only K = 8 gives 14 macros; K = 10 adds
three and about 18% of area. The first synthesis at K = 8 is counted, and K
is set to the even value whose scaled count comes nearest 85,000 cells
(cells scale about as 1/3 + K/12 of the K = 8 count). The trial count and
the choice are in the run records.

Derivative crestone_dpd_k4
--------------------------

Release 4.0 adds a second part, ``crestone_dpd_k4``, for radios whose power
amplifiers need fewer kernels. It is the same RTL at K = 4, chosen by the
define CRESTONE_DPD_K4, which also gives the top its own name, so that the
two parts cannot be confused in a chip database. The cell is named
crestone_dpd_k4 in every hand-off view (GDS, LEF, Liberty, netlist, SPEF).
Without the define the RTL elaborates to crestone_dpd at K = 8, unchanged
from release 3.0.

The derivative keeps every port, pin edge and pin order, clock, mode, reset
and register address of crestone_dpd, and the TX latency of 16 clk_dsp
cycles, so the radio's latency budget and firmware do not change between
the parts. Firmware reads K from PARAM and uses lanes 0 to K-1. The
number formats, the exact solver arithmetic, the clock-gating rules and
every timing, power and layout target are the same.

What changes with K:

.. list-table::
   :header-rows: 1

   * - Figure
     - crestone_dpd (K = 8)
     - crestone_dpd_k4 (K = 4)
   * - Kernels selected of the 24 candidates, complex MACs in the apply array
     - 8
     - 4
   * - HOST_SEL, HOST_COEF_I and HOST_COEF_Q lanes (0x0100 + k, 0x0200 + k, 0x0300 + k), and the ACTIVE and SOLVER arrays likewise
     - k = 0 to 7
     - k = 0 to 3; addresses of k = 4 to 7 are unused (read 0, writes ignored)
   * - PARAM
     - 0x0208
     - 0x0204
   * - Gram lanes (K/2)
     - 4
     - 2
   * - Gram entries K(K+3)/2, passes K+3
     - 44, 11
     - 14, 7
   * - GRAM_CYCLES, history reads of a capture, 128(K+3) clk_slv cycles
     - 1,408
     - 896
   * - GRAM_BUSY high for a capture with a free bank, 2 x 128(K+3) + 18 clk_dsp cycles
     - 2,834
     - 1,810
   * - Capture, rows of K kernels and a target
     - 128 rows of 8 kernels
     - 128 rows of 4 kernels
   * - Cholesky solve, K by K, values written K(K+3)/2
     - 8 by 8, 44
     - 4 by 4, 14
   * - Solve time alone, SOLVER_BUSY high, clk_dsp cycles (run R62). An aborted solve ends earlier, by the row of the abort, and an accepted one stays busy while its result waits for a guard window to close
     - 7,854 rejected, 7,864 accepted
     - 1,882 rejected, 1,892 accepted
   * - Macros: fakeregfile_128x64 (delay, K/2 history, target), fakeregfile_64x64 (Gram, K)
     - 6 and 8, 14 in all
     - 4 and 4, 8 in all
   * - Synthesized cells (trial, same script)
     - 81,888
     - 55,939
   * - Cell ceiling of the sign-off limits
     - 170,000
     - 114,000

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The derivative is judged by signoff/crestone_dpd_k4.toml with its own
design file, design_k4.json, which passes CRESTONE_DPD_K4 to the RTL and to
the testbench. The testbench follows the define, since a bench may not
override parameters, and the reference model takes K, so both parts are
verified from the same sources. The derivative is built in build/k4 by
its own make targets, and ``make signoff`` keeps building and judging
crestone_dpd. CI runs both parts side by side, each at the thread count
of its sign-off build (8 and 4): the lock, design, bench, mutants and
coverage checks beside the flow to GDS, then the routing and slack
checks, the equivalence proof, the early run and the gating and
floorplan checks of each layout.

An RTL change made for the derivative must not change crestone_dpd: the
K = 8 elaboration is proved equivalent to the release 3.0 netlist after
each such change, or crestone_dpd is rebuilt and signed off again.

Power goal
~~~~~~~~~~

The power goal of release 2.0 (at most 109 mW of workload power at TT) was
derived from the workload of crestone_dpd, and the derivative meets it at
half, so it would judge nothing. The derivative's goal is derived from its
first pass in the way that release 3.0 derived its own goal from release
2.0: at most 2% above the workload power of run R35 at TT (54.203 mW), so
at most 55.3 mW. The sign-off configuration of the derivative holds this
goal in place of 109 mW. Like every power figure of the parts, it is an
estimate on the typical-only register-file models and the assumed macro
power.

Speed grade crestone_dpd_hs
---------------------------

Release 5.0 adds a speed grade of crestone_dpd for radios that run the same
stream at 1.1 times the sample rate. It is crestone_dpd (K = 8, 14 macros)
with all three functional clocks 10% faster, so that the ORx stream still
delivers one sample per clk_dsp cycle on average. The define CRESTONE_DPD_HS
selects the top module crestone_dpd_hs at K = 8, as CRESTONE_DPD_K4 selects
crestone_dpd_k4, and the cell is named crestone_dpd_hs in the RTL top and in
every hand-off view. Until the push of the grade its RTL is crestone_dpd's
under another name.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - crestone_dpd
     - crestone_dpd_hs
     - Period
     - Loss per path
   * - clk_dsp
     - 1474.56 MHz
     - 1622.016 MHz
     - 616.516 ps
     - 61.7 ps
   * - clk_slv (divide by two)
     - 737.28 MHz
     - 811.008 MHz
     - 1,233.033 ps
     - 123.3 ps
   * - clk_orx (asynchronous)
     - 491.52 MHz
     - 540.672 MHz
     - 1,849.550 ps
     - 185.0 ps
   * - scan_clk
     - 200 MHz
     - 200 MHz
     - 5,000 ps
     - none

The loss per path is what a path of each kind has less than at
crestone_dpd:

- clk_dsp paths, and the clk_dsp and clk_slv crossings in both
  directions, are timed over one clk_dsp period and lose 61.7 ps.
- Paths inside clk_slv (the Gram lanes and the Cholesky recurrence) are
  timed over one clk_slv period and lose 123.3 ps, twice the crossings'
  loss. The trials report them apart from the crossings.
- clk_orx paths (the ORx input register and the FIFO write side) lose
  185.0 ps. The ORx crossings are bounded by one clk_dsp period in the
  constraints, which shrinks with the clock to 616.5 ps.
- Port paths lose the whole of it, because the port budgets stay in
  absolute time. Inside the block there are 616.5 - 270 - 20 = 326.5 ps
  left to the TX input register (388 ps at crestone_dpd), 291.5 ps from
  the TX output register (353 ps) and 1,849.6 - 1,020 - 60 = 769.6 ps to
  the ORx input register (955 ps).
- The rst_dsp_n release window of the interface (Resets) shrinks with the
  period and the clock's insertion delay. On the grade's trial layout
  (R52) at SS, TT and FF, a clk_dsp edge takes a release from 86 ps after
  it to 336 ps before it (run R61, ``make hs-reset-window``), against 108
  and 356 ps at crestone_dpd.

What stays
~~~~~~~~~~

The grade drops into the same site, firmware and testbench as crestone_dpd,
so everything that a chip or its firmware sees stays:

- clock names and modes (func, shift), and the uncertainties (setup 20, 40
  and 60 ps, hold 8 ps), which model the same clock sources;
- the port budgets in absolute time (TX in 270 ps, TX out 305 ps, ORx in
  1,020 ps, against the mean clock arrival at the port registers), since
  the logic around the block keeps its delays when only the rate rises;
- ports, pin edges, layers and order, register addresses and values (PARAM
  included), the 16-cycle TX latency, and every cycle count at the ports
  that the interface specifies: GRAM_BUSY length (2,834 clk_dsp cycles for a
  capture with a free bank) and rise slot, and hold-register parity;
- every target of this specification, held as for crestone_dpd: no setup
  or hold violation in either mode at SS, TT and FF with OCV; hold buffers
  at most 7%; skew at most 60 ps per domain over every sink; insertion at
  most 380 / 450 / 380 ps; TX latency at most 17 clk_dsp cycles and the same
  for every configuration; SLVT at most 25% of the cells; signals on M1 to
  M7; static IR drop at most 2% per rail.

Only the solve time may change: it is not a specified cycle count, and the
bench's held-write gap, which follows it, is passed by the plusargs
held_gap and reference_gap. A retimed Gram lane that added one register
would make GRAM_BUSY 2,836 cycles against the specified 2,834, so the push
may not deepen the lanes without taking a cycle back elsewhere on the same
path.

Figures in time
~~~~~~~~~~~~~~~

Counts in cycles and slots stay, so every figure that the interface gives
in time shrinks by the clock ratio:

.. list-table::
   :header-rows: 1

   * - Figure
     - crestone_dpd
     - crestone_dpd_hs
   * - TARGET_DELAY reach, D from 0 to 255 slots
     - 172.9 ns
     - 157.2 ns
   * - Symbol group of 737,280 slots (the interface's example)
     - 0.5 ms
     - 0.4545 ms; 0.5 ms is 811,008 slots
   * - rst_dsp_n minimum low time, 24 clk_dsp cycles
     - 16.28 ns
     - 14.80 ns
   * - rst_orx_n minimum low time, 4 clk_orx cycles
     - 8.14 ns
     - 7.40 ns

Macro power
~~~~~~~~~~~

The register files have a typical view only, and their power is the
assumed figure of crestone_dpd raised by the clock ratio of 1.1, since the
same accesses come 1.1 times as often: 4.4 mW per 128x64 and 2.75 mW per
64x64 macro, 6 x 4.4 + 8 x 2.75 = 48.4 mW in all. The IR drop check uses
these figures.

The workload power goal of the grade is derived from its first trial, as
the derivative's was: at most 2% above the workload power of trial R48 at
TT (97.40 mW), so at most 99.3 mW. A goal scaled from the 109 mW of
release 2.0 would have left some 17 mW unjudged, enough for most clock
gates of release 2.0 to stay open.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The grade is judged by signoff/crestone_dpd_hs.toml, which includes its
locked limits (the clocks above, the same uncertainties and port budgets,
the raised macro power, at most 170,000 cells, a die of at most 28,935 um2,
which is 5% above crestone_dpd's 27,557 um2, and the throughput, latency and
spread goals). Its design file, design_hs.json, passes CRESTONE_DPD_HS to
the RTL and to the benches, and runs the bench on the K = 8 cases at the
grade's clock (+period_ns=0.616516). Two bench runs name the clk_orx phase
in picoseconds; at the grade it is scaled by the clock ratio (1,545 and
818 ps for 1,700 and 900 ps), so that the ORx edge falls at the same point
of its period.

The periods come from one set of constraint files: constraints/
clocks_func.sdc chooses them by the part that DESIGN names, which make
exports to every tool and the grade's sign-off modes set. The grade is built
in build/hs by ``make hs-TARGET`` at 4 place and route threads. Its gating,
scan, reset and equivalence checks are those of crestone_dpd run under the
grade's top.

In CI, mutants and coverage run at a part only where its elaboration
differs from another part's; a whole sign-off runs them at every part.
``make hs-same-elaboration`` shows that the grade's elaboration is
crestone_dpd's byte for byte under the other top name, so until the push
CI runs them at crestone_dpd alone; ``make same-elaboration`` and ``make
k4-same-elaboration`` show that crestone_dpd and crestone_dpd_k4 elaborate
as in release 4.0. An RTL change for the grade goes under its define, or
into the shared RTL, in which case crestone_dpd and crestone_dpd_k4 are
signed off again (section Push plan).

Outline
~~~~~~~

The grade keeps crestone_dpd's outline (203.31 by 135.54 um, 27,557 um2)
and its pin table of release 3.0, as long as its frozen scan netlist keeps
the starting utilization at most 67% there. Otherwise a 3:2 outline at 66%
is derived from that netlist, within the locked 28,935 um2: the core is
(cells + 3,558) / 0.66 on the site and row grid, with the margins of 3.24
and 2.16 um, and the pin table is rebuilt for it with scripts/pin_table.py.
The floorplan check holds the grade to 67% on the kept outline and to the
die budget. At the trials the grade's scan netlist, synthesized at its
clocks, starts at 66.47% on the kept outline (R48), so the grade is a
drop-in part so far. The rule is applied again at the grade's RTL freeze,
after the push, and the outline then joins the grade's limits. The die
budget holds at most 14,341 um2 of standard cells at 66%, and a push that
needs more must take area back.

The spare islands of crestone_dpd stay. No setup slack is reserved for a
metal-only change until the push has closed the clocks; the budget of such
a change is set at the grade's release.

Trials
~~~~~~

Two trials took the release 4.0 RTL as crestone_dpd_hs through the whole
flow on crestone_dpd's outline and pins, and through the sign-off and the
own checks (run records R48 to R53). Trial 1 (R48) ran the release flow
unchanged. Trial 2 kept the threshold voltages of synthesis in every
repair, first with high-effort sizing as well (R50), then without it,
since that setting is no OpenROAD option (R52, with its whole sign-off
R53). The grade's flow is that of R52.

.. list-table::
   :header-rows: 1

   * - Figure
     - R48, release flow
     - R50
     - R53, the grade's flow
     - Target
   * - Setup at SS, func (sign-off)
     - +18.1 ps
     - -18.3 ps, 217 endpoints
     - -6.3 ps, 21 endpoints, TNS -43 ps
     - at least 0
   * - Hold at FF, func (sign-off)
     - +3.4 ps
     - +10.5 ps
     - +10.1 ps
     - at least 0
   * - SLVT share of cells
     - 27.83%
     - 17.20%
     - 16.86%
     - at most 25%
   * - clk_slv insertion at SS
     - 473.3 ps
     - 441.5 ps
     - 439.5 ps
     - at most 450 ps
   * - clk_dsp skew at SS
     - 52.5 ps
     - 59.3 ps
     - 57.3 ps
     - at most 60 ps
   * - Hold buffers, share of cell area
     - 2.57%
     - 2.89%
     - 2.96%
     - at most 7%
   * - Workload power at TT
     - 97.40 mW
     - 98.10 mW
     - 98.14 mW
     - at most 99.3 mW

The release flow meets the clocks, but only because its repairs swap cells
to SLVT until 27.83% of them are SLVT (10,431 swaps in the clock-tree
stage alone). Its clk_slv tree also comes out 60 ps later at its latest
sinks (the solver's coefficient rows) than crestone_dpd's, past the
insertion limit. Of the 32 ps by which it is later than R50's (441.5 ps),
24 ps lie before the clk_slv root buffer, where the clk_dsp root mux drives
11.0 fF against 6.2 fF; why the repairs left the root so loaded was not
traced further. With the threshold voltages of synthesis kept, SLVT stays
under 17.3%, the clock limits hold, and setup misses by 6.3 ps at SS on
21 endpoints (R53).

The worst paths are made of cells: on every failing path the wire delay is
2 to 10 ps of 510 to 580 ps. The crossbars and the Gram lanes, whose
floorplan the trials could have changed, keep +21.4 ps (u_tx_xbar) and
+72.1 ps (u_gram) in R53 with the most wire of any unit (10 to 19 ps), so
no floorplan setting was changed. Paths inside clk_slv keep +72.1 ps, the
clk_dsp to clk_slv crossings +9.6 ps and the clk_slv to clk_dsp crossings
+40.7 ps.

Push plan
~~~~~~~~~

The failing endpoints of the grade's flow (R53, ``make hs-path-report``
at SS in functional mode; its count of 22 includes one endpoint within
0.2 ps of the sign-off's 21), and the units that come within 10 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing (R53)
     - Worst R53 / R50
     - Cause
     - Fix and estimated gain
     - Cycle counts
   * - u_apply
     - 21
     - -6.6 / -18.5 ps
     - Logic depth: products_q to the lane sums (si_lane_q, sq_lane_q),
       12 to 15 cells, 545 to 576 ps of cell delay, fanout 5 to 6, and
       coef_sel_q to products_q, 15 to 16 cells; wire 4 to 7 ps
     - SLVT on the failing cones within the 25% budget, which R53 leaves
       8 points short of (the lane-sum cones carry 3 to 7 SLVT cells of 13
       to 16; R48 shows that swaps there give +20 ps). The multiplier cones
       from coef_sel_q are 12 of 16 SLVT already, so for them, or if the
       budget does not suffice, retiming inside the existing stages: one
       carry-save level of the lane sum moves into the products stage,
       about 35 ps.
     - Kept: no stage is added, TX latency stays 16
   * - u_capture
     - 1
     - -0.8 / -5.8 ps
     - energy_copy_q to square_nibble_q, 17 cells, 13 SLVT
     - Sizing; the square's partial products split across its existing
       stage if needed, about 30 ps
     - Kept
   * - u_tx_basis, u_orx_basis
     - 0
     - +1.8, +2.6 / -10.1, -6.3 ps
     - Basis products (m2, m4, xm4 stages, 14 to 17 cells), fanout up to
       35 on m2_s3 and 27 on m4_s5
     - A copy of the high-fanout m2_s3 and m4_s5 registers, about 30 ps on
       those paths; SLVT on the cones
     - Kept
   * - u_config
     - 0
     - +5.0 / -1.4 ps
     - Port path: tx_in_flag to the input register, 7 cells and 231 ps of
       the 326.5 ps left inside the block
     - Sizing and placement of the input selection near the west pins
     - Kept
   * - u_orx_align, u_orx_fifo
     - 0
     - +8.4, +9.2 / -1.9, -0.9 ps
     - Fanout 28 of u_orx_fifo/sample_out and 44 of the read pointer
       (98 ps clock-to-output)
     - A copy of the read pointer registers for the word select, about
       30 ps
     - Kept
   * - u_gram, u_solver (clk_slv)
     - 0
     - +72.1 / +44.0 ps
     - None failing
     - None
     - Kept

The push therefore starts with the implementation: a budget of SLVT swaps
on the failing cones, held under 25% of the cells, with the clock tree
left to the tree stage (R48's clk_slv insertion shows what happens when the
repairs may spend freely). RTL changes follow only where that leaves
misses or where a fix above is cheaper in RTL. Every fix above keeps every
specified cycle count at the ports: no stage is added, so the TX latency,
GRAM_BUSY length and rise slot and the hold-register parity stay. Only
flop-to-flop fixes are allowed on the clk_slv to clk_dsp endpoints that
set a specified count (STATE busy bits, event toggles). A fix that
lengthened the solve would move the bench's held-write gaps (passed by
plusargs) and the gating check's reference, which would then need the same
solver timing.

Register copies and retiming inside a stage keep the function, so the
RTL changes go into the shared RTL rather than under the grade's define:
code under the define would get no mutants or coverage until the grade
runs them. crestone_dpd and crestone_dpd_k4 are then built and signed off
again, and make same-elaboration shows which of them changed.

Floorplan
---------

The outline is 3:2 (width to height), sized for 66% utilization: standard
cells of the scan netlist plus macros over the core. The macros take
6 x 280.9 + 8 x 234.1 = 3,558 um2. With the first estimate of 14,000 um2 of
cells the core is (14,000 + 3,558) / 0.66 = 26,600 um2, about 200 by 133 um.
The outline is fixed at RTL freeze from the measured scan netlist.

RTL freeze
~~~~~~~~~~

The RTL of release 3.0 is frozen at commit 39c84c1. Its scan netlist
(after the flop swap of the floorplan stage) holds 13,463 um2 of standard
cells (``make area-report``), so the core is (13,463 + 3,558) / 0.66 =
25,790 um2 on a 3:2 outline. On the site and row grid this gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Releases 1.0 to 2.0
   * - Core
     - 196.83 by 131.22 um (25,828 um2), 3,645 sites by 486 rows
     - 200.50 by 133.65 um (26,797 um2), 3,713 sites by 495 rows
   * - Die, with margins of 3.24 and 2.16 um
     - 203.31 by 135.54 um (27,557 um2)
     - 206.98 by 137.97 um (28,557 um2)
   * - Starting utilization
     - 65.90%
     - 65.97% at the 1.0 freeze, 66.59% in 2.0
   * - Outline ratio
     - 1.5000
     - 1.5002

The die is 3.5% smaller than that of release 2.0, within the limit of
27,700 um2. The flow takes the core from its settings and does not size it
from the netlist, so later netlists keep the outline. The floorplan check
compares the die with these figures and reports the start utilization on
it.

The RTL of the derivative crestone_dpd_k4 is frozen at commit e3572cc,
which adds only its top name to the RTL of the release 3.0 freeze. Its
scan netlist holds 9,314.1 um2 of standard cells (``make k4-area-report``
on the floorplan netlist, 55,931 cells after the flop swap), and its
eight macros take 4 x 280.9 + 4 x 234.1 = 2,060.0 um2, so the core is
(9,314.1 + 2,060.0) / 0.66 = 17,233 um2 on a 3:2 outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - crestone_dpd_k4
   * - Core
     - 160.812 by 107.190 um (17,237 um2), 2,978 sites by 397 rows
   * - Die, with margins of 3.24 and 2.16 um
     - 167.292 by 111.510 um (18,655 um2)
   * - Starting utilization
     - 65.98%
   * - Outline ratio
     - 1.5003

The die is 32% smaller than that of crestone_dpd. The rows on either side
(396 and 398) give 66.33% and 65.66%, further from the target. The flow
takes this core from its settings, and the floorplan check holds the die
to 18,700 um2 and reports the start utilization on it. Since release 4.0
the die is also a goal of the derivative's locked limits (at most
18,700 um2), which the sign-off judges. The physical plan
of the derivative is in the note K = 4 derivative: physical plan.

The record of release 1.0 follows. The RTL was frozen at commit 4721d3e.
Its scan netlist (after the flop
swap of the floorplan stage) holds 14,120 um2 of standard cells, so the
core is (14,120 + 3,558) / 0.66 = 26,785 um2 on a 3:2 outline. On the
site and row grid this gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 200.50 by 133.65 um (26,797 um2)
   * - Die, with a 3.24 um margin
     - 206.98 by 137.97 um (28,557 um2)
   * - Starting utilization
     - 65.97%
   * - Outline ratio
     - 1.5002

The flow takes this core as 3,713 sites by 495 rows from its settings and
does not size it from the netlist, so later netlists keep the outline. The
floorplan check compares the die with these figures and reports the start
utilization on it.

After freeze an RTL change needs a reason from a report, a review or a
failing test. The hold registers of the clk_dsp to clk_slv crossing (see
Clocks and modes) came after freeze, from the second design review. They
add 118 flops, and the start utilization on the frozen outline is 66.48%.

- The TX path runs west to east across the southern half: u_tx_basis at the
  west edge, then u_tx_xbar and u_apply, and the output register at the
  east edge.
- The ORx pins enter at the north edge near the middle, with u_orx_fifo and
  the clk_orx logic right behind them.
- The six 128x64 macros stand in a row along the north edge west of the ORx
  pins, in back-to-back pairs whose pin edges face a channel of logic. The
  history and target RAMs are nearest the middle, where u_gram reads them.
- The eight 64x64 macros form two rows of four in the north-east corner,
  with u_gram and u_solver below them, each lane beside its two RAMs.
- Macros are placed flush with the core edge with a halo, and the channels
  between them get soft blockages so that logic does not crowd their pin
  faces.
- West and east pins use horizontal layers, north and south pins vertical
  ones. Signals route on M1 to M7.

Power grid
~~~~~~~~~~

The grid uses the M1 and M2 rails and straps on the upper layers. M5 straps
cross the macros' M4 supply stripes, so the macros need no rings, which
would not fit between back-to-back pairs anyway. The grid is fed at the
block's top-layer pins. The static drop must stay within 2% of the supply
on each rail with 4 mW per 128x64 macro and 2.5 mW per 64x64 macro, 44 mW of
macro power in all. In a hierarchy the 2% is shared between the levels,
since their drops add; this block is the only level.

Scan
----

Every functional flop becomes a scan flop after the floorplan, in 16 chains
stitched by location after global placement. A chain that passes from one
clock tree to another gets a lockup latch, and no chain ends on a
synchronizer's first stage. In shift mode the resets are held inactive by
scan_mode and the clock gates are open through scan_en. The scan ports are
timed on scan_clk with 1,000 ps of input and output delay, a fifth of the
shift period, which leaves the test controller's routing most of the cycle.

scan_en takes the same budget: it may change from 0 to 1,000 ps after the
mean scan_clk arrival, and shift mode times its setup and hold at every
scan flop's SE pin and every clock gate's test enable, both values of it,
at SS, TT and FF. It drives 15,382 SE pins and the test enables of the
three clock gates, so it is distributed by a buffered tree, built after
the placement repairs: leaves of BUFx4 clustered in square tiles of about
24 loads, the tiles clustered again in the same way, and one buffer
beside the pin, so that the port sees one load. The repairs of the
timing-driven placement are kept off the port's net until the tree is
built, since they would otherwise make chains of buffers of their own.
The later repairs resize and rebuffer the tree like any other net: in
the final layout of run R12 it has 945 buffers and inverters in up to 10
levels, with an even number of inverters to every load (``make
integration-figures``). At 5,000 ps of period its depth costs nothing; its
use is to keep the edges at the SE pins within the pins' 320 ps limit (231 ps at
SS in R12) and to give each load a bounded arrival, which hold needs,
since scan_en may change as early as the clock edge.
What shift mode times of a capture cycle is set out in the integration
notes (Crestone-DPD integration notes, section Scan, Capture timing).

Spare cells
-----------

Each front-end SoC places eight copies of the block, so a functional fix
after tape-out that needs only metal masks saves the base layers of every
die. The block therefore carries spare cells for metal-only changes. They
are not part of the design's function until a change uses them: in
release 1.1 no spare drives a net, and every cell count of these documents
gives the free spares apart. Release 1.2 uses eleven (section Release 1.2
change).

Islands stand on a grid over the core, inserted after placement and its
repairs and before the clock tree. The grid has ceil(core / 16.2 um)
columns and rows, 13 by 9 on the 200.50 by 133.65 um core, so its step is
15.42 by 14.85 um, and a point of the core lies at most
hypot(7.71, 7.43) = 10.7 um from the nearest grid centre. A grid centre that
falls on a macro or its halo moves to the nearest edge of that keep-out,
which puts islands into the channels between the macro pairs and along the
macro rows. One that would then lie outside the core or crowd another
island is dropped. That leaves 103 islands of the 117 grid points. The
limit is that every register lies within 12 um of an island centre, the
distance at which a new M2 to M4 connection adds a few femtofarads and a
few picoseconds, well inside the slack that a fix in a clk_dsp cycle
needs. The pitch 16.2 um is sixty rows.

Each island is one row of the following set, sized from what a small
logic change needs where it happens:

.. list-table::
   :header-rows: 1

   * - Cell (RVT)
     - Count
     - Width, um
     - Use
   * - SDFHx1
     - 2
     - 1.350
     - a register stage or a two-bit state change (a scan flop, like every
       flop of the block)
   * - NAND2x1, NOR2x1
     - 2 each
     - 0.324
     - gating terms of either polarity
   * - INVx1
     - 2
     - 0.162
     - polarity, and with AO22 a 2-input mux
   * - AOI21x1, OAI21x1
     - 1 each
     - 0.432
     - an enable or a clear added to an existing term
   * - AO22x1
     - 1
     - 0.486
     - a 2-input mux with one INVx1 (the kit has no mux cell)
   * - XOR2x1
     - 1
     - 0.648
     - a comparison or an inverted condition
   * - BUFx2
     - 1
     - 0.270
     - drive for a longer new wire, or delay on a hold path
   * - TIEHIx1
     - 1
     - 0.162
     - a constant 1
   * - TIELOx1
     - 1
     - 0.162
     - the island's tie: holds every spare input at 0, or gives a constant 0

An island is 6.912 um wide and 1.866 um2, and 103 islands take 192 um2,
1.3% of the design's standard-cell area (about 15,100 um2). The budget is
0.5% to 2%. About 1% is usual, and the reach of 12 um sets the island
count, so the set per island stays small.

- Every input is tied to the island's TIELOx1. Outputs float. A tied-low
  input keeps each spare's output static and its leakage at one known
  state.
- The spare flops' clock pins sit on the ungated root clock net of the
  domain of the nearest register. The tree is then built with them as
  sinks, so connecting one later changes no load on the tree and needs no
  clock rewiring, which a metal-only change could not balance. The cost is
  206 more clock pins beside the design's 15,382 flops, 1.3% more
  clock-pin power, with D, SI and SE held at 0 so that the flops never
  change state. A flop with its clock tied would need a new branch of the
  tree to be used.
- The spares and their tie nets are kept (dont_touch) through timing
  repair, resizing and fill. The spare flops are kept from the tree step
  on, since the tree builder must first connect them.
- The floorplan check reports the spares by kind and island and the
  largest register-to-island distance, and fails on a missing island, a
  spare output that drives a net, or an input off its island's tie. For a
  change it reports the spares as used and free by kind, and accepts only
  the spares of the change's connection list, wired as listed.

Release 1.2 change
------------------

Release 1.2 adds the output clip flag, STATUS bit 8 (TX_CLIPPED), and
reads version 2 in PARAM (Crestone-DPD interface, section Registers). It is
made as a metal-only change of the routed 1.1 database with spare cells, so
the base layers of 1.1 stay valid. The frozen RTL, scripts and layout of
1.1 are kept, and the change is a patch and a scripted stage on top.

Logic
~~~~~

In the RTL the apply array gains a register beside y_out, clip_out, set
when stage 15 saturates either part. The configuration block sets STATUS
bit 8 from clip_out and sample_pipe[15] with the same sticky rule as the
other bits, and its read mux returns bit 8 at STATUS and 0x0208 at PARAM.
Synthesis of the patched RTL adds exactly two registers,
u_apply/clip_out and u_config/status[8], and changes the cones of
page_value_q[8] and page_value_q[9] (read stage A, bits 8 and 9 of the
scalar page). No tool computes a functional patch, so the cones are mapped
by hand onto spare cells and nets that 1.1 already has. Every existing net
that the map uses was found by evaluating its cone in the 1.1 netlist, and
the equivalence check against the patched synthesis proves the result.

- Saturation. The 1.1 netlist already forms, for each part, the net that
  is high when the seven top bits of the shifted sum agree, which selects
  y_out's value (_033579_ for the real part, net2299 for the imaginary
  part). clip_out's next state is the NAND of the two.
- Sticky bit. With QN outputs only, status[8]'s next state is
  rst_n AND (clip_out AND sample_pipe[15] OR NOT clear AND status[8]),
  formed as NOR2, INVx1, OAI21 and an AO22 whose second pair stays on the
  tie net, so that it is a 2-input AND.
- Read mux. Bit 8 becomes (old bit 8 AND NOT offset=PARAM) OR
  (offset=STATUS AND status[8]), a NAND2 and an OAI21. Bit 9 becomes
  old bit 9 OR offset=PARAM, an INVx1 and a NAND2. The offset decodes and
  the old bits are existing nets. At STATUS the old bit 8 is 0, and at
  PARAM the old bits 9 and 8 are 0 and 1.

Spare assignment
~~~~~~~~~~~~~~~~

Each part of the change goes to the island nearest its existing nets.
The connection list, one pin a row with its function, is the change's
source, and the stage and the floorplan check read it.

.. list-table::
   :header-rows: 1

   * - Island (centre, um)
     - Cell
     - Function
     - Inputs
   * - spare_33 (119, 40)
     - nand2x1_0
     - clip_out next state
     - _033579_, net2299
   * -
     - sdfhx1_0
     - clip_out
     - D from the NAND2, SE and SI on the tie
   * - spare_44 (88, 55)
     - nor2x1_0
     - clip in a sample slot
     - clip_out (QN), sample_pipe[15] (QN, net _000045_)
   * -
     - invx1_0
     - its inverse
     - the NOR2
   * -
     - oai21x1_0
     - bit kept or set
     - clear_cmd (net7317), status[8] (QN), the INVx1
   * -
     - ao22x1_0
     - reset applied
     - rst_n (net4293), the OAI21; B1 and B2 on the tie
   * -
     - sdfhx1_0
     - status[8]
     - D from the AO22, SE and SI on the tie
   * - spare_45 (104, 54)
     - nand2x1_0
     - old bit 8 outside PARAM, inverted
     - _093463_, offset not PARAM (net2342)
   * -
     - oai21x1_0
     - read bit 8
     - offset not STATUS (net2345), status[8] (QN), the NAND2
   * -
     - invx1_0
     - old bit 9, inverted
     - _093604_
   * -
     - nand2x1_1
     - read bit 9
     - the INVx1, net2342

Both flops are clocked from the leaf nets that the 1.1 tree built for them,
so the tree and its balance do not change. Eleven spare cells are used and
1,534 stay free. Where several nets carry the same function (the reset and
the offset decodes are buffered into many copies), the copy was taken whose
1.1 wiring stays on M2 to M5 and that lies nearest its island, because a
rerouted net loses its old wiring and one with M6 or M7 would change those
masks. A first trial with net3092, net2341 and _046135_ changed M6, M7
and V6 (run record R14).

Routing and masks
~~~~~~~~~~~~~~~~~

The nets that the change touches are rerouted and every other net is held.
They are 11 new nets, the 9 existing nets that gain or lose a pin
(_033579_, net2299, _000045_, net7317, net4293, _093463_, _093604_,
net2342, net2345) and the tie nets of the three islands, whose used pins
leave them: 23 nets, which is the bound on nets rerouted. The router moves
neighbouring wires to make room unless they are held, so in the routing
session every other net is made a special net whose shapes are fixed
special wires, the 23 nets are routed on M2 to M5, and only their wiring is
put back into the 1.1 DEF. Cells, fill and the clock tree are not touched.
M6 to M9 and the vias V5 to V8 therefore keep every shape of 1.1. M1 and V1
change, because each new pin connection lands a VIA12 on the cell's M1 pin,
and M2 to M5 and V2 to V4 carry the new wires.

Timing
~~~~~~

Every new path is a clk_dsp path of 678.17 ps with the same uncertainty
and margins as 1.1. The budget of a branch is the 1.1 slack of the path
that it extends, less about 25 ps for each spare gate at SS and the delay
of its new wire, which an x1 driver gives about 1 ps per micrometre. The
islands were chosen so that no new net is longer than about 50 um. The
metal-only stage reports setup and hold at every pin that the change
drives, and the worst path through each rerouted net, in every scene. The
measured figures are those of the routed change (the flow's extraction,
run R15).

.. list-table::
   :header-rows: 1

   * - Branch
     - 1.1 slack at SS, ps
     - New logic
     - Setup at SS, ps
     - Hold at FF, ps
   * - si_shifted_q, sq_shifted_q to clip_out
     - 153 (to y_out)
     - NAND2
     - +154.6
     - +92.5
   * - clip_out, clear_cmd, rst_n to status[8]
     - new start point, 177 (clear to status[7])
     - 46 um of wire, NOR2, INVx1, OAI21, AO22
     - +292.1
     - +76.0
   * - word_q (offset) to page_value_q[8]
     - 127
     - NAND2, OAI21
     - +51.0
     - +102.2
   * - status[8] to page_value_q[8]
     - new start point
     - 16 um of wire, OAI21
     - over +390
     - +50.7
   * - word_q (offset) to page_value_q[9]
     - 133
     - INVx1, NAND2
     - +63.6
     - +96.2

The shortest new path, status[8] through one OAI21 into page_value_q[8],
joins two leaves of the tree, so its hold was measured, not assumed. The
rerouted nets keep their old loads on new wiring. The worst setup through
them is +51.7 ps (clear_cmd to the COMMITS counter, 95 ps in 1.1, since
net7317 now also runs to island 44) and the worst hold +34.0 ps
(sample_pipe[15]). The bound of 23 rerouted nets holds only without
repair. Each spare buffer that a hold or slew repair needs adds one net,
and one more if it comes from a fourth island, whose tie net then
changes.

Scan
~~~~

The two new flops are not stitched into a scan chain. Stitching would cut
two chain links and tap the scan_en tree, which adds at least five
rerouted nets, new shift-mode hold paths and a new chain length, for two
flops. The chains, their order and their lengths stay as in 1.1, so the
scan shift check and the chain table are unchanged.

What is lost is scan access to the two flops. clip_out and status[8] can be
neither loaded nor observed by scan, so an ATPG run must treat them as
non-scan cells. In capture, page_value_q[8] sees status[8] through the
OAI21 when the offset is STATUS, which makes that capture unknown unless
it is masked. The faults of clip_out, status[8] and their seven gates
(spare_33 and spare_44) are then not scan-testable. The four gates of
spare_45 lie between word_q and page_value_q, both scan flops, and stay
testable, except for the OAI21 input from status[8]. The scan patterns of
1.1 do not carry over in any case, since the captures of page_value_q[9:8]
change at PARAM and STATUS. The functional test must then cover the change
with this sequence: a clipped sample and a STATUS read (bit 8 set), a
CLEAR and a read (clear), a command slot whose word would clip as a sample
and a read (clear), a clipped sample then reads of ID and PARAM (bits 9:8
read 11 and 10), and a reset and a read (clear).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget
     - Left inside the block
   * - tx_in_*
     - west
     - clk_dsp
     - input 270 ps
     - 678 - 270 - 20 = 388 ps to the input register
   * - tx_out_*
     - east
     - clk_dsp
     - output 305 ps
     - 678 - 305 - 20 = 353 ps from the output register
   * - orx_*
     - north
     - clk_orx
     - input 1,020 ps
     - 2,035 - 1,020 - 60 = 955 ps to the input register
   * - scan_in, scan_out
     - south
     - scan_clk
     - 1,000 ps each
     - about 3,940 ps

The delays count from the mean clock arrival at the registers. Every input
is driven by BUFx2_ASAP7_75t_R and every output carries 5 fF.

Hold budget
~~~~~~~~~~~

Hold buffers may take at most 7% of the standard-cell area, about 980 um2
at 14,000 um2 of cells, or some 16,900 HB1xp67 cells of 0.058 um2. The
expected consumers are the clk_dsp to clk_slv paths (clk_slv lands behind),
the macro inputs at FF (50 ps hold) and the scan shift paths.

Verification
------------

The bit-accurate model (model/) generates the expected outputs that the
testbench compares. The self-checking testbench (tb/) is written from the
interface specification, separately from the RTL. Every run prints the
measured TX latency, and the sustained workload prints the throughput over
a window with tx_in_valid held high.

Every clock gate is in one class of the part's gate list
(tests/gating/gates.txt for crestone_dpd, 114 gates, and
tests/gating/gates_k4.txt for crestone_dpd_k4, 90 gates), and ``make
check-gating`` covers each class on the 8 learning runs of the bench:

- open (the gates of release 2.0 whose registers keep their own enables):
  forced open, the port traces must equal those of the run as built;
- load (the gates of release 3.0): the port traces of today's RTL must
  equal those of the release 2.0 RTL (commit 5fb366b) at the same K, cycle
  by cycle;
- inferred (gates that the synthesis would add; none today): the
  synthesized netlist, simulated with the kit's cell models on three runs,
  must give the port traces of the RTL.

A gate in no class fails the check, and each class has a bad case that
holds one gate closed for four edges. The equivalence proof (``make
equiv``) and the sign-off comparisons cover the final netlist against the
RTL.

The learn_basic run also reaches the write arbiter's held solver write at
both parts. The Gram engine writes every lane in one clk_slv cycle at the
end of each pass, and a second capture, started by the ORx stream a fixed
gap after the first (3,212 slots at K = 8, 2,447 at K = 4), puts such a
write in a cycle in which the solver writes the same lane. The solve's
coefficients and verdict and the next Gram result must equal those of the
same solve without the collision (a gap six slots shorter), and the held
solve must end later than that one by the held cycles alone. The gaps fit
the present cycle counts of engine and solver only, so the phase fails,
rather than passing without a collision, if either changes.
