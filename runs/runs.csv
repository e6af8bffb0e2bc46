run,date,commit,level,stage_reached,setup_wns_ns_ss,setup_tns_ns_ss,hold_wns_ns_ff,overflow,drc_markers,cell_area_um2,notes
slice-place-1,2026-12-20,a73504f,vsr_slice,placement,+0.097,0,,,,6126,four scan chains of 2387 flops; seven chains chosen
slice-place-2,2026-12-20,a73504f,vsr_slice,placement,+0.102,0,,,,6126,seven chains of 1364 flops
top-place-1,2026-12-20,1422265,vsr_top,placement,+0.115,0,,,,4428,on the placed slice's views
slice-route-1,2026-12-20,3a83588,vsr_slice,final,+0.095,0,+0.006,0,0,7218,router violations 0; sign-off FAIL on configuration and RTL items
top-route-1,2026-12-20,3a83588,vsr_top,final,+0.122,0,+0.007,0,0,5031,sign-off FAIL on ir (5.4%) and the slice model; runs/2026-12-20-top-signoff-1.rst
slice-route-2,2026-12-20,4ef5fe8,vsr_slice,final,+0.099,0,+0.008,0,0,7149,RTL freeze; router violations 0
top-route-2,2026-12-20,4ef5fe8,vsr_top,final,+0.179,0,+0.008,0,,4807,wider M5 straps and more M5-M8 cuts by the reorder macros; flat timing +104 ps setup and +7.5 ps hold
top-signoff-2,2026-12-20,4ef5fe8,vsr_top,final,+0.185,0,+0.008,0,,4807,21 sign-off checks passed (deck not run); drop 1.22%
slice-signoff-3,2026-12-20,4ef5fe8,vsr_slice,final,+0.104,0,+0.008,0,0,7149,SIGNOFF PASS (27 checks) after the tag-store bench case
top-signoff-3,2026-12-20,e02cafc,vsr_top,final,+0.185,0,+0.008,0,0,4807,whole sign-off of top-route-2: FAIL on ir (2.17% and 2.29% at slice centres) and record; deck passed
slice-route-3,2026-12-20,6dd01ff,vsr_slice,final,+0.095,0,+0.007,0,0,7127,spare cells beside the decoder; router violations 0
top-route-3,2026-12-20,927b4a0,vsr_top,final,-0.027,-0.065,+0.008,,,5001,M8 at 5.4 um over the whole die; incremental global route overflowed (6070) at the inner corner; grid change taken back
top-route-4,2026-12-20,9fa4a24,vsr_top,final,+0.156,0,+0.008,0,,4864,second M8 straps over the slices and bumps at 40 um; spare cells beside the merge status logic
top-route-5,2026-12-20,e091aa5,vsr_top,final,+0.167,0,+0.004,0,,4788,0.4 ns from rst_n to each slice pin; flat shift reset path +282 ps (was -106 ps on top-route-4)
slice-signoff-4,2026-12-21,982b850,vsr_slice,final,+0.100,0,+0.006,0,0,7127,SIGNOFF PASS (27 checks) with spare cells; mutants 29 of 30 and 20 of 20
top-signoff-4,2026-12-21,e091aa5,vsr_top,final,+0.182,0,+0.001,0,0,4788,whole sign-off: 29 checks pass; open: goals (workload 999); drop 1.67%
phys-top-trial-1,2026-12-21,690cdf6,vsr_top,final,+0.158,0,+0.008,0,292,4709,top-route-5 placement again from the tree on slice views giving the mean register arrival; hold buffers 5440 to 4655; flat hold at FF +6.4 ps (was -3.9); runs/2026-12-21-top-hold-buffers.rst
phys-top-route-1,2026-12-21,95445c4,vsr_top,final,+0.182,0,+0.005,0,292,4660,whole top flow with mean-arrival slice views and -5 ps input hold margin and split spares; hold buffers 3991 (tree 2679 and global routes 1312); flat hold at FF +6.8 ps; 292 markers all at the notch pins (runs/2026-12-21-notch-pin-markers.rst)
phys-top-route-2,2026-12-21,fc8c8f3,vsr_top,final,+0.181,0,+0.008,0,292,4669,phys-top-route-1 from the tree on with a 5% slew and load margin in the global-route repair; sign-off electrical 13 of 13 (one 321.7 ps scan enable pin before) and slack 36 of 36; hold buffers 2679 and 1392
slice-route-4,2026-12-21,79717a3,vsr_slice,final,+0.097,0,+0.0075,0,0,6970,second RTL freeze (a2732de): lookup ahead of the index FIFO; 37187 cells after synthesis; utilization 47.1% placed; router violations 0
top-route-6,2026-12-21,79717a3,vsr_top,final,+0.158,0,+0.0083,0,292,4842,on slice-route-4; hold buffers 2931 at the tree and 1754 on the global routes; flat timing setup +97.1 ps and hold +7.5 ps; 292 markers all at the notch pins
slice-signoff-5,2026-12-21,4e7f4fa,vsr_slice,final,+0.102,0,+0.0070,0,0,6970,SIGNOFF PASS (28 checks) at the second freeze; mutants 28 of 30 and 20 of 20; workload 1001 at L2 latencies of 60 to 140
top-signoff-5,2026-12-21,4e7f4fa,vsr_top,final,+0.157,0,+0.0081,0,0,4842,SIGNOFF PASS (30 checks) at the second freeze with an empty pending list; workload 1001 at L2 latencies of 60 to 140; drop 1.78%; mutants 30 of 30 and 19 of 20
eco-slice-1,2026-12-21,dd93bda,vsr_slice,eco,+0.041,0,+0.0074,0,0,7003,"ECO 1 on slice-route-4: 613 cells added (1.41%) and 49 moved; whole ECO sign-off FAIL on gatesim, equiv, rtl, power, ir (routed ECO netlist wrong); runs/2026-12-21-eco-layout.rst"
eco-top-1,2026-12-21,dd93bda,vsr_top,eco,+0.157,0,+0.0083,0,292,4849,"ECO 2 on top-route-6 over eco-slice-1: 66 cells added (0.19%) and 5 moved; not signed off, since it carries eco-slice-1"
slice-release-1,2026-12-21,7c4872b,vsr_slice,final,+0.102,0,+0.0070,0,0,6970,signoff --release on slice-route-4 (base): SIGNOFF PASS (29 checks; record 17 of 17)
eco-slice-2,2026-12-21,7c4872b,vsr_slice,eco,+0.093,0,+0.0075,0,0,6990,ECO 1 on slice-route-4 with the SAT-proved change list: 52 rectification nets and 203 new gates; 401 cells added (0.92%) and 30 moved; eqcheck EQUIVALENT to the patched RTL; runs/2026-12-21-eco-proved-change.rst
slice-eco-signoff-2,2026-12-21,7c4872b,vsr_slice,final,+0.102,0,+0.0071,0,0,6990,SIGNOFF PASS vsr_slice_eco (29 checks) on eco-slice-2 with --record; mutants 28 of 30 and 20 of 20
eco-top-2,2026-12-21,7c4872b,vsr_top,eco,+0.157,0,+0.0083,0,292,4849,ECO 2 on top-route-6 over eco-slice-2: 74 new gates and 9 new flops; 66 cells added (0.19%) and 2 moved; eqcheck EQUIVALENT to the patched RTL
eco-top-3,2026-12-21,c7a41b2,vsr_top,eco,+0.157,0,+0.0083,0,292,4849,eco-top-2 rebuilt with the new registers' names escaped as the database holds the base's; the first ECO top sign-off on eco-top-2 stopped with power and ir errors (parasitics and layout named the renamed spare flop differently)
top-eco-signoff-2,2026-12-21,c7a41b2,vsr_top,final,+0.155,0,+0.0081,0,0,4849,SIGNOFF PASS vsr_top_eco (31 checks) on eco-top-3 over eco-slice-2 with --record; cells added 70 and moved 2 by the sign-off's count; drop 1.78%; mutants 30 of 30 and 19 of 20
top-release-1,2026-12-21,1c3c14e,vsr_top,final,+0.157,0,+0.0081,0,0,4842,signoff --release on top-route-6 (base): SIGNOFF PASS (31 checks; record 17 of 17)
slice-release-2,2026-12-21,8e998da,vsr_slice,final,+0.102,0,+0.0070,0,0,6970,make -j 2 signoff with --release from an empty build folder: layout rebuilt with the figures of slice-route-4; SIGNOFF PASS (29 checks; record 17 of 17); runs/2026-12-21-release-1.0.rst
slice-eco-release-1,2026-12-21,8e998da,vsr_slice,final,+0.102,0,+0.0071,0,0,6990,same make call: eco-slice-2 rebuilt (401 cells added and 30 moved); vsr_slice_eco SIGNOFF PASS (30 checks; record 17 of 17)
top-release-2,2026-12-21,8e998da,vsr_top,final,+0.157,0,+0.0081,0,0,4842,same make call: top-route-6 rebuilt; SIGNOFF PASS (31 checks; record 17 of 17); flat timing on the sign-off parasitics setup +102.2 ps and hold +7.0 ps
top-eco-release-1,2026-12-21,8e998da,vsr_top,final,+0.155,0,+0.0081,0,0,4849,same make call: eco-top-3 rebuilt (70 cells added and 2 moved by the sign-off's count); vsr_top_eco SIGNOFF PASS (32 checks; record 17 of 17); release 1.0
slice-11-trial-1,2026-12-21,f21dbd1,vsr_slice,final,+0.072,0,+0.0079,0,0,6364,work tree before f21dbd1 (build/dev11): register clock gating and gated memory wrappers at OQ_DEPTH 12; placement-order scan chains and hold margin 5 ps; 5507 hold repair cells at the tree stage; runs/2026-12-21-hold-repair.rst
slice-11-trial-2,2026-12-21,f21dbd1,vsr_slice,final,+0.081,0,+0.0011,0,0,6273,"work tree before f21dbd1 (build/dev11): scan chains in clock-tree order, margin 2 ps with -hold_missed_only, data inputs from 20 ps, memory gates one level up; 1020 hold buffers"
top-11-trial-1,2026-12-21,f21dbd1,vsr_top,final,,,,,292,,work tree before f21dbd1 (build/dev11) on slice-11-trial-2: 2967 hold buffers of which 1638 at the route stage for 5 ends that missed; 292 router markers at the notch pins as in release 1.0
top-11-trial-2,2026-12-21,f21dbd1,vsr_top,final,,,,,292,3966,same with -hold_missed_only: 1023 hold buffers (92 at the route stage); sign-off slack: hold -2.7 ps at FF on a port path with the 2 ps margin
slice-11-trial-3,2026-12-21,f21dbd1,vsr_slice,final,+0.084,0,+0.0014,0,0,5881,build/dev11b at OQ_DEPTH 6 with decap and margin 3 ps: 1429 hold buffers; sign-off slack and electrical PASS (func and shift)
top-11-trial-3,2026-12-21,f21dbd1,vsr_top,final,+0.156,0,+0.0027,,292,4016,build/dev11b on slice-11-trial-3: 1232 hold buffers; sign-off slack and electrical PASS (setup +167.5 ps hold +0.5 ps)
slice-route-11,2026-12-21,f21dbd1,vsr_slice,final,+0.084,0,+0.0014,0,0,5881,make final-top in build/ on commit f21dbd1: the layout of slice-11-trial-3 again
top-route-11,2026-12-21,f21dbd1,vsr_top,final,+0.156,0,+0.0027,,292,4016,same make call: the layout of top-11-trial-3 again
slice-signoff-11,2026-12-21,f21dbd1,vsr_slice,final,+0.089,0,+0.0012,0,0,5892,whole sign-off of slice-route-11 with --record: SIGNOFF PASS (28 checks); power 12.17 mW (31.44 at release 1.0); all seven goals of 1.1 met; runs/2026-12-21-release-1.1-signoff.rst
top-signoff-11,2026-12-21,f21dbd1,vsr_top,final,+0.167,0,+0.0005,0,0,4016,whole sign-off of top-route-11 with --record after the bump list was copied again from the power grid stage: SIGNOFF PASS (30 checks); power 62.04 mW (149.56); static drop 0.83%; all eight goals met
slice-eco-signoff-11,2026-12-21,06c0aff,vsr_slice,final,+0.089,0,+0.0012,0,0,5915,ECO 1 by the ECO stage on slice-route-11 (3 rectification nets; 558 cells added and 122 moved of 28789; change list proved by SAT; EQUIVALENT to the patched RTL); whole sign-off of vsr_slice_eco with --record: SIGNOFF PASS (29 checks); power 12.19 mW; all nine goals met
top-eco-signoff-11,2026-12-21,06c0aff,vsr_top,final,+0.167,0,+0.0010,0,0,4025,ECO 2 by the ECO stage on top-route-11 (one register input; 9 new flops: 4 spares and 5 new scan flops; 78 cells added and 8 moved by the sign-off's count of 23724); whole sign-off of vsr_top_eco with --record: SIGNOFF PASS (31 checks); power 62.11 mW; all ten goals met; flat timing of the ECO revision setup +83.5 ps hold +1.4 ps
slice-release-11,2026-12-21,cd77668,vsr_slice,final,+0.089,0,+0.0012,0,0,5892,make -j 2 signoff with --release on a clean clone of cd77668 from an empty build folder: layout rebuilt with the figures of slice-route-11; SIGNOFF PASS (29 checks; record 17 of 17); runs/2026-12-21-release-1.1.rst
slice-eco-release-11,2026-12-21,cd77668,vsr_slice,final,+0.089,0,+0.0012,0,0,5915,same make call: ECO 1 rebuilt (558 cells added and 122 moved); vsr_slice_eco SIGNOFF PASS (30 checks; record 17 of 17)
top-release-11,2026-12-21,cd77668,vsr_top,final,+0.167,0,+0.0005,0,0,4016,same make call: top-route-11 rebuilt; SIGNOFF PASS (31 checks; record 17 of 17); flat timing setup +88.9 ps hold +0.8 ps
top-eco-release-11,2026-12-21,cd77668,vsr_top,final,+0.167,0,+0.0010,0,0,4025,same make call: ECO 2 rebuilt (78 cells added and 8 moved by the sign-off's count); vsr_top_eco SIGNOFF PASS (32 checks; record 17 of 17); release 1.1
slice-trial-1ghz-1,2026-12-22,b6aa545,vsr_slice,placement,-0.044,-19.050,,,,5835,1 GHz grade trial: release 1.1 RTL synthesized at 1.0 ns with LVT and SLVT on release 1.1's outline; scan_en still timed in mode func (before the grade's constraints held it low); worst path scan_en into the scan enables; SLVT 8.35%
slice-trial-1ghz-2,2026-12-22,b6aa545,vsr_slice,route,+0.048,0,+0.0033,0,0,5906,same with scan_en held low in mode func; placement +21.1 ps; loops +56 ps and gate enables +47.2 ps at SS; run record 'Trial of the 1 GHz grade'
slice-route-1ghz-1,2026-12-22,b6aa545,vsr_slice,final,+0.051,0,+0.0009,0,0,5865,grade outline 157.086 x 94.230 um (46.0%); hold repair margin 3 ps; flat timing -0.7 ps hold at the tag memory's write data
slice-signoff-1ghz-1,2026-12-22,b6aa545,vsr_slice,final,+0.055,0,-0.0007,0,0,5865,whole sign-off of slice-route-1ghz-1: SIGNOFF FAIL on slack (hold -0.68 ps at FF into the tag memory's wd_in[33]) and its goals; energy 509.9 nJ; drc ir equiv and the rest passed
top-route-1ghz-1,2026-12-22,b6aa545,vsr_top,final,+0.041,0,-0.0012,0,0,4101,on slice-route-1ghz-1; hold repair margin 3 ps; hold missed at l2_ret_valid into ret_valid_q; 292 router markers at the notch pins as in release 1.1
top-route-1ghz-2,2026-12-22,b6aa545,vsr_top,final,+0.041,0,-0.0004,0,0,4106,hold repair margin 5 ps; the same end missed by 0.4 ps
top-route-1ghz-3,2026-12-22,41ce648,vsr_top,final,+0.044,0,+0.0048,0,0,4103,hold repair margin 8 ps; flat timing on slice-route-1ghz-1 hold -0.72 ps inside the slices
slice-route-1ghz-2,2026-12-22,41ce648,vsr_slice,final,+0.052,0,+0.0024,0,0,5872,slice hold repair margin 6 ps; 1035 hold buffers; SLVT 2.37%
top-route-1ghz-4,2026-12-22,41ce648,vsr_top,final,+0.031,0,+0.0076,0,0,4149,on slice-route-1ghz-2; 1599 hold buffers; worst setup l2_req_ready into l2_req_valid
slice-eco-1ghz-1,2026-12-22,41ce648,vsr_slice,final,+0.053,0,+0.0024,0,0,5874,ECO 1 by the ECO stage on slice-route-1ghz-2: 12 rectification nets; 322 cells added and 39 moved of 28516; setup -114.1 ps at a gate enable before repair and +47.6 ps after (28 buffers and 357 resized of which 172 by Vt)
top-eco-1ghz-1,2026-12-22,41ce648,vsr_top,final,+0.030,0,+0.0076,0,0,4157,ECO 2 by the ECO stage on top-route-1ghz-4 over slice-eco-1ghz-1: 79 cells added and 9 moved of 23619; flat timing of the ECO revision on the flow's parasitics setup +27.5 ps hold +2.4 ps
slice-signoff-1ghz-2,2026-12-22,b778155,vsr_slice,final,+0.052,0,+0.0057,0,0,5872,whole sign-off of slice-route-1ghz-2 with --record: SIGNOFF PASS (28 checks); energy 509.9 nJ; 14.69 mW; drop 0.11%; coverage 100% and 100%; mutants 28 of 30 and 20 of 20
top-signoff-1ghz-1,2026-12-22,b778155,vsr_top,final,+0.029,0,+0.0073,0,0,4149,whole sign-off of top-route-1ghz-4 with --record: SIGNOFF FAIL on gatesim alone (test=l2stress on the synthesized and the final netlist: the locked bench's case ends 'built wrongly' with 3 back-to-back returns against its bound of 4; the RTL in the four-state simulator gives the same at 1.0 ns); 29 checks passed; energy 2751.6 nJ; 75.28 mW; drop 1.38%; flat timing on the sign-off parasitics setup +28.1 ps hold +0.75 ps
slice-eco-signoff-1ghz-1,2026-12-22,29cbaf1,vsr_slice,final,+0.052,0,+0.0057,0,0,5874,whole sign-off of vsr_slice_1ghz_eco on slice-eco-1ghz-1 with --record: SIGNOFF PASS (29 checks); ECO 1: 322 cells added and 39 moved of 28540 (goals 570); energy 510.1 nJ; after ECO 2's bench case for the register domain's reset got a 0.2 ns pulse (its 0.5 ns pulse met a clk_core edge at 1.0 ns and failed test=reset in a first run)
top-eco-signoff-1ghz-1,2026-12-22,29cbaf1,vsr_top,final,+0.029,0,+0.0073,0,0,4157,whole sign-off of vsr_top_1ghz_eco on top-eco-1ghz-1 with --record: SIGNOFF FAIL on gatesim alone (test=l2stress on the final netlist: 3 back-to-back returns against the bench's bound of 4; the synthesized netlist passes); 30 checks passed; ECO 2: 83 cells added and 9 moved of 23687 (goals 472); energy 2752.8 nJ; drop 1.38%
slice-release-12,2026-12-22,c94df61,vsr_slice,final,+0.089,0,+0.0012,0,0,5892,make -j 2 signoff with --release on a clean clone of c94df61 from an empty build folder (both grades): layout rebuilt with the figures of slice-route-11; SIGNOFF PASS (29 checks; record 17 of 17); runs/2026-12-22-release-1.2.rst
slice-eco-release-12,2026-12-22,c94df61,vsr_slice,final,+0.089,0,+0.0012,0,0,5915,same make call: ECO 1 rebuilt (558 cells added and 122 moved); vsr_slice_eco SIGNOFF PASS (30 checks; record 17 of 17)
top-release-12,2026-12-22,c94df61,vsr_top,final,+0.167,0,+0.0005,0,0,4016,same make call: top-route-11 rebuilt; SIGNOFF PASS (31 checks; record 17 of 17); flat timing setup +88.9 ps hold +0.8 ps
top-eco-release-12,2026-12-22,c94df61,vsr_top,final,+0.167,0,+0.0010,0,0,4025,same make call: ECO 2 rebuilt (74 cells added and 8 moved by the ECO stage; 78 added by the sign-off's count); vsr_top_eco SIGNOFF PASS (32 checks; record 17 of 17); flat timing setup +83.5 ps hold +1.4 ps
slice-release-1ghz-1,2026-12-22,c94df61,vsr_slice,final,+0.052,0,+0.0057,0,0,5872,same make call: slice-route-1ghz-2 rebuilt; vsr_slice_1ghz SIGNOFF PASS (29 checks; record 17 of 17); 14.69 mW
slice-eco-release-1ghz-1,2026-12-22,c94df61,vsr_slice,final,+0.052,0,+0.0057,0,0,5874,same make call: ECO 1 rebuilt (12 rectification nets; 322 cells added and 39 moved); vsr_slice_1ghz_eco SIGNOFF PASS (30 checks; record 17 of 17)
top-release-1ghz-1,2026-12-22,c94df61,vsr_top,final,+0.029,0,+0.0073,0,0,4149,same make call: top-route-1ghz-4 rebuilt; vsr_top_1ghz SIGNOFF FAIL on gatesim alone (the locked bench's test=l2stress on the synthesized and final netlists ends on its own burst check; 30 checks passed; record 17 of 17); flat timing setup +28.1 ps hold +0.75 ps
top-eco-release-1ghz-1,2026-12-22,c94df61,vsr_top,final,+0.029,0,+0.0073,0,0,4157,same make call: ECO 2 rebuilt (79 cells added and 9 moved); vsr_top_1ghz_eco SIGNOFF FAIL on gatesim alone (test=l2stress on the final netlist; 31 checks passed; record 17 of 17); flat timing setup +27.5 ps hold +2.4 ps
top-mend-1,2026-12-23,dab8ef5,vsr_top,final,+0.1065,0,+0.0017,0,,4646,"port mends and a 64-command merge queue, 2 reports a slice, hold margin 3 ps: 20,630 cells after synthesis; sign-off timing alone: hold -0.9 ps at FF (scan_in[1] into slice 0); crossings 8 of 8 with rst_n at the port gates; runs/2026-12-23-port-mends.rst"
top-mend-2,2026-12-23,621c092,vsr_top,final,+0.0566,0,+0.0004,0,,4550,"48 commands and 4 reports a slice (the 64-command queue overfilled the five clk_core chains, 1,528 flops each); 19,549 cells after synthesis; margin 6 ps: hold +0.4 ps at FF on l2_ret_data inputs"
top-mend-3,2026-12-23,586e240,vsr_top,final,+0.0874,0,+0.0014,0,,4508,"margin 8 ps: l2_ret_data[126] +1.4 ps at FF, 6.3 ps below its repaired slack on the global routes"
top-mend-4,2026-12-23,e2aee29,vsr_top,final,+0.0973,0,+0.0006,0,,4510,"margin 10 ps: l2_ret_data[120] +0.6 ps at FF, repaired to +10 ps on the global routes"
top-mend-5,2026-12-23,7514bce,vsr_top,final,+0.0978,0,+0.0084,0,,4529,"port inputs repaired with 5 ps more early delay: hold +8.4 ps at FF in the final stage; hold buffers 1,164 at the tree and 782 on the global routes; sign-off slack 36 of 36, clocks and electrical pass"
slice-release-13,2026-12-23,5237b50,vsr_slice,final,+0.089,0,+0.0012,0,0,5892,"make signoff with --record on a clean clone: slice-route-11 rebuilt (RTL unchanged); vsr_slice SIGNOFF PASS (28 checks), bench of twelve runs with the reset cases; workload 1,000; runs/2026-12-23-port-mends.rst"
slice-eco-release-13,2026-12-23,5237b50,vsr_slice,final,+0.089,0,+0.0012,0,0,5915,"same make call: ECO 1 rebuilt (558 cells added and 122 moved); vsr_slice_eco SIGNOFF PASS (29 checks)"
top-release-13,2026-12-23,5237b50,vsr_top,final,+0.1145,0,+0.0078,0,0,4529,"same make call: top-mend-5 rebuilt; vsr_top SIGNOFF FAIL on coverage (cannot run while test=shortdraw fails); open: bench and gatesim test=shortdraw (997.8 against 1,000); flat timing setup +88.9 ps hold +0.8 ps"
top-eco-release-13,2026-12-23,5237b50,vsr_top,final,+0.1143,0,+0.0079,0,0,4537,"same make call: ECO 2 rebuilt (76 cells added and 1 moved); vsr_top_eco SIGNOFF FAIL on coverage and frozen (release 1.1's cell list); open: test=shortdraw"
slice-release-1ghz-13,2026-12-23,5237b50,vsr_slice,final,+0.052,0,+0.0057,0,0,5872,"same make call: vsr_slice_1ghz SIGNOFF PASS (28 checks); energy 514.2 nJ"
slice-eco-release-1ghz-13,2026-12-23,5237b50,vsr_slice,final,+0.052,0,+0.0057,0,0,5874,"same make call: ECO 1 (322 added, 39 moved); vsr_slice_1ghz_eco SIGNOFF PASS (29 checks)"
top-release-1ghz-13,2026-12-23,5237b50,vsr_top,final,+0.0105,0,+0.0023,0,0,4679,"same make call: vsr_top_1ghz SIGNOFF FAIL on coverage and mutants (test=shortdraw fails); open: test=shortdraw and test=l2stress; flat timing -13.2 ps on l2_req_ready into the port register, +58.0 ps between registers"
top-eco-release-1ghz-13,2026-12-23,5237b50,vsr_top,final,+0.0096,0,+0.0022,0,0,4688,"same make call: ECO 2 (73 added, 7 moved); vsr_top_1ghz_eco SIGNOFF FAIL on coverage, mutants and frozen; open: test=shortdraw and test=l2stress"
