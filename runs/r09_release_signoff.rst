R09 and R10: sign-off of the release commit
===========================================

After R08 the bench gained the check that pins the Gram engine's start
after a capture hand-over in both clk_slv phases (it kills the mutant of
the load-phase flop without reset), and only documents and records changed
besides. A clean clone of commit 355688c with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (R09). Make rebuilt the
layout, whose final netlist is byte-identical to that of R07 and R08, and
the figures that the run recorded equal those of runs/signoff.csv.

Closing lines of R09::

  PASS  slack        39 of 39 items passed, 969 s
  PASS  gatesim      24 of 24 items passed, 2361 s
  PASS  mutants      2 of 2 items passed, 2790 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS crestone_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed (clocks with 0 misses, hold, cells, scan shift,
four-state reset, crossing sources). Mutants came to 29 of 30 over all
modules and 19 of 20 in control logic, coverage to 99.2% of lines and
98.0% of branches. The two survivors are those argued in the sign-off
configuration: the Gram clock gate held open outside reset and an infinite
FMA operand a.

The DRC deck of the sign-off command ran on 59 of the die's 294 windows,
drawn by the run; the other windows were not checked by this run.

R10 ran ``signoff run signoff/crestone_dpd.toml --release -j 4`` on the
build of R09, with the release bars and nothing open. Its record check
compared the figures with runs/signoff.csv and passed. Closing lines::

  PASS  drc          3 of 3 items passed, 2490 s
  PASS  mutants      2 of 2 items passed, 2734 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS crestone_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then wrote every hand-off view from that clean-checkout
build and read each back.
