run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_state,note
group-fifo-pin-access,link_group,clock tree,-18.9,-421.1,15.0,,,5347,working tree on 3f94afd,flow estimate after the tree; global route stopped on 630 FIFO pins without access (DRT-0073)
group-fifo-pin-access,link_group,detailed route,-14.9,-370.9,15.0,24,210,5406,working tree on 3f94afd,FIFOs on the M4 grid; column-1 FIFO pins on an M5 track; final report stopped on 45 shorts (RCX-0577)
group-fifo-pin-access,link_group,gds,-13.6,-254.2,14.9,1,0,5407,working tree on 3f94afd,FIFO x phase fixed; slacks are the flow's at global route
group-first-signoff,link_group,sign-off,-3.3,-30.7,11.7,1,0,5407,working tree on 3f94afd,SIGNOFF FAIL: setup at SS on reg_in_valid to the ring stop; bench not in the design yet; ir and power not run
top-baseline,sunangel_fe,place+grt,28.0,0.0,61.6,84467,-,74061,3f94afd,repeaters all in the central channel; broadcast alone 2883 overflow
top-scan-open,sunangel_fe,place,-15.1,-15.1,3.5,-,-,73978,working tree,SI open until the stitch; broadcast repeaters by lane
top-repair-dont-use,sunangel_fe,place,-89.2,-1566.2,3.7,-,-,73834,working tree,dont-use list set for the repair after placement
top-density,sunangel_fe,place,-81.3,-1136.5,0.0,-,-,73613,working tree,placement density 0.80
top-regions,sunangel_fe,place,-108.5,-2607.1,3.8,-,-,73699,working tree,column regions in the central channel; broadcast timed on average wire
top-lane-layers,sunangel_fe,place+grt,32.5,0.0,3.6,17117,-,73745,working tree,band nets M6-M7 and channel nets M4-M7; broadcast alone 5
top-strips-west,sunangel_fe,place+grt,-127.6,-4353.6,3.2,5254,-,74030,working tree,strip lanes; west region; broadcast drivers drifted
top-west-drivers,sunangel_fe,place+grt,-120.4,-3031.8,3.8,1624,-,73828,working tree,west region cost 120 ps; dropped
top-lane-quota,sunangel_fe,place+grt,13.2,0.0,0.4,2,-,73581,working tree,lanes 244/150/150/8x68; drivers in regions
top-grid-corners,sunangel_fe,place+grt,-95.5,-951.4,16.9,0,-,73607,working tree,partitions on 0.144 um grid; slow and fast; test controls free
top-test-free-repeat,sunangel_fe,place+grt,-150.1,-1315.1,2.9,0,-,73614,working tree,test controls free again: reset path to ring stop
top-test-held,sunangel_fe,place,-9.5,-13.0,2.8,-,-,73396,working tree,test controls under case analysis
top-place,sunangel_fe,place+grt,19.8,0.0,17.4,0,-,73524,working tree,west channel 12.10 um (grid rounded up)
top-grid-round,sunangel_fe,place+grt,-10.6,-17.3,19.9,6,-,73498,working tree,columns rounded to nearest 0.144 um
group-ring-budget-grid,link_group,gds,18.8,0.0,15.0,1,0,5369,working tree on 3f94afd,flow estimate at global route; sign-off stopped at equiv after the partition was synthesized again from a changed ring_stop.sv
group-ring-budget-grid,link_group,sign-off,15.9,0.0,12.6,1,0,5413,working tree on b5afc5a,SIGNOFF FAIL: layout and timing pass with IR 0.366%; bench gatesim coverage mutants fail on the RTL's SERVO_STATUS
top-noise-cures,sunangel_fe,global route,-1045.5,-766566,-,28,-,-,working tree,router's crosstalk cures put 23360 buffers into 19020 nets; turned off
top-place-final,sunangel_fe,place+grt,20.6,0.0,15.0,0,-,73285,working tree,slow and fast; broadcast alone 0 overflow
top-clock-tree,sunangel_fe,clock tree,-23.8,-168.3,6.5,-,-,-,working tree,clusters of 12 within 12 um; 1198 hold buffers; latency 245-539 ps
top-clock-trunk,sunangel_fe,clock tree,-135.0,-20469.8,5.0,-,-,-,working tree,H-tree trunk with a tap per column; west tap 300 ps early; dropped
top-global-route,sunangel_fe,global route,-233.5,-138996,-,18,-,-,working tree,after repair; clock spread on routed wires; detailed route not started
top-place-routability,sunangel_fe,place+grt,16.9,0.0,16.0,0,-,73321,working tree,routability mode restored; broadcast alone 0 overflow
top-clock-tree-routability,sunangel_fe,clock tree,12.8,0.0,9.1,-,-,-,working tree,same tree options; 1895 hold buffers; latency 273-587 ps
top-global-route-routability,sunangel_fe,global route,-196.2,-48369,0.8,1,-,-,working tree,934 endpoints miss on routed clock spread; detailed route not started
group-ring-budget-grid,link_group,sign-off,15.9,0.0,12.6,1,0,5413,1ed43b2,SIGNOFF FAIL on a stale pending row for mutants (removed); bench gatesim coverage open on the top's SERVO_STATUS; IR 0.366%
top-clock-taps,sunangel_fe,global route,-172.5,-41576,-,1,-,-,working tree,trunk to a tap per column with the column regions dropped before the tree; spine registers 662-691 ps; flow's figure -150.1
top-broadcast-sizing,sunangel_fe,global route,-91.9,-2789,-,1,-,-,working tree,broadcast repeaters left to the repair at high effort; flow's figure -88.5
top-end-column-skew,sunangel_fe,global route,-45.0,-141.2,12.5,0,-,-,working tree,end columns' partition clocks 2/2/4 delay cells later; flow's figure +9.4; detailed route started
top-first-detailed-route,sunangel_fe,detailed route,-,-,-,0,191672,-,working tree,router stopped after one round; 73940 M6 shorts in the central channel; no GDS and no sign-off
first-synthesis,both,synthesis,,,,,,4510,d263837 and 279334d (first) / current,partition 17735 cells 4619 regs; top 20466 cells 5056 regs; planned 33000 and 26000
group-ring-budget-grid,link_group,sign-off,15.9,0.0,12.6,1,0,5413,working tree on 1f514a4,layout unchanged; after the servo fix only the pending rows failed (nothing under them)
group-ring-budget-grid,link_group,sign-off,15.9,0.0,12.6,1,0,5413,working tree on 1f514a4,SIGNOFF PASS with 28 checks; pending rows removed; IR 0.366%
top-strip-lanes,sunangel_fe,detailed route,-5.6,-,38.4,0,0,-,trial on 195d2fd,9 um strips with 240 nets each and 64 in the channel; 56 pins over the slew limit on strip nets; hold +5.6 ps fast
top-strip-lanes,sunangel_fe,detailed route,-,-,-,0,12,-,trial on 195d2fd,12 um strips with 272 nets each and none in the channel; 12 violations between port pins and the north edge rail
top-strip-lanes,sunangel_fe,routed ECO,-4.7,-15.5,9.4,0,0,-,746e103,strip trunk repeaters; 3 pins over the slew limit; flow's own timing on extracted wires
group-rebuild-signoff,link_group,sign-off,15.9,0.0,12.6,-,0,5413,f9ab7c1,partition rebuilt unchanged after the outline file changed; SIGNOFF PASS with 28 checks
top-first-signoff,sunangel_fe,routed ECO,-8.4,-30.2,9.5,0,0,74141,141b77e,channel straps between columns and ECO margins; flow's own timing on extracted wires
top-first-signoff,sunangel_fe,sign-off,4.8,0.0,10.2,0,0,74141,141b77e,27 checks passed; IR 11.97% VDD and 10.26% VSS against 1.6%; DRC M9.W.5 at the 13 bump pads judged; 602.3 mW
top-bump-grid,sunangel_fe,sign-off (IR only),,,,,,,working tree on 195f21e,M8 and M9 2 um every 3.125 um and bar pads on the old M5 and channel M6: IR 4.30% VDD and 4.62% VSS at the channel repeaters; 294 mW
top-bump-grid,sunangel_fe,routed ECO,-91.4,-1799.8,10.1,0,0,74236,759fa6c,flow's own timing; strip nets into column 0 about 50 ps per segment slower than before
top-bump-grid,sunangel_fe,sign-off,-90.1,-1613,9.8,0,0,74236,759fa6c,26 checks passed; IR 2.29% VDD and 2.26% VSS at the partition middles; DRC clean but for the stale M9.W.5 row; 294.2 mW
top-bump-grid,sunangel_fe,sign-off (ir and slack),-2.6,-4.5,7.4,0,,,working tree on d89c380,trial with the platform's M5 (0.12 um at 5.4 um): IR 2.29% VDD at the partition middles and 2.40% VSS at a channel repeater
top-relay-placement,sunangel_fe,place+grt,,,,16686,,,working tree on 7829e1e,relays in the middle as planned; 68 per band; 64 channel; 240 per strip; first hops free
top-relay-placement,sunangel_fe,place+grt,,,,8858,,,working tree on 7829e1e,every spine register's first hop held; spine registers SDFHx4
top-relay-placement,sunangel_fe,place+grt,,,,2163,,,working tree on 7829e1e,no channel nets; 64 per band; 288 per strip; strip relays over 120 um
top-relay-placement,sunangel_fe,detailed route,,,,2163,4968,,working tree on 7829e1e,the middle placement; the router stopped with 4968 violations beside the relay windows and the middle channel
top-relay-placement,sunangel_fe,place+grt,18.5,0.0,16.4,140,,74518,112dd81,band relays at the outer column channels; strip trunks beside the relays; relays SDFHx4; every hop within 400 ps as placed
top-relay-placement,sunangel_fe,routed ECO,15.5,0.0,5.1,140,0,,e9adbea,routed with no violation; repair without its pass onto faster layers
signoff-link_group,link_group,sign-off,26.8,0.0,12.7,,0,8626,e9adbea,SIGNOFF PASS; 28 checks passed; relay stage's depth of 8; IR 0.387% VDD and 0.388% VSS; 30.2 mW
top-relay-placement,sunangel_fe,sign-off (stopped),,,,,,,45ef0a0,every slack item passed; 10 pins of the test-mode tree over the slew limit (0.41 ns against 0.32); stopped after those checks
top-relay-placement,sunangel_fe,sign-off (stopped),32.6,0.0,3.9,,,,e4c451b,electrical passes; IR 1.50% VDD and 1.99% VSS at a band repeater between columns 2 and 3; stopped before DRC
top-relay-placement,sunangel_fe,routed ECO,41.1,0.0,5.1,120,0,,1c519c9,M7 straps of both rails across the relay channels; flow's own timing
signoff-sunangel_fe,sunangel_fe,sign-off,45.4,0.0,5.2,120,0,88265,1c519c9,SIGNOFF FAIL; 28 checks passed; IR 1.50% VDD and 1.98% VSS at the middle of u_group3 against 1.6%; DRC and LVS clean; 304.4 mW
top-ir-balance,sunangel_fe,routed ECO,-358,,5.3,195,0,,working tree on 4a3c7d5,first ECO on the balanced grid without the dont-use list: HB1xp67 chains on a strip net; 12 endpoints short
top-ir-balance,sunangel_fe,routed ECO,22.9,0.0,5.3,195,0,,a81e9c7,ECO with the flow's dont-use list; flow's own timing
top-ir-balance,sunangel_fe,sign-off (power levels ir slack electrical),17.8,0.0,4.6,195,0,,a81e9c7,IR 1.35% VDD and 1.45% VSS; 303.35 mW
signoff-link_group,link_group,sign-off,26.8,0.0,12.7,,0,8626,0b167a6,SIGNOFF PASS from a clean checkout; 28 checks; IR 0.387% VDD and 0.388% VSS; 30.2 mW
signoff-sunangel_fe,sunangel_fe,sign-off (failed make),,,,,,,7441f66,clean checkout: top sign-off failed only for want of the partition's typical view; fixed in bd5f9b8
signoff-sunangel_fe,sunangel_fe,sign-off,17.8,0.0,4.6,195,0,88265,0b167a6,SIGNOFF PASS from a clean checkout; 29 checks; IR 1.35% VDD and 1.45% VSS; 303.35 mW
release-1.0,link_group,release,26.8,0.0,12.7,,0,8626,0b167a6,signoff run --release: SIGNOFF PASS; 29 checks
release-1.0,sunangel_fe,release,17.8,0.0,4.6,195,0,88265,0b167a6,signoff run --release: SIGNOFF PASS; 30 checks
grade-1500-closure,link_group,gds,16.4,0.0,11.7,,0,8626,66d95ac,run 1: 1.5 GHz with budgets from release 1.0 (bcast 430 ps) and SLVT by repair alone (4.5%)
grade-1500-closure,sunangel_fe,gds,25.4,0.0,5.1,,0,88265,66d95ac,run 1: top routes clean; 84 hops over 430 ps on global-route wires
grade-1500-closure,link_group,gds,8.4,0.0,,,,8626,working tree on 90977cb,run 2: bcast budget 450 ps
grade-1500-closure,sunangel_fe,gds,15.0,0.0,4.5,,0,88265,working tree on 90977cb,run 2: SLVT on every broadcast cell placed by script; 20 hops over on global-route wires
grade-1500-closure,link_group,gds,11.5,0.0,,,,8626,working tree on 90977cb,run 3: bcast budget 470 ps; 8.7% SLVT
grade-1500-closure,sunangel_fe,gds,8.5,0.0,5.1,,0,88265,3cb6cad,run 3: 2 hops over on global-route wires; top's own cells 26.2% SLVT (over 25%)
grade-1500-closure,sunangel_fe,gds,-4.2,-4.2,5.1,,0,88265,working tree on c8f9302,run 4: SLVT on the second hop only (22.1%); ring stop read path -4.2 ps
grade-1500-closure,sunangel_fe,gds,4.4,0.0,5.0,,0,88265,fd5a6f4,run 5: earlier repairs aim 20 ps past zero; 18.6% SLVT; 2 hops over on global-route wires
signoff-link_group_1500,link_group,sign-off,12.6,0.0,1.6,,0,8626,9390c59,SIGNOFF OPEN from a clean checkout; 24 checks passed; open only the bench's registers test at 666 ps and the checks that run it; IR 0.418% VDD and 0.368% VSS; 31.98 mW
signoff-sunangel_fe_1500,sunangel_fe,sign-off,7.8,0.0,5.3,,0,88265,9390c59,SIGNOFF OPEN from a clean checkout; 24 checks passed; open the same bench item and levels; IR 1.45% VDD and 1.75% VSS; 327.87 mW
signoff-link_group,link_group,sign-off,26.8,0.0,12.7,,0,8626,9390c59,1.41 GHz grade from a clean checkout of the two-grade scripts: layout byte-identical to release 1.0; SIGNOFF PASS; 28 checks
signoff-sunangel_fe,sunangel_fe,sign-off,17.8,0.0,4.6,195,0,88265,9390c59,1.41 GHz grade from a clean checkout of the two-grade scripts: layout byte-identical to release 1.0; SIGNOFF PASS; 29 checks; hop report listed
release-1.1,link_group,release,12.6,0.0,1.6,,0,8626,9390c59,1.5 GHz grade: signoff run --release: SIGNOFF FAIL; 25 checks passed; failed bench/coverage/mutants/gatesim on the registers test at 666 ps
release-1.1,sunangel_fe,release,7.8,0.0,5.3,,0,88265,9390c59,1.5 GHz grade: signoff run --release: SIGNOFF FAIL; 25 checks passed; failed the same and levels; record check passes
registers-clock-ratio,sunangel_fe,sign-off bench,,,,,,,3d02b94,signoff --only lock and bench at 666 and 709 ps: all six runs pass at both with the registers test fixed; the 1.5 GHz run ends SIGNOFF FAIL only on the pending row that nothing fails under
registers-clock-ratio,sunangel_fe,sign-off mutants,,,,,,,3d02b94,signoff --only mutants and coverage: 29/30 and 20/20 mutants caught at both grades (survivor 15 as in release 1.1); coverage 99.5% lines and 99.1% branches
registers-clock-ratio,link_group,sign-off mutants,,,,,,,3d02b94,signoff --only mutants and coverage: 29/30 and 18/20 mutants caught at both grades (survivors 11 92 109 as in release 1.1); coverage 100% lines and branches
boundary-clock-targets,sunangel_fe,global route,,,,,,,working tree on 44ca9b9,run 1: relay branches and the ring stop's branch; targets on placement estimates with arrivals read midway in the two-corner session; ring stop +44 (1.41 GHz) and +40 ps (1.5 GHz); 1.41 GHz strip second hop 45 ps over
boundary-clock-targets,sunangel_fe,global route,,,,,,,working tree on 44ca9b9,run 3: arrivals read from the slow scene alone (the two-corner midway had a 40 ps bias); every hop and group within budget at both grades on global-route wires
boundary-clock-targets,sunangel_fe,global route,,,,,,,working tree on 44ca9b9,run 5: delay cells tuned RVT to LVT; 1.41 GHz strip second hop 35.5 ps over behind a 341 ps global-route wire
boundary-clock-targets,sunangel_fe,routed,-119.7,-5123.5,5.6,,0,88265,working tree on 44ca9b9,run 6 at 1.41 GHz: cells added and dropped after global routing; the ring stop lost 7 cells on a 135 ps late global-route reading and clocked 76 ps early once routed
boundary-clock-targets,sunangel_fe,routed,38.2,0.0,5.6,,0,88265,working tree on 44ca9b9,run 7 at 1.41 GHz: targets on placement estimates; clock report passes; one first hop 13.8 ps over on global-route wires
boundary-clock-targets,sunangel_fe,routed,12.8,0.0,5.0,,0,88265,working tree on 44ca9b9,run 7 at 1.5 GHz: ring stop -25 and -35 ps (slow and fast); 4 hops 1.6 ps over on extracted wires
boundary-clock-targets,sunangel_fe,routed,20.0,0.0,5.5,,0,88265,working tree on 44ca9b9,run 9 at 1.41 GHz: drive floors and the partition budgets in the ECO; every own check of the top passes
boundary-clock-targets,sunangel_fe,routed,15.1,0.0,-9.7,,0,88265,working tree on 44ca9b9,run 9 at 1.5 GHz: clocks and extracted hops pass; hold -9.7 ps at FF on the receive ports where the two-corner ECO read +5.1 ps; 2 strip hops 14.6 ps over on global-route wires
boundary-clock-targets,sunangel_fe,routed,15.2,0.0,5.4,,0,88265,working tree on 0799df3,run 11 at 1.5 GHz: the ECO takes the input ports' hold 15 ps earlier; hold +5.4 ps at FF; the 2 strip hops on global-route wires stay 14.6 ps over
boundary-clock-targets,sunangel_fe,sign-off,34.8,0.0,5.7,,0,88265,086b32c,run 12: clean checkout at 1.5 GHz; partition SIGNOFF PASS; top SIGNOFF FAIL on electrical (33 broadcast pins over the slew limit behind the receive ports' hold buffers in the strips)
boundary-clock-targets,link_group,routed,9.1,0.0,4.4,,0,8626,working tree on 53f74d5,run 13 at 1.5 GHz: receive and scan inputs' hold from 25 ps before the mean
boundary-clock-targets,sunangel_fe,routed,16.3,0.0,6.0,,0,88265,working tree on 53f74d5,run 13 at 1.5 GHz: the ECO offset on the top's 8 own scan inputs only; every own check of the top passes
signoff-link_group,link_group,sign-off,15.9,0.0,12.7,,0,8626,44ca9b9,release 1.2 at 1.41 GHz: make signoff from a clean checkout; SIGNOFF PASS; 28 checks; IR 0.525% VDD and 0.401% VSS; 30.3 mW
signoff-sunangel_fe,sunangel_fe,sign-off,31.7,0.0,4.7,236,0,88265,44ca9b9,release 1.2 at 1.41 GHz: SIGNOFF PASS; 29 checks; every own check passes with the hop and clock reports; 310.1 mW
release-1.2,link_group,release,15.9,0.0,12.7,,0,8626,44ca9b9,1.41 GHz grade: signoff run --release: SIGNOFF PASS; 29 checks passed
release-1.2,sunangel_fe,release,31.7,0.0,4.7,,0,88265,44ca9b9,1.41 GHz grade: signoff run --release: SIGNOFF PASS; 30 checks passed
signoff-link_group_1500,link_group,sign-off,12.3,0.0,0.3,,0,8626,98fd4a1,release 1.2 at 1.5 GHz: make GRADE=1500 signoff from a clean checkout; SIGNOFF PASS; 28 checks; IR 0.510% VDD and 0.470% VSS; 32.1 mW
signoff-sunangel_fe_1500,sunangel_fe,sign-off,8.6,0.0,2.0,253,0,88265,98fd4a1,release 1.2 at 1.5 GHz: SIGNOFF PASS; 29 checks; every own check passes with the hop and clock reports; IR 1.62% VDD and 1.78% VSS; 329.0 mW
release-1.2,link_group,release,12.3,0.0,0.3,,0,8626,98fd4a1,1.5 GHz grade: signoff run --release: SIGNOFF PASS; 29 checks passed
release-1.2,sunangel_fe,release,8.6,0.0,2.0,,0,88265,98fd4a1,1.5 GHz grade: signoff run --release: SIGNOFF PASS; 30 checks passed
release-1.2-start,link_group,sign-off,15.9,0.0,12.7,,0,8626,d97d967,release commit rebuilt from a clean checkout at 8 threads: SIGNOFF PASS; 29 checks; every figure as release 1.2; hashes committed as the ECO's start
release-1.2-start,sunangel_fe,sign-off,31.7,0.0,4.7,236,0,88265,d97d967,release commit rebuilt: SIGNOFF PASS; 30 checks; every own check passes; 310.1 mW; worst strip hop 463.5 ps (first hop) on global-route wires
release-1.2-start,link_group,sign-off,12.3,0.0,0.3,,0,8626,d97d967,1.5 GHz grade rebuilt from a clean checkout: SIGNOFF PASS; 29 checks; every figure as release 1.2
release-1.2-start,sunangel_fe,sign-off,8.6,0.0,2.0,253,0,88265,d97d967,1.5 GHz grade rebuilt: SIGNOFF PASS; 30 checks; every own check passes; 329.0 mW
summary-registers-eco,sunangel_fe,ECO route,9.9,0.0,5.5,,0,88265,9c0a0d3,summary-register ECO at 1.41 GHz: 419 patch cells and 481 in all; none of the start moved; flow's extraction; listed paths +29.0/+22.3 ps setup
summary-registers-eco,sunangel_fe,ECO route,15.1,0.0,5.4,,0,88265,9c0a0d3,summary-register ECO at 1.5 GHz: 436 patch cells and 498 in all; none of the start moved; flow's extraction; listed paths +70.2/+24.7 ps setup
signoff-link_group_summary,link_group,sign-off,15.9,0.0,12.7,,0,8626,9c0a0d3,release 1.3 at 1.41 GHz: make signoff from a clean checkout; SIGNOFF PASS; 29 checks; frozen against release 1.2 keeps all nine kinds; 30.3 mW
signoff-sunangel_fe_summary,sunangel_fe,sign-off,31.2,0.0,4.8,,0,88265,9c0a0d3,release 1.3 at 1.41 GHz: SIGNOFF PASS; 31 checks; frozen and equivalence pass; 481 cells added; every own check passes; 310.1 mW
signoff-link_group_summary_1500,link_group,sign-off,12.3,0.0,0.3,,0,8626,9c0a0d3,release 1.3 at 1.5 GHz: SIGNOFF PASS; 29 checks; frozen keeps all nine kinds; 32.1 mW
signoff-sunangel_fe_summary_1500,sunangel_fe,sign-off,9.3,0.0,1.5,,0,88265,9c0a0d3,release 1.3 at 1.5 GHz: SIGNOFF PASS; 31 checks; frozen and equivalence pass; 498 cells added; every own check passes; 329.1 mW
release-1.3,link_group,release,15.9,0.0,12.7,,0,8626,9c0a0d3,1.41 GHz: signoff run --release on link_group_summary: SIGNOFF PASS; 30 checks passed
release-1.3,sunangel_fe,release,31.2,0.0,4.8,,0,88265,9c0a0d3,1.41 GHz: signoff run --release on sunangel_fe_summary: SIGNOFF PASS; 32 checks passed
release-1.3,link_group,release,12.3,0.0,0.3,,0,8626,9c0a0d3,1.5 GHz: signoff run --release on link_group_summary_1500: SIGNOFF PASS; 30 checks passed
release-1.3,sunangel_fe,release,9.3,0.0,1.5,,0,88265,9c0a0d3,1.5 GHz: signoff run --release on sunangel_fe_summary_1500: SIGNOFF PASS; 32 checks passed
release-1.4,sunangel_fe,detailed route,21.6,0.0,2.3,,0,88265,c3c1036,1.41 GHz top of the mended RTL laid out anew: route gate passes on the flow's extraction
release-1.4,sunangel_fe,detailed route,-1.5,-1.5,-0.8,,0,88265,c3c1036,1.5 GHz top of the mended RTL: gate fails setup on rx_data[340] (32.3 um port net over the partition) and hold at FF on scan inputs; sign-off setup -11.9 ps on the same path
release-1.4,sunangel_fe,detailed route,14.8,0.0,2.2,,0,88265,c3c1036,1.5 GHz repair of the same router database with 24 ps off every core-clock scan input and the port net routed again (scratch run of the fix of 716cea5)
release-1.4,sunangel_fe,sign-off,,,,,0,88265,716cea5,1.41 GHz: sign-off fails electrical only (slew 0.343 ns on a scan_en net behind an INVx1); the 1.5 GHz run of this commit was stopped for the fix
signoff-link_group,link_group,sign-off,15.9,0.0,12.7,,0,8626,907a6ba,release 1.4 at 1.41 GHz: SIGNOFF PASS; 28 checks; partition as in release 1.2; 30.3 mW
signoff-sunangel_fe,sunangel_fe,sign-off,27.9,0.0,3.7,230,0,88265,907a6ba,release 1.4 at 1.41 GHz: SIGNOFF PASS; 30 checks; clock report misses (ring stop outputs -35.3 ps at FF); 310.7 mW
signoff-link_group_1500,link_group,sign-off,12.3,0.0,0.3,,0,8626,907a6ba,release 1.4 at 1.5 GHz: SIGNOFF PASS; 28 checks; partition as in release 1.2; 32.1 mW
signoff-sunangel_fe_1500,sunangel_fe,sign-off,1.8,0.0,3.5,229,0,88265,907a6ba,release 1.4 at 1.5 GHz: SIGNOFF PASS; 30 checks; clock report misses (-30.6 ps at FF) and flat timing misses (-1.2 ps); 328.9 mW
release-1.4,link_group,release,15.9,0.0,12.7,,0,8626,907a6ba,1.41 GHz: signoff run --release on link_group: SIGNOFF PASS; 29 checks passed
release-1.4,sunangel_fe,release,27.9,0.0,3.7,230,0,88265,907a6ba,1.41 GHz: signoff run --release on sunangel_fe: SIGNOFF PASS; 31 checks passed
release-1.4,link_group,release,12.3,0.0,0.3,,0,8626,907a6ba,1.5 GHz: signoff run --release on link_group_1500: SIGNOFF PASS; 29 checks passed
release-1.4,sunangel_fe,release,1.8,0.0,3.5,229,0,88265,907a6ba,1.5 GHz: signoff run --release on sunangel_fe_1500: SIGNOFF PASS; 31 checks passed
top-port-reference,sunangel_fe,route,-12.2,-25.1,6.1,,0,,working tree on e7c4dfa,1.41 GHz trial: ring stop's branch from its column's tap; constraints read after the wires in the routed repair and reports; gate fails setup (scan_out[62]); routed repair ended at -42.1 ps
top-port-reference,sunangel_fe,route,-0.2,-0.3,5.6,,0,,working tree on e7c4dfa,1.5 GHz trial: same changes; clock report passes (ring stop -1.8 to +3.7 ps at FF); gate fails setup on rx_data[896] (input buffer alone)
top-port-reference,sunangel_fe,route,28.7,0.0,5.7,,0,,working tree on de6826d,1.41 GHz second trial: repair at global route in the hook with hold padded only where it misses; gate passes; no hold buffer on an output port
top-port-reference,sunangel_fe,route,-1.0,-3.4,8.4,,0,,working tree on de6826d,1.5 GHz second trial: same; gate fails setup on receive inputs into the partitions (rx_data[256]); 89 output ports with hold buffers; flat timing +12.7 setup at SS but -1.2 hold at FF on scan_in[64]
top-port-reference,sunangel_fe,route,30.2,0.0,6.5,,0,,working tree equal to 22aca49,1.41 GHz at 8 threads: counter branches from the taps; gate passes; flat timing +22.9 setup / +5.7 hold; clock report passes (-18.3 to +15.6 ps SS; -11.9 to +10.2 ps FF)
top-port-reference,sunangel_fe,route,17.9,0.0,5.6,,0,,working tree equal to 22aca49,1.5 GHz at 8 threads: same; gate passes; flat timing +17.7 setup / +4.7 hold; clock report passes (-18.3 to +15.9 ps SS; -5.5 to +5.7 ps FF)
signoff-link_group,link_group,sign-off,15.9,0.0,12.7,,0,8626,244045b,release 1.5 at 1.41 GHz: SIGNOFF PASS; 28 checks; partition as in release 1.4; 30.3 mW
signoff-sunangel_fe,sunangel_fe,sign-off,49.5,0.0,4.2,279,0,88265,244045b,release 1.5 at 1.41 GHz: SIGNOFF PASS; 30 checks; every own check and report passes (clock report -18.3 to +15.6 ps SS; flat +22.9 / +5.7 ps); 310.4 mW
signoff-link_group_1500,link_group,sign-off,12.3,0.0,0.3,,0,8626,244045b,release 1.5 at 1.5 GHz: SIGNOFF PASS; 28 checks; partition as in release 1.4; 32.1 mW
signoff-sunangel_fe_1500,sunangel_fe,sign-off,19.5,0.0,5.4,316,0,88265,244045b,release 1.5 at 1.5 GHz: SIGNOFF PASS; 30 checks; every own check and report passes (clock report -18.3 to +15.9 ps SS; flat +17.7 / +4.7 ps); 328.9 mW
release-1.5,link_group,release,15.9,0.0,12.7,,0,8626,244045b,1.41 GHz: signoff run --release on link_group: SIGNOFF PASS; 29 checks passed
release-1.5,sunangel_fe,release,49.5,0.0,4.2,279,0,88265,244045b,1.41 GHz: signoff run --release on sunangel_fe: SIGNOFF PASS; 31 checks passed
release-1.5,link_group,release,12.3,0.0,0.3,,0,8626,244045b,1.5 GHz: signoff run --release on link_group_1500: SIGNOFF PASS; 29 checks passed
release-1.5,sunangel_fe,release,19.5,0.0,5.4,316,0,88265,244045b,1.5 GHz: signoff run --release on sunangel_fe_1500: SIGNOFF PASS; 31 checks passed
servo-integrator,link_group,sign-off,15.9,0.0,12.7,,0,8626,6cbad50,1.41 GHz: layouts of release 1.5 rebuilt from scratch with equal figures; SIGNOFF PASS; 28 checks; 30.3 mW
servo-integrator,sunangel_fe,sign-off,49.5,0.0,4.2,279,0,88265,6cbad50,1.41 GHz: servo run with the step of two cycles; SIGNOFF PASS; 30 checks; faults 7 of 7; every own check and report passes (flat +22.9 / +5.7 ps); 310.4 mW
servo-integrator,link_group,sign-off,12.3,0.0,0.3,,0,8626,6cbad50,1.5 GHz: layouts of release 1.5 rebuilt from scratch with equal figures; SIGNOFF PASS; 28 checks; 32.1 mW
servo-integrator,sunangel_fe,sign-off,19.5,0.0,5.4,316,0,88265,6cbad50,1.5 GHz: servo run with the step of two cycles; SIGNOFF PASS; 30 checks; faults 7 of 7; every own check and report passes (flat +17.7 / +4.7 ps); 328.9 mW
servo-setpoint,link_group,sign-off,15.9,0.0,12.7,,0,8626,b5a474b,1.41 GHz: layouts of release 1.5 rebuilt from scratch with equal figures; SIGNOFF PASS; 28 checks; 30.3 mW
servo-setpoint,sunangel_fe,sign-off,49.5,0.0,4.2,279,0,88265,b5a474b,1.41 GHz: servo run with the set-point step; SIGNOFF PASS; 30 checks; faults 8 of 8; every own check and report passes (flat +22.9 / +5.7 ps); 310.4 mW
servo-setpoint,link_group,sign-off,12.3,0.0,0.3,,0,8626,b5a474b,1.5 GHz: layouts of release 1.5 rebuilt from scratch with equal figures; SIGNOFF PASS; 28 checks; 32.1 mW
servo-setpoint,sunangel_fe,sign-off,19.5,0.0,5.4,316,0,88265,b5a474b,1.5 GHz: servo run with the set-point step; SIGNOFF PASS; 30 checks; faults 8 of 8; every own check and report passes (flat +17.7 / +4.7 ps); 328.9 mW; bench check noted 43 s for the runs
