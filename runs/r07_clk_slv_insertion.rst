R07: clk_slv insertion at its cause
===================================

The R04 layout reached 444.5 ps of clk_slv insertion at SS against the
450 ps limit, and the first layout of the hold registers (see the
specification, Clocks and modes) read 449.2 ps. The latest sinks were Gram
flops and the history RAM read clocks, all behind the Gram clock gate. We
read the path stage by stage at the clock-tree stage, where the flow times
placement wires with the clock wire set to M5, and changed the structure
where the time went. The figure is the mean of the early and late arrival
of the rising edge at SS, as in the own clock check.

Before
------

Clock-tree stage of the netlist with the hold registers, flow of commit
9d47318, latest sink u_gram/g_lane[2].left_index[3] (late arrivals):

::

  clk_dsp port                      5.7     5.7
  clkbuf_0_clk_dsp (BUFx12)        38.2    43.9
  u_dsp_mux (AO22x2)               40.6    84.5
  divider_q (DFFHQNx1)             50.9   137.4
  inverter (INVx1)                 24.9   162.3
  u_slv_mux (AO22x2)               37.4   199.7
  clk_slv root (BUFx12, 3 loads)   52.9   252.7
  u_gram_cg (ICGx1)                22.3   275.0
  Gram tree root (BUFx12, 4)       41.7   316.7
  level 2 (BUFx4, 19.6 fF)         73.8   390.5   87 ps edge
  level 3 (BUFx12)                 74.1   464.6
  leaf (BUFx12, 21 flops)          56.7   521.3

The gate stood 35 um from the middle of its registers, the BUFx4 stage had
an 87 ps edge that slowed the next stage too, and four levels followed the
gate.

Changes
-------

- Each clock gate moves to the middle of its registers before the tree is
  built.
- Tree roots and the first buffer behind each gate are BUFx16f; BUFx4 is
  no longer a tree cell.
- The tree aims at 55 ps edges at SS (the clock-pin limit is 60 ps at TT),
  which leaves one level fewer behind the gates.
- The divider's inverter is INVx3 and the gates ICGx2, all SLVT.
- Macro clock buffers are BUFx12. Each is tried on every net up the tree
  and kept where its macro comes nearest 25 ps ahead of its leaf; an
  estimate from the arrivals before the move had missed by 30 ps, and the
  history RAM read clocks ended 480 ps late.
- The hold registers' load phase comes from a flop of its own. Fed from
  the divider, the 118 enables loaded the flop that starts clk_slv, which
  then took 70 to 107 ps instead of 58.

Tried and dropped: driving a gate's tree directly from an ICGx4 (it had
ten branches to drive after the slew aim was raised, with 134 ps edges),
and placing the divider, its inverter and the slv mux beside the dsp mux
(legalization moved them apart again and the divider drove 11 fF).

After
-----

Clock-tree stage, commit of this record, latest sink
u_gram/g_lane[0].product_ii[22]:

::

  clk_dsp port                      9.7     9.7
  clkbuf_0_clk_dsp (BUFx16f)       33.1    43.3
  u_dsp_mux (AO22x2)               38.1    85.2   (wires included)
  divider_q (DFFHQNx1)             58.7   146.8
  inverter (INVx3)                  8.2   155.1
  u_slv_mux (AO22x2)               32.5   187.6
  clk_slv root (BUFx16f, 4 loads)  44.2   233.8
  u_gram_cg (ICGx2)                23.6   265.4
  Gram tree root (BUFx16f, 9)      42.7   308.9
  level 2 (BUFx12)                 59.8   376.2
  leaf (BUFx8, 28 flops)           58.6   439.5

.. list-table::
   :header-rows: 1

   * - clk_slv at SS, clock-tree stage
     - Before
     - After
   * - Ungated sinks, mean / latest
     - 448.2 / 451.4 ps
     - 394.8 / 397.6 ps
   * - Solver gate, mean / latest
     - 447.2 / 451.1 ps
     - 387.2 / 395.0 ps
   * - Gram gate, mean / latest
     - 464.1 / 489.2 ps
     - 404.0 / 407.1 ps
   * - Macro leads (history, target, Gram RAMs)
     - -16.6 to 58.3 ps
     - -4.9 to 59.4 ps

The latest sink is 42.9 ps under the limit at the clock-tree stage. The
routed figures are in the runs table and the README.

Crossing sources
----------------

The own crossing check (``make check-crossings``) traced every endpoint of
a clk_dsp to clk_slv path of the final layout back to its clk_dsp sources.
Summary of build/reports/dsp_to_slv.csv on the layout of R08 and R09:

::

  61  u_hold_config/q[*]   hold register   (diag_load, lin_min, lin_max, res_ack)
  57  u_hold_hist/q[*]     hold register   (hist_full, hist_sel, hist_epoch)
   1  scan_lockup_0        scan lockup latch
  crossing_sources: 102 clk_slv endpoints reached from clk_dsp, 119 sources
  crossing_sources: pass

On the R04 layout, before the hold registers, the same check failed on
118 sources (u_capture/epoch_q, u_capture/sel_lat, u_capture/hist_full,
u_config/diag_load, lin_min, lin_max and res_ack), which clk_slv logic read
directly. The two assertions of the hold registers run in every bench run.
