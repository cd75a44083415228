R32 to R33: the K = 4 derivative, first steps
=============================================

Release 4.0 adds crestone_dpd_k4, the same RTL at K = 4 (specification,
section Derivative crestone_dpd_k4). The define CRESTONE_DPD_K4 selects
it and names the top; without the define the RTL is crestone_dpd at K = 8.

R32: trial synthesis at K = 4
-----------------------------

The synthesis script of release 3.0, taking the top and the defines of
the part (commit 589a734), on the RTL of commit e3572cc, at 8 threads:
55,939 cells and 10,496.7 um2 with 8 macros, 13.9% SLVT, against an
estimate of 57,000 cells. The count is 1.9% under the estimate, so no
unit was searched for a cause. Slack before layout, with ideal clocks,
was -208.3 ps (K = 8: -168.7 ps), on a basis path of u_orx_basis that K
does not change; placement decides it.

``make area-report`` on both synthesized netlists, by unit (area in um2,
cells; units below 50 um2 left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - K = 8 (R30 synthesis)
     - K = 4 (R32)
     - Ratio of area
   * - u_apply
     - 3,623.4 (25,275)
     - 1,771.2 (12,185)
     - 0.49
   * - u_gram
     - 1,746.3 (12,078)
     - 861.7 (5,913)
     - 0.49
   * - u_solver
     - 1,391.2 (9,505)
     - 1,249.7 (8,669)
     - 0.90
   * - u_config
     - 953.8 (5,297)
     - 711.2 (4,167)
     - 0.75
   * - u_orx_basis
     - 874.9 (5,679)
     - 858.8 (5,487)
     - 0.98
   * - u_tx_basis
     - 849.8 (5,510)
     - 837.1 (5,409)
     - 0.99
   * - u_tx_xbar
     - 614.3 (3,898)
     - 313.2 (2,074)
     - 0.51
   * - u_orx_xbar
     - 604.7 (3,774)
     - 307.4 (2,003)
     - 0.51
   * - u_capture
     - 589.7 (3,808)
     - 536.9 (3,480)
     - 0.91
   * - u_orx_align
     - 537.0 (3,753)
     - 531.7 (3,768)
     - 0.99
   * - u_orx_fifo
     - 383.4 (1,761)
     - 383.8 (1,766)
     - 1.00
   * - top
     - 85.1 (1,041)
     - 48.1 (623)
     - 0.57
   * - All
     - 12,341.7 (81,874)
     - 8,478.7 (55,931)
     - 0.69

The lanes (apply array, crossbars, Gram lanes) halve with K, as they
should. The basis generators, the ORx path and most of the solver (its
binary32 datapath is one unit whatever K) do not depend on K, and they
hold the rest.

R33: crestone_dpd unchanged
---------------------------

The equivalence checker proved the final netlist of R30 (release 3.0,
scan chains stitched, scan held off) equal to the K = 8 elaboration of
the RTL at e3572cc, with the synthesis script of 589a734, in 1 min 39 s
at 4 threads (``make equiv-proof`` on a folder holding the R30 netlists).
On the way the script synthesized K = 8 again with its stages and gave a
netlist identical to that of R30, which the proof requires. So the
derivative's top name and the script's new settings leave crestone_dpd
as released.
