Run records
===========

runs.csv holds one row per run that reached a stage worth recording, and
signoff.csv the figures of the last whole sign-off run (written by the
sign-off command with --record). Each run that decided something has a
short record beside it. Figures come from the reports of the run named.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Decided
   * - R01
     - r01_trial_synthesis.rst
     - K stays at 8 (90,508 cells)
   * - R02
     - r02_first_signoff.rst, r02_first_layout_timing.rst
     - First whole sign-off and the causes of its timing misses
   * - R03
     - r03_closure_flow.rst
     - Macro clock buffers, SLVT clock cells, per-scene repair, ECO stage
   * - R04
     - r04_clean_timing.rst
     - Slew repair in the ECO stage, reset port buffers: timing clean
   * - R05
     - r05_signoff.rst
     - Whole sign-off on the R04 layout
   * - R06
     - r05_signoff.rst
     - Whole sign-off after the fixes: SIGNOFF PASS
   * - R07
     - r07_clk_slv_insertion.rst
     - Hold registers of the clk_dsp to clk_slv crossing, frozen outline and a
       reshaped clk_slv tree: insertion 388.3 ps at SS
   * - R08
     - r08_clean_signoff.rst
     - make signoff from a clean checkout: SIGNOFF PASS, own checks pass
   * - R09, R10
     - r09_release_signoff.rst
     - make signoff and the release run on the release commit: SIGNOFF PASS
   * - R11 to R13
     - r11_spares_scan_en.rst
     - Spare-cell islands and the scan_en tree; make signoff from a clean
       checkout and the release run of release 1.1: SIGNOFF PASS
   * - R14 to R18
     - r14_metal_change.rst
     - The release 1.2 metal-only change: the choice of nets that keeps M6
       and M7, the recorded figures, make signoff of the change from a clean
       checkout and its release run
   * - R19 to R24
     - r19_clock_gating.rst
     - Release 2.0: clock gates, macro gates fed beside their leaves, setup
       repair to 20 ps, pins of 1.x, make signoff from a clean checkout and
       the release run; the comparison with release 1.2
   * - R25 to R31
     - r25_area_recovery.rst
     - Release 3.0: the area of release 2.0 by unit and function, the
       synthesis trials and why the synthesis's own clock gates were not
       used, the load gates, the outline of the 3.0 freeze, leaf gates moved
       up the tree, make signoff from a clean checkout and the release run
   * - R32 to R41
     - r32_k4_derivative.rst
     - Release 4.0, first pass of the K = 4 derivative crestone_dpd_k4:
       trial synthesis by unit and function beside K = 8, the proof that
       crestone_dpd is unchanged, the first layout and its clk_slv skew
       fix, the first whole sign-offs (R35, R40), the mutant tests of the
       3.0 findings, CI of both parts within 30 minutes, and crestone_dpd
       signed off again with this pass's scripts (R41)
   * - R42 to R47
     - r42_release_40.rst
     - Release 4.0 of both parts: the derivative's clk_slv tree (its cause
       and a clock-tree step that leaves crestone_dpd unchanged), make
       signoff and make k4-signoff from one clean checkout side by side,
       the release runs, and CI
   * - R48 to R55
     - r48_speed_grade_trials.rst
     - The speed grade crestone_dpd_hs on the release 4.0 RTL: trial 1
       with the release flow (clocks met, SLVT 27.83% and clk_slv insertion
       over their limits), trial 2 with the synthesized threshold voltages
       kept (limits met, setup -18.3 ps on 217 endpoints), crestone_dpd and
       crestone_dpd_k4 rebuilt byte for byte, the whole sign-off of the
       grade's committed flow (SIGNOFF OPEN, setup -6.3 ps on 21
       endpoints), and CI of the three parts in 23 minutes
   * - R56 to R65
     - r56_shift_and_release_window.rst
     - The clk_slv hold-register assertion mended for shift and the shift
       entry of the identity run (fails before the mend, passes after),
       the three parts rebuilt with netlists and layouts byte for byte as
       released, the whole sign-off of each part again (SIGNOFF PASS at
       both released parts, OPEN on its two rows at the grade), the
       rst_dsp_n release window of each layout, the solve time by verdict,
       CI, and the release bars at both released parts
