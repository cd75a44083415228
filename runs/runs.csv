run,date,commit,stage,K,cells,area_um2,util_pct,wns_dsp_ps,wns_slv_ps,wns_orx_ps,tns_ps,hold_wns_ps,overflow,drc,note
R01,2026-12-23,8b285f6,synthesis,8,90508,16493,,-22,72,897,-49,,,,"trial count sets K=8; ideal clocks, no wires"
R02,2026-12-23,c46ce8d,signoff (first layout),8,100180,14926,65.97,-21,,,-44,-46,0,0,"first whole sign-off; netlist unreadable, skew 143 ps"
R03,2026-12-23,4e3e8d8,sign-off SS TT FF,8,99939,14883,65.97,17.1,40.0,743.5,0,6.9,0,0,"own macro clock buffers, SLVT roots, no gate copies, func and shift repair on global routes and in the ECO stage; slew and reset port buffers fail"
R04,2026-12-23,4e3e8d8,sign-off SS TT FF,8,100937,14989,65.97,17.5,40.5,740.6,0,5.4,0,0,"ECO slew repair, reset port buffers, SLVT clock gates; slack and electrical pass"
R06,2026-12-24,3e5aaec,signoff (R04 layout),8,100937,14989,65.97,17.5,,,0,5.4,0,0,"SIGNOFF PASS; own checks pass"
R07,2026-12-24,a3a1084,layout SS TT FF,8,101377,15075,66.58,19.3,32.4,689.8,0,10.3,0,0,"hold registers of the clk_dsp to clk_slv crossing, frozen outline, clk_slv tree reshaped: insertion 388.3 ps at SS; flow report figures"
R08,2026-12-24,c7ccd05,signoff (make signoff from a clean checkout),8,101377,15075,66.58,21.7,,,0,9.7,0,0,"SIGNOFF PASS, 28 passed; own checks pass; byte-identical netlist to R07"
R09,2026-12-24,355688c,signoff (make signoff from a clean checkout),8,101377,15075,66.58,21.7,,,0,9.7,0,0,"SIGNOFF PASS, 28 passed; own checks pass; mutants 29 of 30 and 19 of 20"
R10,2026-12-24,355688c,signoff --release (R09 build),8,101377,15075,66.58,21.7,,,0,9.7,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
R11,2026-12-24,b5ff38b,signoff --only logic timing gatesim placement (first layout with spares),8,101485,15086,66.58,24.5,,,0,7.0,0,0,"SIGNOFF PARTIAL, 15 of 15 passed; 1,545 spare cells (192 um2) apart from the cell and area figures; scan_en tree"
R12,2026-12-24,d21de83,signoff (make signoff from a clean checkout),8,101485,15086,66.58,24.5,,,0,7.0,0,0,"SIGNOFF PASS, 28 passed, lock compared; own checks pass; 1,545 spare cells (192 um2) apart; scan_en hold +50.8 ps at FF"
R13,2026-12-24,d21de83,signoff --release (R12 build),8,101485,15086,66.58,24.5,,,0,7.0,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
R14,2026-12-24,043d0b2,metal-only change trial (frozen equiv structure rtl),8,101485,15086,66.58,,,,,,0,0,"first connection list; frozen failed on M6 M7 V6 (net3092 net2341 _046135_ rerouted off M6 M7); equiv and structure passed; 23 nets rerouted"
R15,2026-12-24,043d0b2,metal-only change trial (signoff --only layout logic timing),8,101496,15087,66.58,24.5,,,0,7.0,0,0,"nets with M2 to M5 wiring only; SIGNOFF PARTIAL 21 passed; frozen 14 of 14 with M6-M9 V5-V8 held; 8 masks changed; 0 cells added removed moved resized"
R16,2026-12-24,4c2ef8f,signoff --record --only (eco1 on the working build),8,101496,15087,66.58,24.5,,,0,7.0,0,0,"two partial runs that recorded the rows of crestone_dpd_eco1 in runs/signoff.csv; every check passed"
R17,2026-12-24,bcf966f,signoff (make signoff SIGNOFF_LAYOUTS=eco1 from a clean checkout),8,101496,15087,66.58,24.5,,,0,7.0,0,0,"SIGNOFF PASS, 29 passed, lock compared; 1.1 and change DEFs byte-identical to R12 and R15; own checks pass but compare-masks (no 1.1 GDS, fixed in 1b15935, then 8 masks changed)"
R18,2026-12-24,bcf966f,signoff --release (eco1; R17 build),8,101496,15087,66.58,24.5,,,0,7.0,0,0,"SIGNOFF PASS with the release bars, 30 passed, record compared"
R19,2026-12-25,af4b8dd,signoff --only slack power clocks electrical (first gated layout),8,,,66.59,20.5,,,0,8.0,0,0,"30 clock gates; power 89.4 mW; own clock check: a history RAM write gate fed from the root net, clk_dsp skew 149.1 ps at SS"
R20,2026-12-25,9348273,signoff --only slack power clocks electrical (leaf search fixed; ECO setup repair to 20 ps),8,103668,15233,66.59,23.3,47.4,,0,10.3,0,0,"power 89.2 mW; own checks pass: skew 36.6 / 39.8 / 5.7 ps, insertion 340.1 / 411.5 / 203.3 ps at SS, hold buffers 2.35%, 33 gate enables timed; equivalence passes"
R21,2026-12-25,43eb772,signoff (make signoff from a clean checkout),8,103668,15233,66.59,23.3,47.4,,0,10.3,0,0,"SIGNOFF FAIL: 27 passed; rtl could not read the answer stages (an array written on 13 gated clocks became a memory), record still held 128.6 mW; final DEF byte-identical to R20, whose own checks passed (the log of R21's own checks was overwritten)"
R22,2026-12-25,e362c89,signoff --record (make signoff from a clean checkout),8,,15386,,20.1,,,0,6.4,0,0,"SIGNOFF PASS, 28 passed, figures recorded (88.7 mW); own clock check failed: clk_slv 450.1 ps, shift clk_dsp 381.6 ps at SS; 180 of 204 pins off their 1.x places"
R23,2026-12-25,5fb366b,signoff --record (make signoff from a clean checkout),8,103370,15403,66.59,23.5,,,0,9.2,0,0,"SIGNOFF PASS, 28 passed, figures recorded; 89.1 mW; own checks pass: insertion 335.9 / 421.5 / 207.1 ps, skew 37.6 / 26.3 / 9.8 ps at SS, hold buffers 2.28%, 33 gate enables timed, 204 pins at 1.x places"
R24,2026-12-25,5b32492,signoff --release (R23 build),8,103370,15403,66.59,23.5,,,0,9.2,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
R25,2026-12-25,5fb366b,area report (release 2.0 floorplan netlist),8,91132,14286,66.59,,,,,,,,"baseline of release 3.0: 4,258 hold muxes (537 um2), 8,001 QN inverters (363 um2)"
R26,2026-12-25,f261096,synthesis trials,8,87242,12782,,,,,,,,,"highest effort 12,781.7 um2 before scan; inference and a polarity step saved more but the equivalence proof could not relate their registers"
R27,2026-12-25,39c84c1,flow (frozen RTL on the 3.0 outline),8,,13463,65.90,19.6,,,,8.5,0,0,"flow's own extraction; clk_dsp skew 54.7 ps, leaf load gates late"
R28,2026-12-25,df79663,flow (leaf gates moved up one level),8,,13463,65.90,19.8,57.2,,,9.2,0,0,"flow's own extraction; clk_dsp skew 50.4 ps, clk_slv insertion 413.0 ps"
R29,2026-12-25,not committed,flow (leaf gates timed against their leaf),8,,13463,65.90,19.5,73.9,,,9.0,0,0,"clk_dsp skew 63.5 ps and 10 spare flops unusable; dropped"
R30,2026-12-25,df79663,signoff --record (make signoff from a clean checkout),8,81874,14698,65.90,23.4,,,0,8.7,0,0,"SIGNOFF PASS, 28 passed, figures recorded; 87.8 mW; die 27,557 um2; own checks pass: insertion 316.7 / 413.2 / 197.9 ps, skew 50.8 / 45.9 / 5.1 ps at SS, hold buffers 2.82%, 114 gate enables timed, every spare flop usable"
R31,2026-12-25,0330e3f,signoff --release (R30 build),8,81874,14698,65.90,23.4,,,0,8.7,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
R32,2026-12-25,e3572cc,synthesis trial (K=4),4,55939,10497,,,,,,,,,"8 macros, 13.9% SLVT; estimate 57,000 cells; -208 ps with ideal clocks"
R33,2026-12-25,e3572cc,equivalence (K=8 RTL against the R30 final netlist),8,,,,,,,,,,,"proved in 1 min 39 s; K=8 synthesis again identical to R30"
R34,2026-12-25,718afdf,flow (first K=4 layout) and signoff --only slack electrical clocks routing,4,65193,9972,65.98,21.8,52.2,714.2,0,9.6,0,0,"die 18,655 um2; clk_slv skew 92.3 ps at SS before nested gates were levelled, 36.5 after; hold buffers 2.33%; crestone_dpd stage DEFs identical to R30"
R36,2026-12-25,cfb744c,signoff --only function --record (K=8),8,,,,,,,,,,,"mutants 29/30 and 19/20 with the gate bench (27/30 and 18/20 by the own bench); coverage 99.5/98.3%; gatesim pass"
R35,2026-12-25,af68f7f,make k4-signoff --record (clean checkout) and make k4-checks,4,55931,10091,65.98,27.0,,,0,9.6,0,0,"SIGNOFF PASS crestone_dpd_k4, 28 passed; own checks pass; 54.2 mW; die 18,655 um2; skew 53.8 / 36.5 / 7.3 ps at SS; hold buffers 2.33%"
R37,2026-12-25,cdf4aab,CI (.ci/run both parts; HOME unset; fresh clone),8+4,,,,,,,,,,,"18 of 18 steps passed in 31 min 54 s; layout timing at one or two jobs was the long step"
R38,2026-12-25,f012455,CI (.ci/run both parts; HOME unset; fresh clone),8+4,,,,,,,,,,,"18 of 18 steps passed in 19 min 10 s; K=4 layout slack equal to R35"
R39,2026-12-25,f012455,signoff --only bench gatesim (R30 and R35 netlists; K=8 with --record),8+4,,,,,,,,,,,"bench 17/17 and gatesim 24/24 at both parts with the new testbench phases"
R40,2026-12-25,a03a59b,make k4-signoff --record (clean checkout),4,55931,10091,65.98,27.0,,,0,9.6,0,0,"SIGNOFF PASS crestone_dpd_k4, 28 passed; own checks pass; same layout as R35; mutants 29/30 and 19/20 by the testbench alone"
R41,2026-12-25,a03a59b,make signoff (clean checkout),8,81874,14698,65.90,23.4,,,0,8.7,0,0,"SIGNOFF PASS crestone_dpd, 29 passed, record compared; own checks pass; layout of R30; mutants 29/30 and 19/20 by the testbench alone"
R42,2026-12-25,1708391,flow from cts (K=4 on a copy of R40) and signoff --only timing layout; K=8 rerun,4,55931,10074,65.98,23.5,,,0,9.1,0,0,"clk_slv insertion 428.6 -> 411.0 ps and skew 36.5 -> 31.4 ps at SS; clk_dsp skew 53.0; hold buffers 2.27%; crestone_dpd DEFs and GDS identical to R41"
R43,2026-12-25,1708391,make signoff --record (clean checkout; beside R44),8,81874,14698,65.90,23.4,,,0,8.7,0,0,"SIGNOFF PASS crestone_dpd, 28 passed; own checks pass; final DEF identical to R30 and R41; figures unchanged"
R44,2026-12-25,1708391,make k4-signoff --record (clean checkout; beside R43),4,55931,10074,65.98,23.5,,,0,9.1,0,0,"SIGNOFF PASS crestone_dpd_k4, 28 passed; goals die 18,655 of 18,700 um2 and 54.1 of 55.3 mW; own checks pass; skew 53.0 / 31.4 / 7.2 ps at SS"
R45,2026-12-25,709cd76,signoff --release (R43 build),8,81874,14698,65.90,23.4,,,0,8.7,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
R46,2026-12-25,709cd76,signoff --release (R44 build),4,55931,10074,65.98,23.5,,,0,9.1,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
R47,2026-12-25,7fb1c70,CI (.ci/run both parts; HOME unset; fresh clone),8+4,,,,,,,,,,,"18 of 18 steps passed in 17 min 8 s; lock check with the die goal passed; both layouts identical to R43 and R44"
R48,2026-12-25,990ff63,make hs-final and make hs-signoff (trial 1: release flow at the grade's clocks),8,82458,14941,66.47,18.1,70.1,,0,3.4,0,0,"crestone_dpd_hs: sign-off passes all but record; own checks miss SLVT 27.83% and clk_slv insertion 473.3 ps at SS; power 97.40 mW"
R49,2026-12-25,990ff63,make final and make k4-final (grade's top and periods by part),8+4,,,,,,,,,,,"both synthesized netlists and every stage DEF identical to release 4.0"
R50,2026-12-25,8404a6a,make hs-final (trial 2: threshold voltages kept) and signoff --only timing power layout,8,82458,15514,66.47,-18.3,44.0,,-1024,10.5,0,0,"SLVT 17.20%; 217 of 31,849 endpoints fail setup at SS, 181 in u_apply; clock limits met, clk_dsp skew 59.3 ps; power 98.10 mW"
R51,2026-12-25,8404a6a,make final / k4-final / hs-final (flow settings by part; constraints stop without DESIGN),8+4+8,,,,,,,,,,,"crestone_dpd and crestone_dpd_k4 identical to release 4.0; crestone_dpd_hs identical to R50 from synthesis on"
R52,2026-12-26,8fd2df4,make hs-final without high-effort sizing; make final and k4-final,8,82458,15489,66.47,-12.9,,,,,0,0,"flow's SS figure after the routed repair (R50 -25.9); SLVT 16.86%; crestone_dpd and crestone_dpd_k4 identical to release 4.0"
R53,2026-12-26,8fd2df4,make hs-signoff (whole sign-off of the grade's flow),8,82458,15489,66.47,-6.3,72.1,,-43,10.1,0,0,"SIGNOFF OPEN crestone_dpd_hs: 27 passed, open slack (21 endpoints) and record; own checks pass; SLVT 16.86%, clk_slv 439.5 ps, skew 57.3 ps; power 98.14 mW"
R54,2026-12-26,24adcda,CI (.ci/run three parts; HOME unset; fresh clone),8+4+4,,,,,,,,,,,"31 of 31 steps passed but in 33 min 4 s, the grade's flow waiting for the derivative's; three final DEFs identical to their builds"
R55,2026-12-26,2849136,CI (.ci/run three parts; HOME unset; fresh clone),8+4+4,,,,,,,,,,,"31 of 31 steps passed in 23 min 2 s; the grade's slack open on its pending row; three final DEFs identical to release 4.0 and R52"
R56,2026-12-26,0a78f1b,bench identity run (four-state simulator and Verilator; shift entry),8+4,,,,,,,,,,,"RTL of 1d6817e fails a_still_at_clk_slv_rise in shift (199 failures at K8 and K4, exit 1); mended RTL passes at both parts and the grade"
R57,2026-12-26,0a78f1b,make final; make k4-final; make hs-final,8+4+4,,,,,,,,,0,0,"synthesized netlists byte for byte release 4.0's (1708391) and R52's; every stage DEF as 1d6817e; 0 of 39 masks changed"
R58,2026-12-26,0a78f1b,make signoff (whole sign-off and own checks),8,81874,14698,65.90,23.4,,,0,8.7,0,0,"SIGNOFF PASS crestone_dpd, 29 passed; own checks pass; figures as R43, branch coverage 99.1%"
R59,2026-12-26,0a78f1b,make k4-signoff (whole sign-off and own checks),4,55931,10074,65.98,23.5,,,0,9.1,0,0,"SIGNOFF PASS crestone_dpd_k4, 29 passed; own checks pass; TT/FF setup +69.3/+74.1 ps on the rst_dsp_n recovery paths (R44 +135.5/+177.6)"
R60,2026-12-26,0a78f1b,make hs-signoff (whole sign-off and own checks),8,82458,15489,66.47,-6.3,,,-43,10.1,0,0,"SIGNOFF OPEN crestone_dpd_hs: 27 passed, open slack (21 endpoints) and record on their pending rows; own checks pass; figures as R53, branch coverage 99.1%"
R61,2026-12-26,19fdc41,make reset-window at the three parts (sign-off extraction),8+4+4,,,,,,,,,,,"a clk_dsp edge takes a release of rst_dsp_n from 108.6/96.9/86.0 ps after it to 356.8/382.4/336.2 ps before it at SS TT FF"
R62,2026-12-26,0a78f1b,solve time by verdict (monitor beside the bench; learn_basic learn_host learn_reject),8+4,,,,,,,,,,,"SOLVER_BUSY 7854/1882 rejected, 7864/1892 accepted, +2 with a held write, +8 with the result waiting for a guard window"
R63,2026-12-26,9d4c784,CI (.ci/run three parts; HOME unset; fresh clone),8+4+4,,,,,,,,,,,"34 of 34 steps passed in 24 min 6 s; release window check at each part; three final DEFs identical to R57"
R64,2026-12-26,b7bba36,signoff --release (R58 build),8,81874,14698,65.90,23.4,,,0,8.7,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
R65,2026-12-26,b7bba36,signoff --release (R59 build),4,55931,10074,65.98,23.5,,,0,9.1,0,0,"SIGNOFF PASS with the release bars, 29 passed, record compared"
