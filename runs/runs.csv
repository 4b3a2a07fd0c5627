run,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC count,cell area um2,note
r01,0d81fcb,synthesis,,,,,,11664,"93,695 cells at DISPARITY_RANGE 96 (109,396 at 128); standard cells before scan, 22,900 um2 with the SRAMs"
r02,a4ff7d4,detailed placement,-40.1,-77.7,-14.0 (before tree),not run,not run,13236,reset feed-through core_rst_n to m_luma_tvalid
r03,6acce9e,detailed placement,-1.9,-1.9,-13.7 (before tree),not run,not run,13228,"core_rst_n at the north middle, stream pins in the upper 35% of their edges"
r04,47cd6e1,global route,-43.6,-5089.3,-15.8,0,not run,14021,route parasitics; shared target register to lane adders
r05,ebb5716,detailed route and sign-off,-3.6,-3.6,-7.8,0,0,14021,"route 0 violations after 9 iterations in 10739 s, 38.6 GB; sign-off fails slack (hold -7.8 ps SS, -6.5 ps FF), structure (unlisted constant outputs and unread inputs) and record"
r06,5857e95,ECO and whole sign-off,+7.2,0,+2.4,0,0,14051,"361 hold buffers and 840 nets routed again in 9025 s, 40.9 GB; SIGNOFF PASS on the second whole run"
r07,"729f29f (flow), 2edeebe (ECO_WIRES)",whole flow from an empty build folder and sign-off,+7.2,0,-3.5,0,0,14432,"hold margin 15 ps, SRAM clock reach 120 um, M2/M3 adjustments 0.65/0.50; route 0 violations in 12422 s, 41.0 GB; hold ECO stopped (whole-die reroute), run with ECO_WIRES=0; SIGNOFF FAIL on hold at two scan_in ports only"
r08,ddec4ce,hold ECO by threshold-voltage swaps and whole sign-off,+7.2,0,+4.0,0,0,14432,"58 cells to a slower threshold voltage on the r07 route, no wire changed, ECO 203 s; SIGNOFF PASS; own checks pass but the SRAM clock of mono bank 0 (22.8 ps)"
r09,ba8dca4,clock tree and global route (repeatable SRAM taps),0.0,0,+15.0,0,not run,14431,two builds byte-identical; all eight SRAM clocks 48.6 to 60.2 ps ahead at the tree stage (mono bank 0 was 28.4); detailed route stopped for time in its first iteration
r10,4844498,make signoff from a clean checkout: every stage to GDS and sign-off,+12.9,0,+4.1,0,0,14431,"route 0 violations in 13492 s, 41.2 GB; 9 cells to RVT by the hold ECO, no wire changed; SIGNOFF PASS; own checks all pass, SRAM clocks 48.8 to 60.9 ps ahead at FF"
r11,"1a240b0 (balance written as a procedure after the run)",clock tree and global route (designed tree; trial),+0.1,0,+5.0,0,not run,13834,"r11b: H-tree trunk to 16 taps, gates at their registers, 304 balance buffers; synthesis without ABC fanout buffers; hold margin 5 ps, 25 ps on port paths; core_clk skew 44.8 ps SS at the tree stage, 55.8 at global route (r10 77.6); 2,545 + 84 hold buffers at the tree stage (r10 8,517); 97,662 cells"
r12,9197cb4,make signoff from a clean checkout with the closure flow (designed tree; first of two runs),+12.6,0,-6.8,0,0,13844,"SIGNOFF FAIL: hold -6.8 ps at FF on 37 direct QN-to-SI scan paths, max slew 338 ps at FF on one 110-load net, own check insertion gap -29.9 ps (faults check fails through it); core_clk skew 49.7 ps SS (r10 77.2); 97,768 cells (r10 104,913); route 8198 s, 23.3 GB (r10 13492 s, 42.2 GB) with spaced rail vias and jemalloc; IR 2.46% and power 93.2 mW (estimates)"
r13,c95cdb7 then fcf5025,make signoff from a clean checkout with the closure flow (second run); ECO and later stages again after the ECO crash,+5.4,0,+5.1,0,0,14021,"SIGNOFF FAIL: max slew 342 ps at FF on 20 pins of one 110-load net from placement repair (electrical), 28 checks passed; ECO first stopped in OpenROAD setup repair (signal 11), replaced by own threshold-voltage swaps; core_clk skew 40.9 ps SS (r12 49.7), insertion gap -5.5 ps SS; 100,216 cells; route 10649 s, 23.4 GB; IR 2.48% and power 93.3 mW (estimates)"
r13c,b73452f,incremental wire ECO on r13's route (three planted hold buffers),not read,not read,not read,not read,not run,14021,"6 nets routed again with the router's view limited to nets within 30 um and its route ended after iteration 1; 0 markers on the changed nets, 201 read-back markers on kept nets; every other net's wires kept (compare_routes PASS); 1982 s and 18.0 GB at 4 threads; no sign-off on the result"
r14,b370807,make signoff from a clean checkout with the closure flow (third run; fanout limit 64 and 10% slew margin in placement repair),+12.2,0,-5.5,0,0,14078,"SIGNOFF FAIL: hold -5.5 ps at FF (-0.6 at TT) on one port path, scan_in[14] to the first flop of chain 14, whose clock is 34.4 ps after the port budget's reference register and whose cells were already RVT; 28 checks passed, max slew met; own checks all pass; core_clk skew 36.5 ps SS (r13 40.9); 100,397 cells; route 12946 s, 23.6 GB at 8 threads; IR 2.48% and power 93.2 mW (estimates)"
r15,117ef3e,make signoff from a clean checkout with the closure flow (fourth run; SDC read again after parasitics at global route and in the ECO),+8.8,0,+4.1,0,0,14079,"SIGNOFF PASS, 29 passed; every own check passed; core_clk skew 37.4 ps SS and 29.7 ps FF; 100,402 cells; 4,996 + 85 hold buffers; ECO 4 cells to RVT; route 7386 s, 24.6 GB at 12 threads; IR 2.48% and power 93.2 mW (estimates)"
r15c,e0afed7,incremental wire ECO on r15's signed-off final database (three planted hold buffers),not read,not read,not read,not read,not run,14079,"6 nets routed again, 0 markers on the changed nets, 91 read-back markers on kept nets; every other net's wires kept (compare_routes PASS); fill taken out and put back; 1722 s and 15.5 GB at 4 threads; no sign-off on the result"
r16,7c06cbc,make signoff from a clean checkout of the first release commit (r15's stage inputs),+8.6,0,+4.7,0,0,14079,"SIGNOFF FAIL on rebuilt alone: the two Liberty views differ from the committed r15 ones by up to 5.3 ps, because port hold buffers were added in an order that follows memory addresses and the route differed from r15's; 29 passed; own checks all pass; core_clk skew 37.4 ps SS; ECO 10 cells to RVT; route 7836 s, 24.6 GB at 12 threads; IR 2.48% and power 93.2 mW (estimates)"
r17,c890398,make signoff from a clean checkout of the fixed flow (port hold buffers in pin-name order; address randomization off),+6.0,0,+5.3,0,0,14079,"SIGNOFF FAIL on rebuilt alone, against r15's committed views, as expected; 29 passed; own checks all pass; stages through global route byte-identical to two earlier runs of the fixed flow and to one with address randomization on; core_clk skew 37.1 ps SS; ECO 6 cells to RVT; route 8051 s, 24.6 GB at 12 threads; its views committed and signoff --only rebuilt passes on its build; IR 2.48% and power 93.2 mW (estimates)"
r18,a01d750 then b4b9310,"detailed route, eleventh iteration (stopped with the session)",0.0 (global route),0,+7.8 (global route),0,not run (5 router violations left),13741,"mended RTL and 40 ps inter-clock uncertainty; first global route left core_clk skew 79.4 ps SS (two registers on nets of the tree), route stopped; routed balance fixed (b4b9310), global route again: skew 34.5 ps SS / 28.0 FF, no overflow; route violations 24689/3894/2679/281/99/42/25/7/5/5, 5 M3/M4 spacing violations left after 3 h 25 min; starting utilization 54.7% (open); no sign-off"
r19,f98ef6f then 65bb982 and 598f713 (views),"make views, views-commit, signoff --record and own checks in one clone, from r18's global route",+5.2,0,+4.2,0,0,13741,"SIGNOFF PASS, 30 passed; route stopped after iteration 8 (13434 s, 24.2 GB at 12 threads) with 5 markers on double-spaced pair clock root nets, taken to sign-off (DRC, routing, LVS pass); a reroute of their nets by the wire ECO left 45 and was dropped; core_clk skew 40.3 ps SS / 32.2 FF; ECO 35 cells to another threshold voltage; phase error allowed 56.1 ps early, 58.1 late; own checks pass, utilization open; IR 2.46% and power 92.4 mW (estimates)"
r20,72b6bbf,"make views, views-commit, signoff --record and own checks from a fresh clone with an empty build folder",+10.7,0,+2.9,0,0,13758,"SIGNOFF PASS, 30 passed, on the RTL with the band tag mend (cb15498); route ended with no marker after iteration 8 (9476 s, 24.2 GB at 12 threads); core_clk skew 47.2 ps SS / 29.3 FF, over the 40 ps aim, within the 50 ps limit; ECO 37 cells to another threshold voltage; phase error allowed 51.9 ps early, 58.3 late; own checks pass, utilization open; IR 2.47% and power 92.3 mW (estimates)"
