run,date,commit or netlist,stage reached,WNS r64 ps,TNS r64 ps,worst hold ps,overflow,DRC count,cell area um2,note
synth-w16,2026-12-22,first full RTL at 16 entries,synthesis,-47,,,,,10340,73075 cells; estimate with wires
real1,2026-12-22,first full RTL at 16 entries,placement,-349.3,-23869,,,,,no setup repair at placement
real4,2026-12-22,first full RTL at 16 entries,placement,26.6,0,,0 (global route trial),,,repair by sizing and Vt swap; r32 +482 ps; SLVT 11.0%
synth-w11,2026-12-22,a27958d,synthesis,1,,,,,9297,65045 cells; estimate with wires
place-w11,2026-12-22,a27958d,placement,36.9,0,,,,11476,utilization 52.0% at floorplan and 53.8% placed; core 168.4 x 269.5 um
first-route,2026-12-22,4ceb1e3 (16 entries),final,-2.4,-8.6,6.9,0,254,13095,first routed layout; r64 repaired alone; insertion 360 ps at SS over the 350 ps limit; trunk repeater at the core centre
full-flow,2026-12-22,eef17e7,final,22.8,0,-96.2 (shift; r64 -2.3 at sign-off FF),0,1778,11948,tree 327 ps and 36 ps skew at SS; markers at every register file pin edge; sign-off slack and electrical fail (shift hold; port buffers)
place-ci,2026-12-22,5545167,placement,67.9,0,,,,11546,r32 +505.0 ps; SLVT 6.5% of 72631 cells; core 168.5 x 269.7 um at 51.99%; the CI flow of a clean clone
all-modes,2026-12-22,eef17e7,final,-4.4,-11.8,10.6,0,0,12036,every mode repaired at SS and FF; sign-off r64 setup -2.2 ps at one memory input; shift core_rst_n bounds unmet by constraint; insertion 347 ps and skew 64 ps at SS
memory-clocks,2026-12-22,eef17e7,final,7.2,0,7.8,0,0,12014,all six scenes met in the flow; sign-off fails shift setup -186 ps (constraints changed in 5c72b93) and port buffers on tx64_clk and tx32_clk; insertion 328 ps and skew 28 ps at SS
slack-electrical,2026-12-22,5c72b93,final,19.9,0,10.5 (sign-off),1 (one M4 gcell before repair),0,12127,sign-off slack and electrical pass (setup +21.5 ps); clock ports buffered; insertion 340 ps and skew 33 ps at SS; tool commands in the layout tool's hooks in tools/
signoff-1,2026-12-22,eef17e7 RTL and f2d85b4 flow,sign-off,21.5,0,10.5,0,1 (V0.M1.AUX.3),11839,first whole sign-off run: 24 checks pass; rtl gatesim ir drc record open; power 124.8 mW
synth-arrays,2026-12-22,c4b85f5,synthesis,,,,,,,64678 cells; array rows named as the sign-off RTL reader names them; rtl 338 registers still unpaired
synth-packed,2026-12-22,d195fe0,placement,38.8,0,,,,,63960 cells; five arrays declared packed; sign-off rtl check passes on the placed netlist; bench 18 of 18
eco-1,2026-12-22,3bd7012 with the ECO stage of 940673c,final,18.9,0,10.8,0,0,,ECO stage repaired hold -44.4 ps (35 endpoints) seen only in a fresh session; sign-off slack +22.7 ps and hold +10.3 ps; outline from the new netlist (167.886 x 268.650 um)
m2-route,2026-12-22,9cdc252,final,25.7,0,10.6,0,0,,routed from M2 up with no M1 router shape; gatesim 24 of 24; insertion 370.8 ps at SS over the 350 ps limit; rate switch low pulse 497.944 ps SS and 499.798 ps FF
grid-0,2026-12-22,907d2b1,sign-off ir,19.9,0,10.9,1,,12127,first grid rebuilt; ir 4.56% VDD at u_completer.u_deadline.u_mem and 4.44% VSS at u_calendar.u_next.u_mem; 16 of 32 mV in M7 between offset M6 and M8 rows
grid-2,2026-12-22,907d2b1 with a new grid,sign-off ir,9.7,0,10.9,1,,12139,M6 under M8 and M7 pair every 30 tracks with macro M5 grids; ir 1.02% VDD and 1.12% VSS
grid-3,2026-12-22,907d2b1 with the grid of 552019d,sign-off,23.3,0,10.8,0,4 (V0.M1.AUX.3 in cells; M1 routing),12250,memory straps at 2.88 um; ir 1.16% VDD and 1.47% VSS; sign-off setup +24.5 ps and hold +10.7 ps; grid macros routing slack pass
mux-slvt,2026-12-22,41ff243,final,5.2,0,9.9,0,0,,clock mux fixed at the clock pins with SLVT gates; tree 298.1 - 324.2 ps; latest register 350.2 ps at SS over the limit; rate switch low pulse 499.419 ps SS and high 499.628 ps FF
tree-c,2026-12-22,db194ae,final,3.3,0,11.3,0,0,,clock tree leaf slew bound 55 ps; latest register 340.8 ps and skew 41.9 ps at SS; skew bound 35 ps and a deeper trunk changed nothing
closure-1,2026-12-22,75ddea1,sign-off,0.6,0,10.8,0,0,11639,make signoff from a clean clone: 26 checks pass; electrical (scan_en delay cell) and gatesim (bench judged header valids before the reset acted) fail; sign-off setup +4.4 ps and hold +10.0 ps; ir 1.79% VDD and 2.07% VSS; figures recorded
release-1,2026-12-22,58009f1,sign-off --release,1.6,0,10.6,0,0,11715,release run: 28 checks pass and electrical fails (scan_mode slew 364 ps at SS); sign-off setup +2.7 ps and hold +9.1 ps; ir 1.11% VDD and 1.36% VSS; insertion 327.5 ps and skew 35.7 ps at SS; rate switch low 499.458 ps SS and high 499.605 ps FF
slew-margin,2026-12-22,58009f1 with repair_design -slew_margin 20 at global route,sign-off electrical and slack,3.7,0,10.2,0,0,,same 8 scan_mode pins over (360 ps at SS): the flow sees no slew on the constant net
scan-mode-net,2026-12-22,58009f1 with the scan_mode net kept from repair,sign-off electrical and slack,0.6,0,10.2,0,0,,23 scan_mode pins over the slew limit (393 ps at SS) with the port driving them alone; sign-off setup +3.6 ps and hold +10.6 ps
scan-mode-lift-1,2026-12-22,4f09929 with repair_design run with the scan_mode case analysis lifted and its nets kept from timing repair,final,22.9,0,11.6,0,0,,flow figures; hold repair made the scan_mode port buffer a delay cell and the final stage read 16 pins at 551 ps with the case analysis lifted
scan-mode-lift,2026-12-22,633e245,sign-off electrical and slack,17.9,0,10.7,0,0,,scan_mode tree cells kept from timing repair too: 0 misses with the case analysis lifted at the final stage; electrical 19 of 20 with the pending row the one failed item
closure-2,2026-12-22,633e245,sign-off,17.9,0,10.7,0,0,11668,make signoff --record from a clean clone: SIGNOFF PASS with 28 checks; ir 1.59% VDD and 1.41% VSS; insertion 321.9 ps and skew 46.6 ps at SS; rate switch low 499.325 ps SS and high 499.657 ps FF (misses); figures recorded
release-2,2026-12-22,633e245,sign-off --release,17.9,0,10.7,0,0,11668,release run on the closure-2 build: SIGNOFF PASS with 29 checks; record 18 of 18 against the closure-2 figures
bench-mutants,2026-12-22,108b189 on the closure-2 netlists,sign-off design bench coverage gatesim mutants,,,,,,,two new bench checks: mutants 29 of 30 over all modules (27 before) and 19 of 20 in control logic; coverage lines 97.7% branches 96.9%; gatesim 24 of 24; calendar 147 timed releases at most 4 cycles over due
pulse-sweep,2026-12-22,closure-2 layout with each cell of the 64 branch swapped in turn,SDF at SS and FF,,,,,,,30 variants: high phase 499.558 to 509.171 ps at SS and 499.212 to 501.735 ps at FF; SS at least 0.35 ps above FF in each; none meets 500 ps at both corners
hold-census,2026-12-23,closure-2 layout (633e245) read only,final database and SPEF,,,,,,,hold buffer census: 6343 holdN buffers (7752 HB cells); on scan shift 4486; port 1181; register to register 1071; memory inputs 434; 827 on more than one class; 391.9 um2 and 117.5 ns at FF; worst sl_ hold path +23.7 ps in r64 at FF and -0.6 ps without its 24.3 ps of hold buffers
eco-trial-1,2026-12-23,first STAT_CLEAR RTL (clear ahead of the adder) on the closure-2 database,ECO placement and global route,-1482.9,-268677.7,4.7,,,,611 cells copied; worst path from the completer status through the access error and the new carry chain into STAT_HDR; RTL changed to select after the adder
eco-trial-2,2026-12-23,final STAT_CLEAR RTL on the closure-2 database,ECO repair,29.8,0,10.8,,0,,427 cells copied; hold repair padded 1199 ends of unchanged logic for two new ones; the option to pad missing ends alone added 2 and the repair runs in rounds
stat-clear-1,2026-12-23,cf91be3 on the closure-2 database,sign-off of the ECO,20.0,0,8.8,0,0,11679,SIGNOFF PASS txsched_stat_clear with 29 checks; 161 registers changed; 471 cells added and 328 removed; 1165 nets rerouted; no start cell moved; figures recorded
closure-3,2026-12-23,770c7e2,make signoff (release 1.1 layout),17.9,0,10.7,0,0,11668,clean clone and empty build; same DEF and netlist as closure-2; SIGNOFF PASS txsched with 29 checks; record 18 of 18; rate-switch phases open
closure-3-eco,2026-12-23,770c7e2,make signoff (ECO layout),20.0,0,8.8,0,0,11678,same DEF netlist and SPEF as stat-clear-1; SIGNOFF PASS txsched_stat_clear with 30 checks; record 18 of 18; rate-switch phases open; hand-off manifest stopped on a missing stamp (fixed in 9911dac)
release-3,2026-12-23,a968c19 (clean build of both layouts),sign-off --release of the ECO,20.0,0,8.8,0,0,11678,SIGNOFF PASS txsched_stat_clear with 30 checks; record 18 of 18 against stat-clear-1; frozen table and the ECO's goals pass
hold-base,2026-12-23,66c73c0 (folded RTL with the 1.2 flow),final,11.3,0,10.6,5,0,,flow figures; 5806 holdN (4192 on scan shift) in 77856 cells; repairs after the tree gave 3791 of 3987 buffers to ends that met the margin
hold-nohold,2026-12-23,66c73c0 with TXS_HOLD_REPAIR=0 (4 threads),routing,,,,,,,scan hops without hold repair: 6814 of 15352 across leaves; 187 below 0 and 762 under 10 ps all across leaves
recover-1,2026-12-23,66c73c0 with the leaf restitch in arrival tiers and missed-only hold repair,final,7.6,0,8.2,,0,,863 holdN (54 scan); 72978 cells; sign-off slack setup +12.4 hold -1.3 (ll_cr_data[1])
recover-2,2026-12-23,nearest no-later leaf; setup margins 20 and 15; routed hold margin 14,final,26.0,0,14.0,2,0,,1081 holdN (138 scan); 73217 cells; sign-off slack setup +30.8 hold +4.2; hold correlation measured
recover-3,2026-12-23,7621cd3,final,37.8,0,14.0,5,0,,1212 holdN (152 scan); 73285 cells; sign-off slack setup +47.8 hold +3.5
closure-4,2026-12-23,7621cd3 (clean clone),make signoff,37.8,0,14.0,5,0,11371,same DEF as recover-3; SIGNOFF FAIL on the power goal alone (124.93 mW against 124.8); rate-switch phases open; LEF equal to 1.2's
recover-4,2026-12-23,6eb95bb,final,16.5,0,14.1,,0,,1099 holdN (109 scan); 72492 cells in the flow; sign-off setup +28.0 hold +7.2 power 124.75 mW
closure-5,2026-12-23,6eb95bb (clean clone),make signoff,16.5,0,14.1,,0,11316,same DEF as recover-4; SIGNOFF PASS txsched with 28 checks; goals 7 of 7; 73008 cells; 1099 holdN; rate-switch phases open; LEF equal to 1.2's
release-4,2026-12-23,6eb95bb (build of closure-5),sign-off --release,28.0,0,7.2,,0,11316,SIGNOFF PASS txsched with 29 checks; record 18 of 18
spares-1,2026-12-23,563f507,final and sign-off --only,16.4,0,14.1,,0,11538,124 spare groups; sign-off setup +19.9 hold -3.5 at FF (35 sl_data port ends) power 124.95 mW
spares-2,2026-12-23,563f507 with each corner a mode (trial),final and sign-off --only,16.2,0,14.1,,0,,sign-off setup +25.0 hold -3.4 at FF (26 ends) power 124.97 mW; port budgets chosen before parasitics
closure-6,2026-12-23,22de22f (clean clone),make signoff,18.4,0,14.1,,0,11538,SIGNOFF PASS txsched with 28 checks; goals 7 of 7; 75180 cells; 124 spare groups; 1304 holdN (target 1300 missed by 4); rate-switch phases open; LEF equal to 1.3's
release-5,2026-12-23,22de22f (build of closure-6),sign-off --release,28.1,0,7.1,,0,11538,SIGNOFF PASS txsched with 29 checks; record 18 of 18
eco-1,2026-12-24,99cce4f (trial),ECO final,-38.8,-81.5,-93.6,,3,11538,first spare mapping; AO22 after rdata_q[8]'s hold cells; crossing taps before their hold cells; M2 to M4
eco-4,2026-12-24,99cce4f and trial mapping,ECO final and sign-off --only,18.4,0,14.2,,0,11538,taps by slack on M2 and M3; sign-off gatesim and equivalence failed on a wrong clear tap
eco-7,2026-12-24,5c6f2f6,ECO final and sign-off --only,18.4,0,13.3,,0,11538,exhaustive decode match; equiv 6/6 rtl 6/6 gatesim 24/24; frozen changes M1 to M7
closure-7,2026-12-24,84455b1 (clean clone),make signoff,18.4,0,13.3,,0,11538,release 1.4 rebuilt with the DEF digest of a clean build of d277804; ECO SIGNOFF PASS txsched_late_seen with 29 checks; frozen 14/14 (V5 up held); 0 cells added removed resized moved; 21 nets rerouted; LEF same lines as 1.4
release-6,2026-12-24,84455b1 (build of closure-7),sign-off --release on the ECO configuration,28.1,0,7.1,,0,11538,SIGNOFF PASS txsched_late_seen with 30 checks; goals 10 of 10; record 18 of 18
fast-0,2026-12-24,cfdc2b9 with release 1.5's flow at 1.0 GHz,routing (timed at 909 ps),-71.5,-13986.7,,,,,make timing-classes at 909 ps: 322/483/601 of 33065 endpoints fail at placement/tree/routing; +19.5 ps at 1000 ps; release 1.5's layout at 909 ps by sign-off -62.9 ps
fast-1,2026-12-24,flow at 909 ps with synthesis case analysis on tx32_clk,clock tree,-37.3,-103.8,,,,,ll_rx_valid to rx_ready_q and free_count; restitch stopped on an inverter pair; 1636 hold buffers at the tree; routing stopped for memory
fast-2,2026-12-24,fast-1 with the completer count for both outcomes and branch delay sizing,ECO (final),16.8,0,10.2,0,0,,flow at 909 ps; every class met; hold buffers 1005+18+183=1206; SLVT 8.0%; sign-off slack 66 of 66 at both grades
closure-8,2026-12-24,112d159 (clean clone),make signoff (1.0 GHz) and fast grade by hand,16.7,0,10.2,0,0,11712,flow at 909 ps; sign-off at 1.0 GHz r64 setup +106.0 ps hold +5.0 ps power 125.22 mW IR 1.02%; insertion 356.6 ps at SS (miss); 1621 hold buffers (miss); LEF lines as release 1.5
fast-3,2026-12-24,72dbdf0 flow on closure-8's netlist,final,15.7,0,10.2,0,0,,tree wires at most 100 um; insertion 328.6 ps skew 33.1 ps at SS; 1344 hold buffers (miss); no sign-off run
fast-4,2026-12-24,be8f73d flow on closure-8's netlist,final,15.8,0,10.1,0,0,,input port buffers sized up as hold delay; 1033 hold buffers (52 scan); insertion 327.5 ps skew 35.8 ps at SS; no sign-off run
closure-9,2026-12-24,095aa94 (clean clone; flow of be8f73d),make signoff,107.4,0,5.1,0,0,11653,SIGNOFF PASS txsched with 28 checks at 1.0 GHz; goals 6 of 6; fast grade FAIL on power and ir (workload at 1 ns); 76197 cells; 1033 hold buffers (52 scan); insertion 327.5 ps skew 35.8 ps at SS; SLVT 7.3%; LEF equal to 1.4's; rate switch 499.310/499.632 and 453.810/454.132 ps (misses)
fast-5,2026-12-24,3995e59 configuration on the build of closure-9,sign-off of the fast grade by hand,16.4,0,5.1,0,0,11653,SIGNOFF PASS txsched_fast with 28 checks; goals 5 of 5; workload at 909 ps; power 132.75 mW; IR 1.10%/1.08% (memories at 1.0 GHz power); r32 +526.9 shift +65.2
release-7,2026-12-24,095aa94 (build of closure-9),sign-off --release at 1.0 GHz,107.4,0,5.1,0,0,11653,SIGNOFF PASS txsched with 29 checks; goals 6 of 6; record 18 of 18; fast grade release run not made
place-10,2026-12-25,6e6f8ab,placement,2.8,0,,,,,909 ps; worst path through the walk's 32-bit due compare to walk_time; compare removed in ef0bd41
flow-10,2026-12-25,ef0bd41,final,16.2,0,10.2,0,0,,909 ps; sign-off slack and electrical of the fast grade: slack pass (+20.3 setup; +6.4 hold); electrical FAIL port_buffers on core_rst_n (input buffer replaced at placement)
closure-10,2026-12-25,a34982c (clean clone),sign-off at 1.0 GHz (stopped),106.3,0,-5.0,0,0,,hold FF -5.0 ps on six inputs of u_completer's register files; flow read them 11.8 to 21.1 ps positive (make hold-correlation); 104 hold buffers at the ECO stage
closure-11,2026-12-25,f0a70a1 (clean clone),make signoff,106.3,0,5.7,0,0,11925,SIGNOFF PASS txsched and txsched_fast (28 each); goals 6 of 6 and 5 of 5; 909 ps r64 +15.3; power 125.04/132.51 mW; 66010 cells synthesized; 1440 hold buffers (miss; 95 scan); rate switch 499.579/499.681 and 454.079/454.181 ps (misses); 119 spare groups
release-8,2026-12-25,f0a70a1 (build of closure-11),sign-off --release at 1.0 GHz,106.3,0,5.7,0,0,11925,SIGNOFF PASS txsched with 29 checks; goals 6 of 6; record 18 of 18; fast grade release run not made
place-11,2026-12-25,315d10f,ECO (stopped),23.6,0,,,,12008,909 ps; calendar seek with two priority trees: synthesis 22646.7 um2 against 22373.7; cells after the clock tree 12007.5 um2 against 11749.5 (closure-11); seek replaced by the carry in 72f1033
flow-11,2026-12-25,91274a6,final,15.9,0,10.2,0,,11850,909 ps; make final; 1238 hold buffers (360 memory inputs); function 11617.6 um2; clock tree 8 of 8
closure-12,2026-12-25,8973de2 (clean clone),sign-off at 1.0 GHz (stopped),,,,,,,same DEF as flow-11; electrical FAIL port_buffers on sl_valid (input buffer merged into an AND2 by setup repair at placement); slack 66 of 66; 17 other checks passed
hold-t2,2026-12-25,closure-11 placement with memory clock repeaters,final,22.4,0,10.4,0,0,,909 ps flow figures; 884 hold buffers (30 memory inputs); signoff --only slack at 1.0 GHz 66 of 66 (+112.7 setup; +7.1 hold FF); not taken in
closure-13,2026-12-25,1dffc17 (clean clone),make signoff,109.2,0,6.4,0,0,11848,SIGNOFF PASS txsched and txsched_fast (28 each); goals 6 of 6 and 5 of 5; 909 ps r64 +18.2; power 125.30/132.80 mW; 65977 cells synthesized; 1144 hold buffers (63 scan); rate switch 499.461/499.608 and 453.961/454.108 ps (misses); 132 spare groups
closure-14a,2026-12-25,e1cc63e (clean clone),make signoff (stopped in the 1.0 GHz call),16.0,0,10.1,0,0,11901,909 ps flow figures; 1684 hold buffers (miss; 546 memory inputs); completer register files 41.1 and 10.0 ps after the register mean; rate switch 499.435/499.760 ps; insertion 343.4 ps; 23 sign-off checks passed before the stop
hold-t3,2026-12-25,2efd11a flow on the placement of closure-14a,final,16.9,0,10.2,0,0,11864,909 ps flow figures; 9 memory clock repeaters; 1191 hold buffers (69 memory inputs); rate switch 499.446/499.757 ps
closure-14,2026-12-25,2efd11a (clean clone),make signoff,104.9,0,5.5,0,0,11864,SIGNOFF PASS txsched and txsched_fast (28 each); goals 6 of 6 and 5 of 5; 909 ps r64 +13.9; power 125.36/132.87 mW; 66362 cells synthesized; 1191 hold buffers (65 scan); rate switch 499.446/499.757 and 453.946/454.257 ps (misses; above the listed figures); insertion 338.5 ps; 131 spare groups
