run,commit,stage,mode,corner,clock,wns_ps,tns_ps,failing_endpoints,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
r01,uncommitted,synthesis,func,SS,clk_core,,,,,,,22873,,,"first synthesis at H = 4; H = 3 gave 18610 cells"
r02,uncommitted,detailed placement,func,SS,clk_core,-15.8,-81.2,31,,,,22873,,57.7,"first placement; 4 registers over 24 loads"
r03,4e661f6,synthesis,func,SS,clk_core,,,,,,,22696,3693,,"fanout replicas; 0 of 5154 clk_core outputs over 23 loads; H = 3 gives 18008"
r04,4e661f6,detailed placement,func,SS,clk_core,-13.6,-87.2,13,,,,23822,4189,57.6,"placed on the 142.56 x 95.04 um core; clk_fab met"
r05,uncommitted,clock tree,func,SS,clk_core,-57.0,-2139.6,122,-20.8,,,,,,"second tree: worst clock pin 48.9 ps at SS, 0 of 6016 over 60 ps; port registers within 3.8 ps of the mean; hold at FF"
r06,uncommitted,detailed route,func,SS,clk_core,18.0,0,0,10.0,0,5,25058,4344,59.1,"repaired at SS and FF, extracted; 5 M4 markers at the SRAM stack seams; hold at FF"
r07,uncommitted,sign-off,func,SS,clk_core,30.8,0,0,8.7,0,0,25190,4357,59.2,"whole sign-off OPEN: 24 checks pass; 5 router markers at the SRAM stack seams; IR drop 5.69% at the SRAM band; hold at FF"
r08,uncommitted,sign-off,func,SS,clk_core,29.5,0,0,9.3,0,0,25085,4361,59.2,"trial copy with a 0.096 um gap in each SRAM stack and M6 to M8 straps over the SRAMs: 0 router markers, IR drop 1.68%; hold at FF"
r09,uncommitted,sign-off,func,SS,clk_core,28.2,0,0,7.3,0,0,25122,4347,59.1,"make signoff from a clean build: 26 checks pass; routing and IR drop open as in r08; hold at FF"
r10,d3aea63,sign-off,func,SS,clk_core,28.9,0,0,5.2,0,0,25269,4368,59.3,"make signoff from clean with the stack gap and SRAM straps: SIGNOFF PASS, IR drop 1.84%, 0 router markers; hold at FF"
r11,uncommitted,sign-off,func,SS,clk_core,35.0,0,0,9.9,0,0,25413,,,"scan_en timed in shift with its own tree, routed-layout ECO, constraints read after extraction; constrained failed on false paths at the enable's cross pairs, then passed by --only with the 356 ps budget on both clocks; hold at FF"
r12,8f4bd7e,sign-off,shift,SS,clk_core,-8.1,-49.4,10,9.9,0,0,,4339,59.1,"channel blockages to the band floor and tap pins at the east end: units placed west to east; functional repair reshaped the enable tree and the shift crossing bound missed; record failed on the new endpoints"
r13,dc99829,sign-off,func,SS,clk_core,27.9,0,0,9.8,0,0,24997,4350,59.2,"make signoff --record from clean: SIGNOFF PASS with the enable tree kept as built; shift setup +66.4 ps; IR drop 1.68%; hold at FF"
r14,uncommitted,detailed routing,func,SS,clk_core,,,,,0,0,,,,"AHB slave decoding from the pins: the finishing stage stopped on 8 clock pins from 60.0 to 61.8 ps at SS; tree builder aimed at 38 ps instead of 45"
r15,81ebfa5,sign-off,func,SS,clk_core,31.4,0,0,9.8,0,0,,4348,,"electrical failed on one hold buffer at 423 ps slew on SRAM write data; ECO stage now runs repair_design and the finishing stage stops on a slew miss"
r16,3e8d9b6,sign-off,func,SS,clk_core,31.4,0,0,9.8,0,0,24992,4348,59.1,"release 1.0 make signoff --record from clean: SIGNOFF PASS, shift setup +67.3 ps, IR drop 1.85%, 44.4 mW; hold at FF"
r17,7eb76c3,release,func,SS,clk_core,31.4,0,0,9.8,0,0,24992,4348,59.1,"release 1.0 from a clean clone: make signoff and signoff --release both SIGNOFF PASS, figures equal to r16, own checks passing; hold at FF"
r18,49add4c,sign-off,func,SS,clk_core,28.5,0,0,10.0,0,0,25360,4423,59.7,"first layout with 36 spare islands; SIGNOFF PASS with the frozen check against release 1.0 (0 changes in ports, pins, pin order, outline); hold at FF"
r19,7856566,sign-off,func,SS,clk_core,28.5,0,0,10.0,0,0,25360,4423,59.7,"release 1.1 candidate, make signoff from a clean clone: SIGNOFF PASS, own checks with scan capture and spares passing, coverage 98.9%/99.0%; hold at FF"
r20,c9e6396,release,func,SS,clk_core,28.5,0,0,10.0,0,0,25360,4423,59.7,"release 1.1 from a clean clone: make signoff --record and signoff --release both SIGNOFF PASS with the frozen check, figures equal to r19; mutants seed 1 30/30 19/20, seed 2 29/30 20/20; DRC 54 seeds drew 129 of 150 windows, 0 markers; hold at FF"
r21,ee844f2,sign-off,func,SS,clk_core,28.5,0,0,10.0,0,0,25360,4423,59.7,"release 1.2 change order on release 1.1's base: make signoff --record, SIGNOFF PASS for dpd and dpd_eco1 (frozen: 0 cells added, removed, resized, moved; 13 nets rerouted; M8, V8, M9 unchanged); own checks pass on both layouts; new paths +523.7 ps setup at SS, +25.9 ps hold at FF; hold at FF"
r22,a2525d2,release attempt,func,SS,clk_core,28.5,0,0,10.0,0,0,25360,4423,59.7,"first release run of release 1.2 from a clean clone: SIGNOFF PASS for dpd and dpd_eco1, then make eco1-checks-fault rebuilt the base from the patched RTL through the view check's prerequisites and the change stage stopped; fixed in ff08407; hold at FF"
r23,ff08407,release,func,SS,clk_core,28.5,0,0,10.0,0,0,25360,4423,59.7,"release 1.2 from a clean clone: make signoff --record SIGNOFF PASS for dpd and dpd_eco1 with every own check, signoff --release SIGNOFF PASS on both (30 checks); figures and DEFs equal to r21; hold at FF"
r24,185cd26,merge,func,SS,clk_core,,,,,,,,,,"release 1.2 merged into the mainline RTL, testbench and model; make start-1.2 rebuilds release 1.2 from ff08407 with the final DEFs of r23 (same SHA-256); bench at 889 ps passes, at 813.8 ps 6 of 12 runs fail on the fixed wait-state floor (R22)"
r25,28906a4,testbench,func,SS,clk_core,,,,,,,,,,"AHB wait-state bounds derived from both periods: bench 12/12 at 889 ps and at 813.8 ps (6/12 failed before on the fixed floor of 6); bench-wait-fault fails at both periods on an acknowledge one core edge early; mutants seed 0 29/30 18/20, coverage 98.9%/99.0%"
r26a,a836cb5,placement,func,SS,clk_core,-39.7,-936.0,56,9.9,,,24625,4299,58.4,"func at 813.8 ps; baseline, no lever (build/trial_base); worst ends stage 6 and 10; repair stage +19.1 ps setup at SS, shift crossing bound -50.0 ps at 194 ends; SLVT 4.3%; routed: sign-off setup +27.7 ps func, -21.5 ps shift; hold at FF after the repair stage"
r26b,a836cb5,placement,func,SS,clk_core,-14.3,-92.0,9,10.0,,,24347,4275,58.2,"func at 889 ps; the same flow at 1.125 GS/s for reference (build/trial_1125); repair stage +29.4 ps setup at SS, shift bound +24.1 ps; SLVT 4.0%; hold at FF after the repair stage"
r26c,a836cb5,placement,func,SS,clk_core,-63.3,-2339.3,115,10.1,,,24625,4299,58.4,"func at 813.8 ps; LAUNCH_FLAVOUR=L, 66 result registers SLVT to LVT; repair stage +26.0 ps and all 80 back on SLVT; scan links at FF -5.6 ps before hold repair, +10.2 ps after; hold at FF after the repair stage"
r26d,a836cb5,placement,func,SS,clk_core,-39.7,-689.5,48,10.0,,,24625,4299,58.4,"func at 813.8 ps; LAUNCH_FLAVOUR=SL, 14 result registers LVT to SLVT; repair stage +19.5 ps; scan links at FF -4.4 ps before hold repair, +10.5 ps after; hold at FF after the repair stage"
r26e,a836cb5,placement,func,SS,clk_core,2.7,0,0,10.0,,,24625,4299,58.4,"func at 813.8 ps; SLVT_CONES=1, 1938 cells of the stage 5, 6, 9 and 10 cones to SLVT, SLVT 12.1% at placement, 6.0% after repair; repair stage +22.6 ps; hold at FF after the repair stage"
r26f,a836cb5,placement,func,SS,clk_core,-18.3,-112.2,26,10.0,,,24907,4314,58.5,"func at 813.8 ps; first form of the regions, with the sum registers and adders: misses move to stage 4 (-18.3 ps); repair stage +26.4 ps; hold at FF after the repair stage"
r26g,a836cb5,placement,func,SS,clk_core,-8.2,-8.2,1,10.0,,,24688,4303,58.4,"func at 813.8 ps; NEURON_REGIONS=1, result registers, activations, parameters and copies of each layer in a column round its copies; repair stage +25.6 ps; hold at FF after the repair stage"
r26h,a836cb5,placement,func,SS,clk_core,-39.7,-936.0,56,10.1,,,24643,4300,58.4,"func at 813.8 ps; FAB_ENABLE_LEAVES=1, clk_fab scan enables on 12-pin leaves on the root: shift bound -50.0 to +16.7 ps after the repair stage; routed: sign-off setup +29.5 ps func, +52.6 ps shift; hold at FF after the repair stage"
r26i,a836cb5,placement,func,SS,clk_core,-18.3,-46.7,5,10.0,,,24917,4315,58.5,"func at 813.8 ps; first combination: first regions, SLVT cones, clk_fab leaves of 24 pins; repair stage +23.1 ps, shift bound +25.0 ps; hold at FF after the repair stage"
r26j,a836cb5,placement,func,SS,clk_core,-18.3,-46.7,5,10.0,,,24917,4315,58.5,"func at 813.8 ps; r26i with LAUNCH_FLAVOUR=SL; repair stage +25.3 ps, shift bound +28.6 ps; hold at FF after the repair stage"
r26k,a836cb5,placement,func,SS,clk_core,26.9,0,0,8.9,,,24706,4305,58.4,"func at 813.8 ps; best: regions, SLVT cones and clk_fab leaves, the GRADE=1228 defaults (build/trial_best2/place.def); SLVT 12.3% at placement, 7.4% after repair; repair stage +23.6 ps, shift bound +8.7 ps; routed: sign-off setup +27.7 ps func, +48.1 ps shift, hold +9.8 ps; hold at FF after the repair stage"
r26l,a836cb5,placement,func,SS,clk_core,-35.8,-303.3,82,10.0,,,24440,4301,58.4,"func at 813.8 ps; baseline with PLACE_SEED=2; repair stage +21.0 ps, shift bound -58.1 ps; hold at FF after the repair stage"
r26m,a836cb5,placement,func,SS,clk_core,-52.2,-1390.1,92,10.0,,,24473,4294,58.3,"func at 813.8 ps; baseline with PLACE_SEED=3; repair stage +22.4 ps, shift bound -69.5 ps; hold at FF after the repair stage"
r26n,a836cb5,placement,func,SS,clk_core,-23.6,-23.6,1,10.0,,,24587,4310,58.5,"func at 813.8 ps; best with PLACE_SEED=2, worst end a dac_i port path, datapath +25.1 ps; repair stage +21.2 ps, shift bound -7.0 ps; hold at FF after the repair stage"
r26o,a836cb5,placement,func,SS,clk_core,13.7,0,0,9.0,,,24543,4296,58.4,"func at 813.8 ps; best with PLACE_SEED=3; repair stage +24.3 ps, shift bound +7.7 ps; hold at FF after the repair stage"
r27a,a8468dd,final layout,func,SS,clk_core,36.3,0,0,9.7,0,,25380,4431,59.8,"mainline 1.125 GHz layout before the strap change, power, IR, slack and routing only: 44.52 mW, IR drop 1.84% on VSS in the north rows, worst SRAM 1.68%; release 1.1 rebuilt by make start-1.1 gives 1.995% as in r21; estimates; hold at FF"
r27b,a8468dd,final layout,func,SS,clk_core,27.7,0,0,9.9,0,,25608,4454,59.9,"grade trial layout before the strap change, setup at 813.8 ps: 48.85 mW and IR drop 2.02% on VSS in the north rows at 813.8 ps (worst SRAM 1.84%), 1.85% at 889 ps; shift setup -21.5 ps at SS; estimates; hold at FF"
r27c,a8468dd,final layout,func,SS,clk_core,,,,,0,,,,,"four grid trials at the grade: SRAM M5 and M6 at 2.7 um with logic M6 at 5.4 um 1.39%; with SRAM M7 at 2.7 um too 1.14% but frozen M8 fails on new V7 cuts; SRAM M5 and M6 at 2.7 um with the logic M6 pairs moved north 1.52% (taken); SRAM M6 alone 1.58%; estimates"
r27d,a8468dd,final layout,func,SS,clk_core,22.4,0,0,9.9,0,0,25621,4451,59.9,"grade layout with the strap change, setup at 813.8 ps: 48.82 mW, IR drop 1.52% at 813.8 ps and 1.39% at 889 ps; frozen M8, V8, M9 0 changes; M5 -2.3%, M6 -4.6% routing resources, no overflow; DRC and LVS pass; shift setup -22.4 ps at SS; estimates; hold at FF"
r27e,a8468dd,final layout,func,SS,clk_core,23.7,0,0,9.8,0,,25389,4426,59.7,"mainline 1.125 GHz layout with the strap change: 44.48 mW, IR drop 1.39%; frozen 0 changes; setup 12.6 ps below r27a; estimates; hold at FF"
r28,169f509,final layout,func,SS,clk_core,30.2,0,0,9.9,0,0,25746,,,"grade layout with levers and straps, partial sign-off at 813.8 ps: slack, electrical, power 48.7 mW, IR 1.55%, frozen against 1.1 pass; same layout at 889 ps +78.1 ps, IR 1.41%; 1.125 GS/s layout +23.7 ps, IR 1.39%, frozen pass"
r29,2471da5,sign-off,func,SS,clk_core,30.2,0,0,9.9,0,0,25746,4463,60.0,"make signoff GRADE=1228 on the mainline: dpd (889 ps) and dpd_1228 (813.8 ps) each 29 checks pass, record fails (no recorded figures for the new layout; pending until release 2.0 runs --record); own checks pass; 889 ps setup +78.1 ps, IR 1.41%; 813.8 ps power 48.7 mW, IR 1.55%"
r30a,e550a90,sign-off timing,func,SS,clk_core,31.1,0,0,9.9,0,,,,60,"grade flow with placement seed 2, sign-off timing, clocks, routing and frozen at 813.8 ps and 889 ps (+106.3 ps); shift +52.2 ps at 813.8 ps; before the clock-driver upsizing the finishing stage stopped at 67.2 ps clock slew on two leaf clusters of clock gates; hold at FF"
r30b,e550a90,sign-off timing,func,SS,clk_core,28.9,0,0,9.8,0,,,,60,"grade flow with placement seed 3, sign-off timing, clocks, routing and frozen at 813.8 ps and 889 ps (+104.1 ps); shift +43.5 ps at 813.8 ps; no clock driver upsized; hold at FF"
r31,c760edc,sign-off,func,SS,clk_core,30.2,0,0,9.9,0,0,25746,4463,60.0,"release 2.0 run from clean clones: make signoff --record at 09beee9, then make signoff at c760edc: SIGNOFF PASS for dpd (889 ps, setup +78.1 ps) and dpd_1228 (813.8 ps, setup +30.2 ps, shift +60.6 ps), every own check at both grades; signoff run --release PASS on both; final DEF 3d222b5a as r29; make start-1.2 gives r23's DEFs; power 48.7 mW and IR 1.55% at 813.8 ps, 44.5 mW and 1.41% at 889 ps, estimates; hold at FF"
r32,31f100d,final layout,,,,,,,,,0,25746,4463,60.0,"sign-off's DRC under 60 further seeds on the release 2.0 layout (dpd_1228.toml --only drc): with the default draw 133 of 150 windows, 0 judged markers, 12,846 to 17,043 stock markers a run; 15 of the 65 windows of the changed straps undrawn, all over SRAMs; the DRC_SEEDS default of 20 seeds reaches 129 and every reached strap window; seed 26 under dpd.toml draws the same"
r33,0682a27,testbench,,,,,,,,,,,,,"release 2.1 testbench on the RTL of 2.0: swap spacing of the interface document (60/78 samples at 889 ps, 62/80 at 813.8 ps), exact wait-state counts, Booth digit phase in test=saturation; sweep of 356 runs per period in the simulator and in sign-off's bench all pass; seed 115 fails with release 2.0's testbench; mutants seeds 0-2 at both grades: mutant 1 and the early-acknowledge mutant of seed 1 caught at 813.8 ps, survivors unreachable; coverage 98.9/99.0%"
r34,0682a27,sign-off,func,SS,clk_core,30.2,0,0,9.9,0,0,25746,4463,60.0,"release 2.1 run from a clean clone: make signoff gives SIGNOFF PASS for dpd (889 ps, +78.1 ps) and dpd_1228 (813.8 ps, +30.2 ps), record passes without --record, every own check at both grades; final DEF 3d222b5a as r31; signoff run --release on both"
r35,0aec7da,final layout,func,SS,clk_core,20.9,0,0,10.0,0,0,25681,4451,59.9,"AHB slave raises no crossing request after F0 of a clk_fab reset; test=crossing takes transfers at F0 from a master whose write data clear (seed 21 at clk_core 1.52 ns); the slave of release 2.1 fails both crossing runs (5 and 19 errors); make bench-f0-fault; new layout at GRADE=1228 with no setting changed, flow figures at 813.8 ps, 0 router violations; final DEF d165dd76; mutant draws of seeds 1 and 2 at both grades, survivors unreachable"
r36,f709f02,sign-off,func,SS,clk_core,29.5,0,0,9.7,0,0,25681,4451,59.9,"release 2.2 run from clean clones: make signoff --record at 789b7bf, then make signoff and signoff run --release at f709f02: SIGNOFF PASS for dpd (889 ps, setup +104.7 ps, shift +121.2 ps) and dpd_1228 (813.8 ps, +29.5 ps, shift +46.0 ps), every own check at both grades; final DEF d165dd76 as r35; power 44.4 and 48.6 mW, IR 1.31% and 1.43%, estimates; hold at FF"
