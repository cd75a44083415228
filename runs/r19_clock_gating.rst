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
