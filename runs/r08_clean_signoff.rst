R08: make signoff from a clean checkout
=======================================

A clean clone of commit c7ccd05 with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Make rebuilt the layout
from synthesis to GDS (about five minutes), the sign-off command judged it
whole, and the project's own checks ran on it. The final netlist is
byte-identical to that of the R07 flow in the working checkout, so the
figures of the hold report, the integration notes and the views, which were
made there, are those of this layout. runs/signoff.csv holds the figures
that this run recorded.

Closing lines of the sign-off run::

  PASS  slack        39 of 39 items passed, 656 s
  PASS  clocks       13 of 13 items passed, 2612 s
  PASS  gatesim      24 of 24 items passed, 2113 s
  PASS  mutants      2 of 2 items passed, 2617 s
  PASS  ir           2 of 2 items passed, 1619 s
  PASS  drc          3 of 3 items passed, 2230 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=15075 power_mw=127.42 setup_slack_ns=0.021668 hold_slack_ns=0.009679 ...
  SIGNOFF PASS crestone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make checks``) then passed: clocks, hold, cells, scan
shift through all 16 chains, the four-state reset and the crossing sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (R04 layout)
     - R08
   * - Setup, worst (func, SS)
     - +17.5 ps
     - +21.7 ps
   * - Hold, worst SS / TT / FF
     - +22.8 / +13.1 / +5.4 ps
     - +22.7 / +16.1 / +9.7 ps
   * - clk_slv insertion at SS
     - 444.5 ps
     - 388.3 ps
   * - Skew at SS, clk_dsp / clk_slv / clk_orx
     - 32.4 / 31.3 / 3.5 ps
     - 40.4 / 37.6 / 6.3 ps
   * - Hold buffers
     - 1.64%
     - 1.27%
   * - Start utilization on the frozen outline
     - 65.97%
     - 66.58%
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 99.2% / 97.7%
     - 99.2% / 98.0%
   * - IR drop, worst rail
     - 1.02%
     - 1.02% (7.16 mV, VSS)
   * - Power (workload, TT)
     - 128 mW
     - 127.4 mW

clk_dsp skew rose because the macro clock buffers are now placed by timed
trials and some macros come out up to 50 ps ahead of their leaf flops, as
intended for their input hold. The mutant survivors were the Gram clock
gate held open outside reset and the infinite FMA operand a, for which the
sign-off configuration gives the argument, and the load-phase flop losing
its reset, which the bench did not see. Power and IR drop are estimates,
because the macro power is an assumed figure.
