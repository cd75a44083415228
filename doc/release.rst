Release 1.0
===========

Release 1.0 of Crestone-DPD is cut from commit 355688c: an adaptive digital
predistortion block for one transmit chain in ASAP7 at 1474.56 MHz, with
91,649 synthesized cells and 14 register-file macros on a die of 206.982
by 137.970 um. From a clean checkout of that commit, ``make signoff``
rebuilt the layout and passed it (run R09), and ``signoff run
signoff/crestone_dpd.toml --release`` passed it with nothing open (run
R10). The final netlist is byte-identical to that of commit c7ccd05 (run
R08), on which the hold report, the integration notes and the views were
made.

Contents
--------

- RTL (rtl/, 22 modules) and the register-file models (rtl/macros/).
- The top-level testbench (tb/, twelve runs) with the case files of the
  bit-accurate model (tests/cases/, model/).
- Constraints for the functional and shift modes (constraints/).
- The flow from synthesis to GDS with its ECO stage (flow/, tools/), the
  own checks (scripts/, tests/) and the sign-off configuration (signoff/).
- Documents: the specification, the interface, the design review, the
  integration notes, the hold report and the run records.
- Hand-off views, written by ``make views``: GDS, abstract LEF, Liberty for
  func and shift at SS, TT and FF, the final netlist, SPEF, and the SDC of
  both modes.

Figures
-------

All figures are of the layout judged in runs R08 to R10. The full table is
in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, worst (func, SS)
     - +21.7 ps
   * - Hold, worst at SS / TT / FF (both modes)
     - +22.7 / +16.1 / +9.7 ps
   * - Insertion at SS, clk_dsp / clk_slv / clk_orx
     - 309.5 / 388.3 / 187.0 ps
   * - Skew at SS, clk_dsp / clk_slv / clk_orx
     - 40.4 / 37.6 / 6.3 ps
   * - Hold buffers
     - 1.27% of the standard-cell area
   * - Start utilization, outline
     - 66.58%, 3:2
   * - Router and deck violations
     - 0
   * - Static IR drop, power (estimates)
     - 1.02%, 127.4 mW
   * - Mutants, coverage
     - 29 of 30 and 19 of 20, 99.2% of lines and 98.0% of branches

Known weaknesses and estimates
------------------------------

- The register-file macros have a typical timing view only, used at every
  corner with a 10% derate, and an assumed power. Their read paths, their
  input hold (+16.0 ps on clk_dsp and +24.3 ps on clk_slv at FF), the power
  and the IR drop are estimates.
- Only the functional and shift modes are timed. A capture cycle (scan_mode
  high, scan_en low) and a change of scan_en are not covered.
- The project's own equivalence run (``make equiv``) compares RTL and
  netlist with the rule on clock-domain control left off, so glitches and
  crossings rest on the sign-off command's equiv, crossings and structure
  checks and on the bench.
- Two mutants survive that no port can show: the Gram clock gate held open
  outside reset, and an infinite FMA operand a. The argument for each is in
  the sign-off configuration.
- The Gram engine's busy time (2,834 cycles) includes 18 cycles of this
  design's hand-over, which the interface states and the bench pins, so a
  change to the engine's timing must change both.
- The timing models drop exceptions that end at a pin, such as the bound
  on scan_out in functional mode, and may be tighter there than the
  constraints. The abstract LEF carries the block's wiring as obstructions
  and is 3.6 MB.
- The hold-buffer count takes every HB cell, including repair buffers of
  that kind on scan_en, so the share is an upper bound.
- The sign-off command's DRC deck runs on a sample of the die's windows
  (59 of 294 in R09); the router reported no violation on the whole die.

Rebuilding
----------

On a machine with the tools and the kit named in the README, a clean
checkout rebuilds the release with ``make signoff`` (layout, sign-off and
own checks, about an hour) and ``make views`` (about a minute more). Three
such rebuilds gave the same final netlist, byte for byte.
