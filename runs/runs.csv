run,date,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC,std cell area (um2),cells,note
synth-1,2026-12-24,05bbc81~,synthesis,-216,-357,-13,,,20870,171029,first trial synthesis; logic cells 155584 over the 150000 bar; record trial_synthesis.rst
place-1,2026-12-24,05bbc81~,global placement,-380,-477,,,,22686,171029,first floorplan 342 x 171 um core; timing-driven global placement took 63 min
synth-2,2026-12-24,05bbc81+,synthesis,+67,0,,,,17442,134810,after area rework of tracker and receive path; logic cells 121571; record trial_synthesis.rst
place-2,2026-12-24,b71afd6,detailed placement,-54.2,-1.58,,0 (congestion estimate),,19587,142526,timing-driven global placement 45 min (WNS -39.4); record placement.rst
place-notd,2026-12-24,b71afd6,global placement,-2448.5,-9065,,,,,,routability-driven only (3 min); not taken further; record placement.rst
cts-1,2026-12-24,b71afd6,clock tree and repair,-1.1,-0.001,+10.0,,,,147103,tree 457-494 ps insertion at slow corner; worst clock-tree pin slew 59.1 ps; 12.4 min
route-1,2026-12-24,586ae6b,global route and repair,-2.4,-0.007,+9.7,0,,,,global route overflow 0 (worst band: replay column 2 at 87% mean usage); repair 28 min
route-1-detail,2026-12-24,586ae6b,detailed route (killed),,,,,33464 at 90% of pass 0,,,killed out of memory at 47 GB on 8 threads; record route.rst
route-2,2026-12-24,ed1c48d,detailed route (ended with the session),,,,0,61798 after pass 0,,147797,1.14 um router gcells on 4 threads: pass 0 82 min at 23 GB; record route.rst
route-3,2026-12-24,ed1c48d,detailed route,-61.6,-3.35,+0.8,0,0,,147797,12 threads: 9 passes 88.7 min peak 29.4 GB; slack from the ECO's extraction; record route.rst
eco-1,2026-12-24,ed1c48d,ECO reroute (stopped),,,,,3.2 million at 60% of pass 0,,148126,resizer repair rerouted the whole design against the old wires; record route.rst
eco-2,2026-12-24,69699ca,ECO by Vt swap,+7.3,0,+1.3,0,0,,147797,1842 cells toward SLVT for setup and 160 toward RVT for hold; no wire changed; record route.rst
signoff-1,2026-12-24,69699ca,whole sign-off run (killed out of memory in the routing check),met,0,met,,V1.M2.EN.2 32261; M3.S.6 3362; M2.S.6 585; V1.S.3 39; V8.S.1-2 12,,147797,slack 36/36 in both modes; misses rtl electrical clocks drc lvs ir; record signoff.rst
signoff-2,2026-12-24,7fcf280,whole sign-off run: SIGNOFF FAIL,+2.9,0,+1.3,,router checker: Min_Area 39696 and Corner_Spacing 18439 (patches lost in the ECO); DRC as signoff-1,20291,147797,21 checks pass incl. power 212.9 mW; record signoff.rst
signoff-3,2026-12-24,9cd2a08,sign-off --only routing drc lvs,,,,,DRC V8.S.1-2 12 (grid); LVS and router check pass,,147797,ECO swaps applied to a fresh routed database; record signoff.rst
signoff-4,2026-12-24,b83f00b,whole sign-off run with --record: SIGNOFF OPEN,+2.9,0,+1.3,,V8.S.1-2 12 (113 of 561 windows),20291,147797,23 checks pass; open rtl ir drc clocks electrical (all listed); runs/signoff.csv written; record signoff.rst
synth-3,2026-12-24,not in repository (branch next-synthesis; re-created in f8a949b),synthesis,,,,,,17409,134212,canonicalize hook names widened array words by element; logic cells 121373; record second_pass.rst
place-3,2026-12-24,not in repository (branch next-synthesis; re-created in f8a949b..cf54231),detailed placement,-45.5,-2.04,,,,19596,141926,grid with M5 straps over the RAMs and V8 clean-up; repair with 20% slew margin; record second_pass.rst
cts-2,2026-12-24,not in repository (branch next-synthesis; re-created in f8a949b..cf54231),clock tree and repair,-0.3,0,+9.6,,,,146425,worst clock-tree pin slew 67.5 ps (placement parasitics); 13.5 min
route-4,2026-12-24,not in repository (branch next-synthesis; re-created in f8a949b..cf54231),detailed route,-63.1,-3.60,+0.6,0,0,,,global route repair -5.4 ps; 12 threads: 9 passes 82.3 min peak 28.3 GB; slack from the ECO's extraction; record second_pass.rst
eco-3,2026-12-24,not in repository (branch next-synthesis; re-created in f8a949b..cf54231),ECO by Vt swap,+10.2,0,+0.6,0,0,,,1762 toward SLVT for setup and 38 toward RVT for hold; port registers within +30.4 ps (no clock swap); 76 pins over the slew limit; record second_pass.rst
signoff-5,2026-12-24,not in repository (branch next-synthesis),whole sign-off run with --record on the second pass: SIGNOFF FAIL,+11.8,0,-3.7,,M6.W.2 48 (113 of 561 windows),20317,,23 checks pass incl. rtl and clocks; failed crossings ir (VSS 4.0%) drc slack (hold); open electrical; record second_pass.rst
views-1,2026-12-25,34e91b3,hand-off views and views check,+10.5,0,-12.1,,,,,"make views on the final database of signoff-4 (no input drivers, so hold is 40 ps early); views-check passes at SS TT FF; shift hold -179.2 ps at SS with the current shift SDC; record views.rst"
synth-4,2026-12-25,f8a949b,synthesis,,,,,,17409,134212,third pass: same netlist as synth-3 (121373 logic cells); record third_pass.rst
floorplan-4,2026-12-25,ff0f83c,power grid,,,,,,,,die 326.160 x 165.510 um from flow/outline.txt; 55.9% at the floorplan; 4 V8 arrays removed; record third_pass.rst
place-4a,2026-12-25,e1ddc82,detailed placement (discarded),-291.8,-232.43,,,,,147523,fanout limit 24 and wire length 80 um buffered 3165 nets; record third_pass.rst
place-4b,2026-12-25,30b7d0d,detailed placement (discarded),-124.6,-17.49,,,,,142801,fanout limit 64 and wire length 200 um: a 64-load repair buffer on the worst path; record third_pass.rst
place-4,2026-12-25,7ad0f33,detailed placement,-23.0,-0.47,,,,19664,142648,no fanout limit; wire 200 um; slew 20% and capacitance 10% margins; global placement -7.5 ps; 57.4%; record third_pass.rst
cts-3,2026-12-25,7ad0f33,clock tree and repair,-1.3,-0.01,+13.5,,,,157390,hold margin 20 ps on 14888 endpoints; worst clock-tree pin slew 64.2 ps; 20.5 min; record third_pass.rst
grt-5a,2026-12-25,7ad0f33,global route repair (stopped),+0.0,0,+19.7,congested,,,,first route overflow 0; repair -213.0 to +0.02 ps; incremental route after repair GRT-0116; record third_pass.rst
grt-5b,2026-12-25,50c9592,global route repair (stopped),,,,,,,,route after repair printed no table without -verbose (FLW-0050); record third_pass.rst
grt-5c,2026-12-25,54b0739,global route repair (stopped),-134.5,-16.27,-2.3,0,,,,every net routed again after repair: overflow 0 but 23 pins over the slew limit (FLW-0053); a scratch second round ended at -128.8 ps and 26 pins; record third_pass.rst
cts-3b,2026-12-25,7ad0f33,clock tree and repair (trial),-0.1,0,+9.8,,,,147397,trial with the tree's hold repair at 10 ps in a scratch build folder; 14.9 min
ci-fn2,2026-12-25,2fe351d,function checks (lock design bench coverage mutants),,,,,,,,bench 16/16; coverage 99.2% lines 98.5% branches; mutants 27/30 and 17/20; SIGNOFF PARTIAL
ci-local-2,2026-12-25,ff5e459,CI on a clean clone with an empty HOME,,,,,,,,24.0 min: function 533 s beside flow 1242 s; early failed (shift exceptions) and floorplan failed (M5 straps) - fixed in d7058c8
ci-local-4,2026-12-25,60f33cf,CI on a clean clone with an empty HOME,,,,,,,,4 of 4 passed in 22.0 min: function 618 s (bench 16/16; coverage 99.2% and 98.5%; mutants 27/30 and 15/20) beside flow 1119 s; early 189 s; floorplan 11 s
grt-6t,2026-12-25,dfe422e,global route repair (trial; not finished),-294.2,-127.23,-13.0,0,,,,trial on cts-3b in a scratch build folder: first route overflow 0 in 8.0 min; repair_design 418 buffers on 238 nets; setup repair still running after about an hour at the end of the session; record third_pass.rst
grt-7a,2026-12-25,a2bcf08,global route only (trial),-24.0,-5.00,,0,,,,scratch session on cts-3b: global_route -resistance_aware -critical_nets_percentage 10; clock mean arrival 464 ps against 550 plain; record fourth_pass.rst
grt-7b,2026-12-25,a2bcf08,global route only (trial),-26.4,-3.40,,0,,,,scratch session on cts-3b: resistance-aware with 30%; taken into the flow; record fourth_pass.rst
synth-5,2026-12-25,a2bcf08,synthesis,,,,,,17647,136335,fourth pass on the RTL of 60f33cf (123518 logic cells); record fourth_pass.rst
place-5,2026-12-25,a2bcf08,detailed placement,-269.6,-143.07,,,,20307,148141,global placement -363.9 ps; utilization 58.6%; record fourth_pass.rst
cts-5,2026-12-25,a2bcf08,clock tree and repair,-18.3,-1.54,+8.3,,,,152689,setup repair from -307.2 ps (3077 resized; 95 buffers); 16.6 min; record fourth_pass.rst
grt-8,2026-12-25,a6a2154,global route and repair,-7.5,-0.05,+0.4,0,,,,first route -35.5 ps resistance-aware 30%; setup repair -0.6 ps; hold step to 10 ps on route parasitics (20 hold and 18 slew buffers); 0 pins over a limit; record fourth_pass.rst
route-5,2026-12-25,a6a2154,detailed route,-100.1,-7.77,+0.2,,0,,,101.5 min on 12 threads; 29.9 GB; flow's extraction; record fourth_pass.rst
eco-5,2026-12-25,a6a2154,ECO by Vt swap,-11.8,-0.03,+0.2,,,,,3890 toward SLVT and 246 toward RVT; port registers within +20.9 ps; 0 pins over a limit; eco_route unchanged; record fourth_pass.rst
views-2,2026-12-25,a6a2154,hand-off views and views-check,,,,,,,,views at SS TT FF and the shift SDC; views-check passes at every corner; own checks on final-5: withdrawn vt_share (SLVT 9.68%) outline scan views pass; xcheck failed to compile (fixed in a146c2e); record fourth_pass.rst
signoff-6,2026-12-25,a6a2154,whole sign-off run with --record on the fourth pass: no verdict (stopped at about 100 min),-11.8,-0.029,pass,,drc passes (113 of 561 windows),,,"rtl drc electrical pass (pending rows removed); slack fails setup/func/SS on 5 endpoints; ir clocks sdc constrained exceptions routing had not reported; record fourth_pass.rst"
eco-6a,2026-12-25,3426ec5,ECO by Vt swap and clock skew swaps,+1.5,0,+0.2,,,,,"3 clock buffers swapped for skew; SDC read before the extraction; check-6a (signoff --only slack on its final) found -4.9 ps on adp_rx_data inputs; record fourth_pass.rst"
eco-6b,2026-12-25,dfa54dd,ECO by Vt swap and clock skew swaps,+5.4,0,+0.4,,,,,"SDC read on the extracted parasitics; 4129 toward SLVT 136 toward RVT; 4 clock buffers swapped for skew off the port reference register's path; port registers within 20.9 ps; 10.0 min; record fourth_pass.rst"
check-6a,2026-12-25,3426ec5,sign-off --only slack clocks on final-6a,-4.9,-0.008,pass,,,,,"setup/func/SS fails on 2 endpoints: adp_rx_data[730] and [688] to u_rx_path.g_queue[5].u_queue.crc_state[5][1]; the internal paths of eco-5 pass (+1.5 ps); stopped before clocks reported, once eco-6b was ready; record fourth_pass.rst"
signoff-6b,2026-12-25,a6a2154 (checks at 3426ec5),"sign-off --only ir clocks sdc constrained exceptions routing on final-5",,,,,,,,"127 min at -j 8; ir clocks pass (only their pending rows fail: rows removed); sdc constrained exceptions routing pass; ir VDD 1.60% VSS 2.09% at filler cells, RAM pins at most 0.98%, 216 mW; wire length 1.512e6 um; record fourth_pass.rst"
check-6b,2026-12-25,dfa54dd,sign-off --only slack on final-6b,pass,,pass,,,,,"slack 36 of 36 (setup and hold at every corner in both modes); clocks not awaited; record fourth_pass.rst"
views-3,2026-12-25,dfa54dd,hand-off views and views-check on final-6b,+6.8,0,,,,,,"views at SS TT FF and the shift SDC; views-check passes at every corner; insertion delays as views-2; replay read +121.1 ps at SS (estimate); the views' own hold at SS -7.4 ps on fab_in_data[512] without input drivers (sign-off +12.4 ps); record fourth_pass.rst"
own-7,2026-12-25,15db9bc,own checks on final-6b,,,,,,,,"withdrawn vt_share (SLVT 9.73%) outline xcheck scan (16 chains 20528 flops) views pass; record fourth_pass.rst"
signoff-7,2026-12-25,15db9bc,whole sign-off run with --record on final-6b: SIGNOFF FAIL (rtl error),+5.4,0,+0.4,,drc passes (113 of 561 windows),21074,,"2 h 5 min at -j 12; 25 checks pass; rtl's Yosys stopped by the kernel (out of memory: two stray sign-off runs beside it); goals open (six-replay latency 8 against 7, listed); lock N/A (clone outside the project folder); power 216.0 mW; runs/signoff.csv written; record fourth_pass.rst"
signoff-7r,2026-12-25,15db9bc,sign-off --only rtl on final-6b,,,,,,,,"rtl 7 of 7 in 882 s (1008 of 65152 compare points on 20000 random cycles); run again because signoff-7's rtl session was stopped for want of memory; record fourth_pass.rst"
ci-fn3,2026-12-25,6f8712c,function checks (lock design bench coverage mutants) on the RTL with the second first beat,,,,,,,,"888 s at -j 4; bench 16/16 with bench_six_replay_latency_cycles 7 (8 before); coverage passes; mutants 27/30 and 16/20; SIGNOFF PARTIAL; record fifth_pass.rst"
synth-6,2026-12-25,5b15f31,synthesis,-31.0,-0.15,-16.6,,,18113,139739,"fifth pass on the RTL with the second first beat (126688 logic cells); starting utilization 57.36% at its floorplan against 56 (listed); record fifth_pass.rst"
release-1,2026-12-25,d7653c7,make release from a clean clone with an empty build folder (resumed at the views after git pull from f18d32c),+5.4,0,+0.4,0,0,21074,,"stages repeat the fourth pass exactly (place -269.6 ps 148141 instances; cts -18.3/+8.3 ps; grt -7.5/+0.4 ps; routed -100.1 ps; ECO +5.4/+0.4 ps, swap list identical to eco-6b); times floorplan 7 min, global placement 47, place 3, cts 17, grt 27, detailed route 79, ECO 10; views equal views-3; own checks all pass; record fourth_pass.rst"
rel-record-1,2026-12-25,d7653c7,signoff run --record beside the release run,,,,,,,,"stopped by the kernel after 23 minutes (out of memory: a synthesis started beside two sign-off runs); not used; record fourth_pass.rst"
rel-release,2026-12-25,d7653c7,signoff run -j 6 --release on release-1: SIGNOFF FAIL,+5.4,0,+0.4,,drc passes (113 of 561 windows),21074,,"27 checks pass; goals fails on the listed six-replay latency (8 against 7); lock N/A (clone outside the project folder); 137 min; record fourth_pass.rst"
rel-record-2,2026-12-26,d7653c7,make signoff (own checks then signoff run -j 12 --record) on release-1: SIGNOFF OPEN,+5.4,0,+0.4,,drc passes (113 of 561 windows),21074,,"26 checks pass; goals open (six-replay latency 8 against 7, listed); own checks all pass; 130 min; figures equal signoff-7; runs/signoff.csv unchanged; release 1.0; record fourth_pass.rst"
ci-local-5,2026-12-26,d836ae2,CI on a clean clone with an empty HOME,,,,,,,,"4 of 4 passed in 17.2 min: function 590 s beside flow 892 s; early 136 s; floorplan 5 s (utilization 57.36% OPEN as listed)"
place-6,2026-12-25,5b15f31,detailed placement,-182.4,-72.29,,,,20845,152183,"fifth pass; utilization 59.7%; record fifth_pass.rst"
cts-6,2026-12-25,5b15f31,clock tree with repair,-0.8,-0.0025,+10.0,,,,156916,"fifth pass; 20.9 min; record fifth_pass.rst"
grt-9,2026-12-26,5b15f31,global route and its repairs (trials grt-9a to 9h),-43.8,-8.34,-11.4,0,,,,"first route no overflow; repairs stop with GRT-0183 in one session (9a 9b), pass from the saved route for repair_design (9c -42.3 ps), then GRT-0228 under repair_timing at row 10 (9d to 9g); without incremental routing the full route after repair read -51.9 ps (9h); record fifth_pass.rst"
grt-10,2026-12-26,edd6dc7,global route with repairs (setup repair without buffer removal),+3.6,0,+7.9,0,,,,"fifth pass; setup repair -3.0 ps on the capacitance x1.085 (7.7 min); hold step +3.6/+7.9 ps on the platform capacitance; no pin over a limit; record fifth_pass.rst"
route-6,2026-12-26,edd6dc7,detailed route,-51.9,-3.56,+3.3,,0,,,"fifth pass; 83.9 min at 12 threads, peak 33.7 GB; ECO extraction at SS; route-5 read -100.1 ps; record fifth_pass.rst"
eco-7,2026-12-26,0c1565d (stages from edd6dc7),timing ECO by Vt swap and clock skew swaps,+5.2,0,+5.1,,,,,"fifth pass; rerun from route.odb after the first run was stopped at its sixth skew round by the session end; 2305 toward SLVT 206 toward RVT; 10 clock buffers swapped; port registers within 21.3 ps; 27.6 min; flow extraction; record fifth_pass.rst"
eco_route-6,2026-12-26,0c1565d (stages from edd6dc7),slew ECO with incremental route,+5.2,0,+1.6,,0,,,"fifth pass; 10 slew pins on the ECO extraction; 2 cells added or resized, 4 nets routed again, 0 markers; 24.1 min, 33.7 GB; figures before rerouting; record fifth_pass.rst"
final-7,2026-12-26,0c1565d (stages from edd6dc7),final database and GDS,,,,,,,812767,"fifth pass; fill included; 0.7 min; record fifth_pass.rst"
views-4,2026-12-26,0c1565d,hand-off views and views-check on final-7,+5.2,0,,,,,,"views at SS TT FF and the shift SDC; views-check passes at every corner; replay read +31.8 ps at SS (estimate; now the bus-to-adp_tx path); views' own hold at SS -6.7 ps on fab_in_data[524] without input drivers; record fifth_pass.rst"
own-8,2026-12-26,0c1565d,own checks on final-7,,,,,,,,"withdrawn vt_share (SLVT 8.48%) xcheck scan (16 chains 20558 flops) views pass; outline prints the listed utilization miss (57.36%) as OPEN; record fifth_pass.rst"
signoff-8,2026-12-26,0c1565d,whole sign-off run with --record on final-7: SIGNOFF PASS,+5.2,0,+5.0,,drc passes (113 of 561 windows),21637,,"27 checks pass; lock N/A (clone outside the project folder); hold +12.2 ps at TT and +20.0 ps at SS; IR 1.76% VDD 2.02% VSS; power 216.9 mW; six-replay latency 7; 2 h 22 min at -j 12; runs/signoff.csv written; record fifth_pass.rst"
util-1,2026-12-26,0c1565d with XOR2xp5 and XNOR2xp5 freed,synthesis and floorplan (trial),+41.3,0,-16.6,,,17741,139662,"starting utilization 56.64% against 57.36% for synth-6; the same netlist at 4 and 8 threads; record sixth_pass.rst"
util-2,2026-12-26,0c1565d with every xp cell but the hold buffers freed,synthesis and floorplan (trial),+56.4,0,-14.7,,,15075,132193,"starting utilization 51.5%, under the 55% floor of the window; not carried on; record sixth_pass.rst"
place-7,2026-12-26,0c1565d with util-1,detailed placement (sixth pass),-157.3,-51.61,,0,,20395,151200,"global placement -211.5 ps; utilization 58.8%; congestion route no overflow; record sixth_pass.rst"
cts-7,2026-12-26,0c1565d with util-1,clock tree with repair (sixth pass),-0.3,-0.0005,+9.6,,,,155857,"21.9 min; record sixth_pass.rst"
grt-11,2026-12-26,0c1565d with util-1,global route with repairs (sixth pass),+6.6,0,+6.4,0,,,,"first route -48.3 ps; electrical repair -26.7 ps; setup repair -1.5 ps on the capacitance x1.085; no pin over a limit; record sixth_pass.rst"
grt-10r,2026-12-26,4532abd,global route rebuilt from main's scripts on a copy of cts-6,+3.6,0,+7.9,0,,,,"every step's figures equal grt-10; congestion map and the DEF of grt.odb identical; only run times differ; record fifth_pass.rst"
route-7,2026-12-26,0c1565d with util-1,detailed route (sixth pass),-59.6,-2.71,-4.1,,0,,,"90.7 min at 12 threads, peak 30.5 GB; ECO extraction at SS; record sixth_pass.rst"
eco-8,2026-12-26,0c1565d with util-1,timing ECO by Vt swap (sixth pass),+10.1,0,+0.3,,,,,"2275 toward SLVT 302 toward RVT; no clock skew swap; 22 slew pins left; -0.1 ps hold after the swaps are applied; 6.3 min; flow extraction; record sixth_pass.rst"
eco_route-7,2026-12-26,97593a8 with util-1,slew ECO (sixth pass),+10.1,0,-0.1,,0,,,"22 slew pins on the ECO extraction; the repair changed no cell; the first run stopped in the detailed router with DRT-1231 on an untouched scan pin, the second wrote the database unchanged; record sixth_pass.rst"
views-5,2026-12-26,97593a8 with util-1,hand-off views and views-check (sixth pass),+10.1,0,,,,,,"views-check FAILS at SS: fabric output setup -4.9 ps at fab_out_data[521] (views-4 +74.8 ps); views' own hold at SS -25.0 ps on fab_in_data[558] without input drivers; replay read +108.0 ps; record sixth_pass.rst"
own-9,2026-12-26,97593a8 with util-1,own checks (sixth pass),,,,,,,,"outline passes at 56.64%; withdrawn vt_share (SLVT 10.55%) xcheck scan pass; views fails (views-5); record sixth_pass.rst"
check-7,2026-12-26,97593a8 with util-1,"sign-off --only slack,electrical,parasitics,corners on the sixth pass's final database",+10.1,0,+0.3,,,,,"slack passes; electrical FAILS: 22 pins over the 320 ps slew limit at FF (worst 342.1 ps), the ECO route's unrepaired pins; 29 min; record sixth_pass.rst"
eco_route-7b,2026-12-26,a9d6253 with util-1 and a driver sizing step (trial only),slew ECO with the slew drivers sized on the extraction (sixth pass),,,,,,,,"1 driver (place29249 BUFx10 SL, 97 loads) sized to BUFx12, 2 nets to route again; detailed router stopped with DRT-1231 on the untouched SE pin of u_rx_path.g_queue[1].u_queue.slot_beat[0][13]; record sixth_pass.rst"
eco_route-8,2026-12-26,75f1000,"ECO route: outputs to the views' budget, slew nets split (sixth pass)",+10.1,0,-0.1,,0,,,"on eco-8; outputs with 50 ps more outside delay: one Vt swap (_136873_ INVx1 RVT to SLVT; fab_out_data[521] 35.4 to 51.7 ps); net29248 split (48 of 96 loads onto eco_slew_0 BUFx6f SL); first run stopped with DRT-1231 on the untouched SE pin, the rerun with that net rerouted ended with 0 markers; 24.4 min, 33.9 GB; setup/hold are the ECO extraction before the change; record sixth_pass.rst"
final-8,2026-12-26,75f1000,final database and GDS (sixth pass),,,,,,,,"from eco_route-8; record sixth_pass.rst"
views-6,2026-12-26,75f1000,hand-off views (sixth pass),+10.2,0,,,,,,"each corner in its own session; views' own SS report: fabric outputs +87.4 ps (views-5 +36.0), hold -24.9 ps on fab_in_data[558] without input drivers; replay read +106.9 ps; record sixth_pass.rst"
own-10,2026-12-26,75f1000,own checks (sixth pass),,,,,,,,"all six pass: withdrawn; vt_share SLVT 10.55%; outline 56.64%; xcheck; scan 16 chains 20558 flops; views (SS fabric out +48.3 ps setup at fab_out_data[717], FF fabric in hold +17.5 ps); record sixth_pass.rst"
signoff-9,2026-12-26,75f1000,"signoff run signoff/lfu.toml -j 12 --record on final-8 (sixth pass), stopped after the timing checks",+10.2,0,-0.3,,,,,"stopped at 31 min once slack had failed: size structure bench design coverage equiv gatesim mutants rtl parasitics electrical corners pass; slack FAILS on hold at FF: -0.3 ps from fab_in_data[558] to g_channel[4].u_tx_stage.arrive_beat_q[46] (func and shift), after the ECO route; no verdict recorded; record sixth_pass.rst"
eco_hold-1,2026-12-26,75f1000 with eco_hold.tcl,hold ECO by flop Vt swaps after the ECO route (sixth pass),+10.2,0,+2.3,,,,,"on eco_route-8, flow extraction: hold at FF +0.1 ps before; 3 capturing flops of fab_in_data ports SDFHx1 LVT to RVT (arrive_beat_q[46] [34] [35] of g_channel[4]); no wire changed; 4.0 min; record sixth_pass.rst"
final-9,2026-12-26,75f1000 with eco_hold.tcl,final database and GDS (sixth pass),,,,,,,,"from eco_hold-1; record sixth_pass.rst"
views-7,2026-12-26,7a38c41,hand-off views (sixth pass),+10.2,0,,,,,,"on final-9; each corner in its own session; views' own SS report: fabric outputs +87.4 ps, hold -25.4 ps on fab_in_data[558] without input drivers; record sixth_pass.rst"
own-11,2026-12-26,7a38c41,own checks (sixth pass),,,,,,,,"all six pass on final-9: withdrawn; vt_share SLVT 10.55%; outline 56.64%; xcheck; scan 16 chains 20558 flops; views (SS fabric out setup +48.3 ps at fab_out_data[717]; FF fabric in hold +18.9 ps); record sixth_pass.rst"
signoff-10,2026-12-26,7a38c41,"signoff run signoff/lfu.toml -j 12 --record on final-9 (sixth pass)",+10.2,0,+1.9,,0,21164,,"SIGNOFF PASS: 27 pass; lock frozen antenna rebuilt levels faults record N/A; hold +1.9 FF +7.3 TT +11.5 SS; IR 1.96% VDD 2.02% VSS; 216.6 mW; mutants 27/30 and 16/20; 146 min; runs/signoff.csv; record sixth_pass.rst"
repro-6,2026-12-26,7a38c41,clean clone rebuilt through the global route,,,,,,,,"make build/lfu/pnr/grt.odb in a clean clone with an empty build folder, 117 min at nice 10 beside signoff-10; 1_synth.v place.odb cts.odb grt.odb byte-identical to the sixth pass's; record sixth_pass.rst"
ci-local-7,2026-12-26,7a38c41,"bash .ci/run in a clean clone with an empty HOME",,,,,,,,"4 of 4 pass in 1131 s: function 642 s beside flow 984 s, early 142 s, floorplan 5 s (utilization 56.64% passes); run alone after signoff-10"
fn-4,2026-12-26,5c239ff,function checks (lock design bench coverage mutants) with the emptied-lap case,,,,,,,,"signoff run signoff/lfu.toml --only lock,design,bench,coverage,mutants -j 2 in a clone: bench 12 of 12 runs (rtl_simulation_s 26.8 s); coverage 99.26% lines 98.53% branches; mutants 27/30 and 18/20 (16/20 before); survivors 17 19 26 and 96 109; SIGNOFF PARTIAL; record tb/README.rst"
gatesim-4,2026-12-26,5c239ff,gatesim with the emptied-lap case on the sixth pass's netlists,,,,,,,,"signoff run signoff/lfu.toml --only gatesim -j 2 on 1_synth.v and final-9 of signoff-10: 24 of 24 items pass in 679 s; SIGNOFF PARTIAL"
route-8,2026-12-26,ffca52b,detailed route (clean build),,,,,0,,,"make signoff in the clean clone of repro-6, moved to ffca52b; 88 min at 12 threads; route.odb byte for byte route-7's; record sixth_pass.rst"
eco-9,2026-12-26,ffca52b,timing ECO by Vt swap (clean build),,,,,,,,"swap list and eco.odb equal to eco-8's (2555 cells swapped); 6 min; record sixth_pass.rst"
eco_route-9,2026-12-26,ffca52b,ECO route (clean build),,,,,0,,,"first run stopped with DRT-1231 on the SE pin of eco_route-8, the rerun ended with 0 markers; 33 min; eco_route.odb byte for byte eco_route-8's; record sixth_pass.rst"
eco_hold-2,2026-12-26,ffca52b,hold ECO (clean build),,,,,,,,"the same 3 flop swaps as eco_hold-1; 5 min; record sixth_pass.rst"
final-10,2026-12-26,ffca52b,final database and GDS (clean build),,,,,,,,"6_final.odb byte for byte final-9's; the GDS differs only in its BGNLIB and BGNSTR dates; record sixth_pass.rst"
views-8,2026-12-26,ffca52b,hand-off views (clean build),,,,,,,,"7 min; LEF, netlist, Liberty and SDC files byte for byte views-7's, SPEF files apart from their date line; record sixth_pass.rst"
own-12,2026-12-26,652e38d,own checks (clean build),,,,,,,,"all six pass with own-11's figures: withdrawn; vt_share SLVT 10.55%; outline 56.64%; xcheck; scan 16 chains 20558 flops; views (SS fabric out +48.3 ps); 5 min; record sixth_pass.rst"
ci-local-8,2026-12-26,652e38d,"bash .ci/run in a clean clone with an empty HOME",,,,,,,,"4 of 4 pass in 1018 s: function 460 s beside flow 870 s, early 141 s, floorplan 7 s (utilization 56.64% passes); beside the last hour of signoff-11, whose remaining checks ran on one core"
signoff-11,2026-12-26,652e38d,"make signoff in a clean clone (signoff run signoff/lfu.toml -j 12 --record on final-10)",+10.2,0,+1.9,,0,21164,,"SIGNOFF PASS: 27 pass; lock frozen antenna rebuilt levels faults record N/A; make signoff exit 0; figures equal to signoff-10 (hold +7.3 TT +11.5 SS; IR 1.96% VDD 2.02% VSS, RAM pins 0.98%/0.89%; 216.55 mW); mutants 27/30 and 18/20; coverage 99.26%/98.53%; 139 min; runs/signoff.csv; record sixth_pass.rst"
release-2,2026-12-27,044ea7f,make release in a fresh clone with an empty build folder and the lock folder beside it,+10.2,0,+2.3,0,0,,,"stages as in signoff-11's build: synthesis 9 min, placement 59, cts 22, global route 34, detailed route 91.1 min (29.9 GB, 0 markers), ECO 7 (2555 swaps), ECO route 37 (DRT-1231 on the same SE pin, rerun, 0 markers, 33.6 GB), hold ECO 4 (the same 3 flop swaps), views 7 (views-9, the figures of views-7); setup and hold are the hold ECO's extraction; record sixth_pass.rst"
own-13,2026-12-27,044ea7f,own checks in make release,,,,,,,,all six pass with own-12's figures: withdrawn; vt_share SLVT 10.55%; outline 56.64%; xcheck; scan 16 chains 20558 flops; views; record sixth_pass.rst
rel-record-3,2026-12-27,044ea7f,signoff run -j 6 --record beside the release run,,,,,,,,"stopped by the kernel 20 minutes in (out of memory, main process 18.9 GB), with two sta sessions of a flat timing trial beside the two sign-off runs; not used; record sixth_pass.rst"
rel-record-4,2026-12-27,044ea7f,"signoff run -j 6 --record again, beside the release run alone",,,,,,,,"stopped by the kernel 5 minutes in (out of memory, main process 10.0 GB), with nothing else beside the two runs; two sign-off runs side by side do not fit in 47 GB; record sixth_pass.rst"
rel-release-2,2026-12-27,044ea7f,signoff run signoff/lfu.toml -j 6 --release on release-2: SIGNOFF PASS,+10.2,0,+1.9,,0,21164,,"29 pass with lock judged; frozen antenna rebuilt levels faults N/A; figures equal to signoff-11 (hold +11.5 SS +7.3 TT; IR 2.02%; 216.55 mW; wire 1.58167e6 um); mutants 27/30 and 18/20, survivors 17 19 26 96 109; 163 min; record sixth_pass.rst"
bench-2,2026-12-27,11a4404,make bench on the repaired RTL with the port cases,,,,,,,,"lock design bench pass (16 of 16); directed 73275 core cycles 0 errors; every port case passes; four-state check passes; run beside a layout run; record seventh_pass.rst"
bench-old-2,2026-12-27,11a4404 with rtl/ of 044ea7f,make bench on the RTL of 044ea7f with the same bench,,,,,,,,"bench FAILS 11 of 16: directed 1496 errors (every port case), reset_traffic and reset_min (lost and unrequested writes), ack_loss and multi_fault (a replayed copy of a stale response counted in STALE again); four-state check FAILS (sts_degraded unknown); record seventh_pass.rst"
fn-5,2026-12-27,11a4404,function checks (lock design bench coverage mutants) on the repaired RTL,,,,,,,,"mutants FAIL: 25 of 30 (83.3%, bar 85%) and 18 of 20; new survivors 3 (lfu_poison first_ready) and 4 (lfu_rx_bus holding); coverage passes; record seventh_pass.rst"
fn-6,2026-12-27,120c6e1,function checks (lock design bench coverage mutants) with two cases for survivors 3 and 4,,,,,,,,"all pass: mutants 27 of 30 and 18 of 20 (survivors 17 19 26 96 109); lines 99.5% branches 99.2%; rtl_simulation_s 31.5; figures tx 814.3 rx 814.4 forward 4 replay 3 six-replay 7 credit stop 1 poison 1; record seventh_pass.rst"
synth-7,2026-12-27,e6a041f,synthesis (seventh pass),+32.7,0,-15.7,,,17890,141151,"127831 logic cells (+1187 on the sixth pass); worst path into the receive queue's faulted_holds (+41.3 ps in util-1); record seventh_pass.rst"
place-8,2026-12-27,e6a041f,detailed placement (seventh pass),-145.0,-52.16,,0,,20586,152911,"floorplan 56.9% starting utilization; global placement -188.1 ps; utilization 59.2%; congestion route no overflow; record seventh_pass.rst"
ci-local-9,2026-12-28,44517dc,".ci/run in a fresh clone with an empty HOME and no lock folder beside it",,,,,,,,"4 of 4 pass in about 23 min beside a layout run: function 549 s (mutants 2 of 2, xcheck), flow 1160 s, early 205 s, floorplan 6 s; lock not applicable without the lock folder"
cts-8,2026-12-28,e6a041f,clock tree with repair (seventh pass),-18.9,-1.05,+8.9,,,,157510,"21.5 min beside local CI; worst paths fab_in_data into arrive_offer_q behind an HB4xp67 hold cell, and the receive queues' crc_state; record seventh_pass.rst"
grt-12,2026-12-28,e6a041f,global route with repairs (seventh pass),+1.3,0,+10.0,0,,,,"first route; electrical repair -43.8 ps; setup repair -1.2 ps on the capacitance x1.085; no pin over a limit; record seventh_pass.rst"
bench-3,2026-12-28,762c167,make bench with the gap rule that learns how soon the unit counts a fab_out credit,,,,,,,,"lock design bench pass (16 of 16); the rule with a queue array of six fails random seed 45 (bench bookkeeping, Verilator temporary), sized to eight it passes; its self-check fails on the array of six; the general rule catches mutant 3 by hand; record seventh_pass.rst"
fn-7,2026-12-28,762c167,function checks (lock design bench coverage mutants) with the stricter gap rule,,,,,,,,"all pass: mutants 27 of 30 and 18 of 20 (survivors 17 19 26 96 109); lines 99.5% branches 99.2%; rtl_simulation_s 41.2 beside the detailed route; record seventh_pass.rst"
route-9,2026-12-28,e6a041f,detailed route (seventh pass),-39.2,-0.54,-1.0,,0,,,"110.0 min at 12 threads, peak 29.9 GB, partly beside function checks; 66605 markers after the first pass, 0 at the end; 0 antenna violations; ECO extraction at SS; record seventh_pass.rst"
eco-10,2026-12-28,e6a041f,timing ECO by Vt swap (seventh pass),+8.6,0,+3.4,,,,,"1010 toward SLVT 240 toward RVT (1228 cells swapped); no clock skew swap; 0 slew pins; port registers within 20.5 ps of their mean; 7.2 min; flow extraction; record seventh_pass.rst"
eco_route-10,2026-12-28,e6a041f,slew and output ECO route (seventh pass),+8.6,0,+3.4,,0,,,"no pin over a limit and no output short of the views' budget, database unchanged (its own reading on the routed extraction +4.5 / +6.3 ps); no DRT-1231 stop; 3 min; record seventh_pass.rst"
eco_hold-3,2026-12-28,e6a041f,hold ECO (seventh pass),+8.6,0,+3.4,,,,,"0 flops swapped (hold +3.4 ps at FF over the 2 ps margin); 5.5 min; record seventh_pass.rst"
final-11,2026-12-28,e6a041f,fill and GDS (seventh pass),,,,,,,,"final database, DEF, netlist and GDS at 03:03; record seventh_pass.rst"
views-10,2026-12-28,e6a041f,hand-off views and views-check (seventh pass),+10.3,0,,,,,,"views-check passes at every corner: worst fabric input setup +56.6 ps and output +68.9 ps at SS, hold +19.8 ps on fab_in_data[6] at FF; the views' own session without input drivers reads hold -14.3 ps at FF and -20.7 ps at SS on fab_in_data[185]; record seventh_pass.rst"
own-14,2026-12-28,e6a041f,own checks in make signoff (seventh pass),,,,,,,,"all six pass: withdrawn; vt_share SLVT 9.64%; outline 56.93%; xcheck; scan 16 chains 20565 flops; views; record seventh_pass.rst"
signoff-12,2026-12-28,319c6b5,"make signoff on final-11 (signoff run signoff/lfu.toml -j 12 --record)",,,,,,,,"not finished: stopped after 05:41 UTC (144 min in), when every run on the machine was ended; every check that had ended passed (lock size design structure bench coverage grid placement equiv lvs gatesim macros drc mutants rtl power crossings parasitics electrical slack 36/36 corners ir); no verdict, no figures recorded"
own-15,2026-12-28,9ea83c7,own checks by make own-checks on final-11 (seventh pass),,,,,,,,"all six pass in 285 s: withdrawn; vt_share SLVT 9.64%; outline 56.93%; xcheck; scan 16 chains 20565 flops (1284 to 1287 a chain, 11 inverting); views at every corner"
signoff-13,2026-12-28,9ea83c7,"signoff run signoff/lfu.toml -j 12 --record on final-11, started by a dry run of make signoff whose output went through a pipe that closed after 20 lines",,,,,,,,"ran 180 min and ended without a report, a verdict or runs/signoff.csv; no result; timing audits ran one at a time on one core (shift SS 62 min, func SS 60 min)"
ci-local-10,2026-12-28,b6a3c65,"bash .ci/run in a clean clone with an empty HOME",,,,,,,,"4 of 4 pass in 1213 s: function 601 s beside flow 1042 s, early 164 s, floorplan 7 s; beside signoff-14, at nice 10"
signoff-14,2026-12-28,b6a3c65,"make signoff SIGNOFF_ARGS=--record on final-11 (own checks, then signoff run signoff/lfu.toml -j 12 --record)",+8.3,0,+3.2,,0,21327,141130,"SIGNOFF FAIL: 27 pass; goals fails on bench_min_poison_per_cycle 0.667 against at least 1 (directed run, the case-7 burst that pauses before a later fault's orphans); frozen antenna rebuilt levels faults record N/A; own checks all pass; 215.5 mW; wire 1.52e6 um; mutant survivors 17 19 26 96 109; wrote runs/signoff.csv"
bench-4,2026-12-28,14bef59,"make bench's checks (signoff run --only lock,design,bench) in a clean clone, with the poison burst closed where no orphan counts at the next cycle",,,,,,,,"design and bench pass (16 of 16), lock not applicable in the clone; poison_per_cycle 1.000 in all seven runs that report it; the directed run's burst meets fault has channels 0 to 5 with 1 to 6 orphans left at the second F0"
bench-gap-1,2026-12-28,14bef59 with lfu_poison skipping every other cycle of a burst (outside the repository),"the same checks on a bad input for the burst measure",,,,,,,,"bench FAILS 9 of 12 runs on the gap rule (directed: poisoned responses paused with orphans 6 left and 31 credits held at cycle 846); poison_per_cycle 0.504 to 0.524 in the six runs that report it"
bench-5,2026-12-28,14bef59 with the first beat order case,"make bench's checks (signoff run --only lock,design,bench) with the first beat order case in directed",,,,,,,,"lock design bench pass (16 of 16), every one of the twelve runs BENCH PASS; directed 83127 core cycles, 0 errors (76962 before the case)"
bench-old-3,2026-12-28,aa56f6f with rtl/ of d72005d,"the same checks on the RTL of d72005d",,,,,,,,"bench FAILS on directed only, 7 errors: in the 7 of 11 first beat order cases whose first adapter credit comes at F0+1, channel 3 or 4 sends its first replayed beat at F0+4 ahead of channel 1 (F0+6 to F0+16); the other eleven runs pass"
fn-8,2026-12-28,84b5afe,"function checks (signoff run --only lock,design,bench,coverage,mutants -j 6) in a clean clone with the lock folder beside it",,,,,,,,"all five pass: lock judged; bench 16 of 16; coverage 99.5% lines 99.2% branches; mutants 27 of 30 and 18 of 20 (survivors 17 19 26 96 109); poison_per_cycle 1"
synth-8,2026-12-28,84b5afe,synthesis (eighth pass),+50.0,0,-15.7,,,17916,141501,"127871 logic cells (+40 on the seventh pass); worst path into the receive queues' crc_state; RTL as in aa56f6f; record eighth_pass.rst"
place-9,2026-12-28,84b5afe,detailed placement (eighth pass),-208.1,-112.47,,0,,20698,154173,"floorplan 56.98% starting utilization (own check outline passes, window 55 to 57%); global placement -204.7 ps; utilization 59.4%; congestion route no overflow; worst paths from an egress's credit_in_q through its live grant and the spare buses into other modules' stage_beat_q and adp_tx_data (probe outside the repository); 66.8 min; record eighth_pass.rst"
cts-9,2026-12-28,84b5afe,clock tree with repair (eighth pass),-23.8,-1.22,+9.6,,,,158859,"31.0 min; tree -255.1 ps before repair; worst endpoints the egress stages and the receive queues' crc_state; record eighth_pass.rst"
ci-local-11,2026-12-28,61abe52,".ci/run in a fresh clone with an empty HOME, at nice 19 beside the eighth pass's global route",,,,,,,,"4 of 4 pass in 1473 s: function 714 s beside flow 1278 s, early 189 s, floorplan 6 s"
grt-13,2026-12-28,84b5afe,global route with repairs (eighth pass),-1.5,-0.002,+5.2,0,,,,"first route 22.5 min with extra iterations that removed the overflow, partly beside local CI; electrical repair -45.6 ps; setup repair -1.5 ps on the capacitance x1.085; no pin over a limit; record eighth_pass.rst"
route-10,2026-12-28,84b5afe,detailed route (eighth pass),-67.5,-6.60,+2.4,,0,,,"109.3 min at 12 threads, peak 30.0 GB; 66904 markers after the first pass, 0 at the end; timing on the ECO's extraction; record eighth_pass.rst"
eco-11,2026-12-28,84b5afe,timing ECO by Vt swaps (eighth pass),-5.4,-0.016,+5.7,,,,,"2897 toward SLVT 137 toward RVT; setup rounds stalled at -46.4 ps; ten clock skew swaps took it to -5.4 ps (round limit 10); 0 slew pins; port registers within 20.1 ps of their mean; six egress endpoints under 0; 39.1 min; record eighth_pass.rst"
eco_route-11,2026-12-28,84b5afe with the ECO route repairing setup by repair_timing,ECO route (eighth pass),,,,,,,,"stopped by RSZ-0074 in repair_timing (no global route to every pin of a replay bank's replaying net) after 4.2 min; nothing written"
eco_route-12,2026-12-28,c3152d8,ECO route with setup sizing (eighth pass),-3.9,,+5.7,,,,,"stopped by hand after three rounds of about 3.5 min (104 to 135 cells tried each): an INVx1 to INVx2 took setup from -5.4 to -3.9 ps, two buffers gained TNS alone; the worst path runs 22 stages from module 4's credit_in_q through the spare buses into module 5's adp_tx_data, already SLVT and large; nothing written"
eco_route-13,2026-12-28,c86a601,ECO route with setup sizing and flop flavours (eighth pass),+9.9,,+5.7,,,,,"on the ECO's extraction before rerouting: ten rounds of about 1.5 to 2.5 min, 7 flops to SLVT (among them module 4's and module 0's credit_in_q) and 3 cells one drive strength up, setup -5.4 to +9.9 ps, round 11 found no gain; 3 cells and 8 nets to route again; run 1 stopped in the detailed router with DRT-1231 on a scan enable pin of a net it did not touch, and the make rule started run 2 with that net added, which repeats the rounds; run 2 stopped the same way on another scan enable pin (g_module[2].u_egress.stage_beat_q[13]), and run 3 of the rule's four was repeating the rounds when the session's runs ended"
eco_route-14,2026-12-29,5c24a1a with the ECO route trying SLVT flavours before sizes,ECO route with SLVT flavours first (eighth pass),+9.2,,+5.7,,,,,"on the ECO's extraction: eleven rounds of about 1 to 2 min (9 to 54 candidates each), 11 flops to SLVT (module 4's and module 0's credit_in_q among them) and no cell one size up, setup -5.4 to +9.2 ps, round 12 found no gain under the 10 ps margin; no cell added or resized, so the detailed router did not run; 18.7 min; the database lacked the wires of 317 nets, whose cells had been tried inside the incremental global route (found by the hold ECO's extraction: hold -2.9 ps on a scan input whose driver net had no wire); superseded by eco_route-15; record eighth_pass.rst"
eco_hold-4,2026-12-29,806b4f0,hold ECO (eighth pass) on eco_route-14,+10.9,,-2.9,,,,,"on its own extraction of a database lacking 317 nets' wires: hold -2.9 ps on g_module[1].u_egress.stage_beat_q[70] SI; swapped two capturing flops to RVT, which took hold to -4.0 ps and were kept; superseded"
final-12,2026-12-29,806b4f0,fill and GDS (eighth pass) on eco_hold-4,,,,,,,,"written from the database lacking 317 nets' wires; superseded"
views-11,2026-12-29,806b4f0,hand-off views (eighth pass) on final-12,,,,,,,,"written from final-12; superseded"
eco_route-15,2026-12-29,806b4f0 with the setup rounds before the incremental global route and the wire check,ECO route (eighth pass),+9.2,,+5.7,,,,,"the same eleven flops to SLVT in eleven rounds as eco_route-14, setup -5.4 to +9.2 ps on the ECO's extraction; no cell added or resized, detailed router not run; every signal net with two or more connections has its wires; 13.3 min; record eighth_pass.rst"
eco_hold-5,2026-12-29,806b4f0 as eco_route-15,hold ECO (eighth pass),+9.2,0,+5.7,,,,,"on its own extraction: setup +9.2 ps at SS, hold +5.7 ps at FF over the 2 ps margin, 0 flops swapped; 4.2 min"
final-13,2026-12-29,806b4f0 as eco_route-15,fill and GDS (eighth pass),,,,,,,,"wire check passes; final database, DEF, netlist and GDS at 03:05"
views-12,2026-12-29,698453b,hand-off views (eighth pass) on final-13,+9.2,0,,,,,,"three corners in sessions of their own, 7.9 min; slow session: setup +9.2 ps, fabric inputs hold -8.7 ps without input drivers (fab_in_data[552]), adapter inputs setup +37.3 ps; core_clk insertion 338.6 to 435.0 ps at 20552 register pins"
own-16,2026-12-29,698453b,own checks in make signoff (eighth pass),,,,,,,,"all six pass on final-13 and views-12: withdrawn; vt_share SLVT 10.10%; outline 56.98%; xcheck; scan 16 chains 20565 flops (1284 to 1287, 11 inverting); views at every corner (worst fabric input setup +54.6 ps at SS, hold +23.7 ps on adp_rx_data[726] at FF); record eighth_pass.rst"
ci-local-12,2026-12-29,698453b,.ci/run in a clean clone with an empty HOME,,,,,,,,"4 of 4 pass in 1448 s (function 629 s beside flow 1254 s, early 190 s, floorplan 6 s), beside the timing audits of signoff-15"
signoff-15,2026-12-29,698453b,"make signoff (own checks, then signoff run signoff/lfu.toml -j 12 --record) on final-13",+9.2,0,+5.7,,0,21457,141483,"SIGNOFF PASS: 28 pass; frozen antenna rebuilt levels faults record N/A; hold +5.7/+12.2/+22.3 ps at FF/TT/SS; port registers within 21.2 ps of their mean; 216.2 mW; IR 1.76% VDD 2.05% VSS; wire 1.556 m; goals 7 of 7 (poison rate 1); 3 h 0 min, peak 26.7 GB; record eighth_pass.rst"
bench-old-4,2026-12-29,bc69146 with rtl/ of 8fafd19,"the same checks (signoff run --only design,bench -j 2) on the RTL of 8fafd19",,,,,,,,"bench FAILS 15 of 16, directed only, 11 errors: poison burst gap (request on adp_tx in F0+1, four and six orphans) and last fault in a burst (one and two requests queued) with fab_out[0] empty in F4, spare bus credit wait with channels 1 and 3 passed over for 37 and 44 beats (credit at F0+40) and 74 and 81 (F0+76); every other run passes; record ninth_pass.rst"
fn-9,2026-12-29,bc69146,"function checks (signoff run --only design,bench,coverage,mutants -j 3) in a clean clone with the three new port cases",,,,,,,,"all four pass: bench 16 of 16 (directed about 88000 core cycles, 0 errors); lines 99.47% branches 99.16%; mutants 27 of 30 and 18 of 20 (survivors 17 19 26 96 109); rtl_simulation_s 42.6 beside synthesis and placement; figures tx 814.3 rx 814.4 forward 4 replay 3 (max 7) six-replay 7 credit stop 1 poison rate 1; record ninth_pass.rst"
synth-9,2026-12-29,468b963,synthesis (ninth pass),+39.0,0,-15.7,,,18097,142443,"128632 logic cells (+761 on the eighth pass); SLVT 15.4% before layout; worst path into the receive queues' faulted_holds; record ninth_pass.rst"
place-10,2026-12-29,468b963,detailed placement (ninth pass),-135.2,-49.90,,,,20832,154884,"global placement -126.3 ps; utilization 59.6%; 400 worst endpoints: 267 adp_tx_data and 66 stage_beat_q from an egress's credit_in_q through the spare buses, 37 in the poison walk's floor from any_fault, 4 tracker entry_state from all_down behind a NAND2x1 (189 ps); record ninth_pass.rst"
cts-10,2026-12-29,468b963,clock tree with repair (ninth pass; starting utilization 57.33%),-1.2,-0.004,+9.2,,,,159406,"26.4 min; tree -196.9 ps before repair; worst endpoints module 1's select_q and bypass_select_q through the spare buses; record ninth_pass.rst"
grt-14,2026-12-29,468b963,global route with repairs (ninth pass; starting utilization 57.33%),+3.5,0,+3.5,0,,,,"first route 20.5 min without overflow; electrical repair -29.1 ps; setup repair -1.4 ps on the capacitance x1.085; run stopped after the stage, since the starting utilization lay outside the window (ci-local-13); record ninth_pass.rst"
ci-local-13,2026-12-29,b37efb4,.ci/run in a clean clone with an empty HOME,,,,,,,,"3 of 4: function 710 s, flow 1161 s, early 209 s pass; floorplan FAILS: utilization at the floorplan 57.33% against 56 +/- 1%; record ninth_pass.rst"
util-3,2026-12-29,b37efb4 with NAND2xp5 and NOR2xp33 freed,synthesis trial,+34.4,,-14.1,,,17222,150604,"cell area -875 um2 against synth-9 but 150604 cells, over the bar of 150000 (138112 logic cells); not carried on; record ninth_pass.rst"
util-4,2026-12-29,b37efb4 with NOR2xp33 freed,synthesis trial,+18.8,,-11.3,,,17545,147801,"cell area -552 um2 against synth-9 for 5358 more cells; not carried on; record ninth_pass.rst"
util-5,2026-12-29,b37efb4 with NAND2xp5 freed,synthesis trial,+37.9,,-15.8,,,17514,145506,"cell area -583 um2 against synth-9 for 3063 more cells (132627 logic); taken as synth-10 (cf1488a); record ninth_pass.rst"
synth-10,2026-12-29,cf1488a,synthesis (ninth pass),+37.9,0,-15.8,,,17514,145506,"the netlist of util-5; floorplan 56.21% starting utilization (29157 um2 of 51877); record ninth_pass.rst"
ci-local-14,2026-12-29,cf1488a,.ci/run in a clean clone with an empty HOME,,,,,,,,"4 of 4 pass in 1540 s at nice 19 beside the ninth pass's placement (function 767 s, flow 1318 s, early 212 s, floorplan 8 s); utilization at the floorplan 56.2%"
place-11,2026-12-29,cf1488a,detailed placement (ninth pass),-440.0,-256.02,,,,20367,158924,"floorplan 56.21%; global placement -613.8 ps; utilization 58.8%; 1000 worst endpoints: 565 tracker entry_slot entry_lap entry_state behind the allocation logic from lap_live, 85 adp_tx_data, 80 crc_state; worst adp_rx_data[766] into queue 5's crc_state; record ninth_pass.rst"
cts-11,2026-12-29,cf1488a,clock tree with repair (ninth pass),-137.2,-15.22,+9.9,,,,163882,"29.5 min; tree -501.4 ps before repair; 695 endpoints under 0 after the setup repair, led by queue 5's crc_state; record ninth_pass.rst"
grt-15,2026-12-29,cf1488a,global route with repairs (ninth pass),-59.0,-2.28,+3.6,0,,,,"first route 19.9 min without overflow; electrical repair -62.6 ps; setup repair -70.3 ps on the capacitance x1.085, then -59.0 ps after the hold repair's own pass; no pin over a limit; run stopped before the detailed route; record ninth_pass.rst"
place-12,2026-12-29,b37efb4 with NOR2xp33 freed (the netlist of util-4; flow as in 4ce64a5),detailed placement (ninth pass),-108.6,-27.78,,,,20298,160730,"floorplan 56.26%; global placement -97.2 ps; utilization 58.6%; 29444 NOR2xp33; 1000 worst endpoints: 432 adp_tx_data, 175 stage_beat_q, 231 receive queues' slot_beat, 82 crc_state, 20 tracker entry_state; worst adp_rx_valid[2] into queue 2's faulted_holds; carried on as the ninth pass's third layout; record ninth_pass.rst"
synth-11,2026-12-29,4ce64a5,synthesis (ninth pass),+18.8,0,-11.3,,,17545,147801,"the netlist of util-4 (134644 logic cells); floorplan 56.26% starting utilization (29189 um2 of 51877); placed as place-12; record ninth_pass.rst"
ci-local-15,2026-12-29,4212928,.ci/run in a clean clone with an empty HOME,,,,,,,,"4 of 4 pass (function 549 s, flow 903 s, early 186 s, floorplan 8 s with 17 passed)"
cts-12,2026-12-29,4ce64a5,clock tree with repair (ninth pass; third layout),-2.2,-0.006,+9.0,,,,165547,"16.8 min; record ninth_pass.rst"
synth-12,2026-12-30,c4004ac,synthesis (ninth pass; third layout on a new machine),+18.8,0,-11.3,,,17545,147801,"the same netlist figures as synth-11 (134644 logic cells; LVT 16.1% RVT 67.3% SLVT 16.6%); 17 min; record ninth_pass.rst"
place-13,2026-12-30,c4004ac,detailed placement (ninth pass; third layout),-108.6,-27.78,,,,20298,160730,"the same figures as place-12: global placement -97.2 ps, utilization 58.6%; record ninth_pass.rst"
cts-13,2026-12-30,c4004ac,clock tree with repair (ninth pass; third layout),-2.2,-0.006,+9.0,,,,165547,"the same figures as cts-12; tree -168.7 ps before repair; 35.2 min; record ninth_pass.rst"
grt-16,2026-12-30,c4004ac,global route with repairs (ninth pass; third layout),+5.5,0,+1.8,0,,,,"first route 31.9 min without overflow, -80.2 ps (module 3's bypass_select_q through an XNOR2xp5 at 228 ps slew); electrical repair -79.9 ps; setup repair -106.2 to -2.5 ps on the capacitance x1.085 (26.0 min), +5.5 ps on the platform's; hold repair -5.0 to +1.8 ps (7.8 min); no pin over a limit; detailed route started; record ninth_pass.rst"
