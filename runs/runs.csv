run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
first-synthesis-16,2026-12-20,3ca23e8,detailed placement,0.107,0.000,,,,7329,"RANGE_ENTRIES 16: 38,415 cells synthesized, 44,017 placed; ideal clocks, func at SS"
first-synthesis-24,2026-12-20,3ca23e8,detailed placement,0.040,0.000,-0.011,,,7693,"RANGE_ENTRIES 24: 39,618 cells synthesized, 45,518 placed; ideal clocks, func at SS; chosen"
cts-01,2026-12-20,7e2bd25,cts,-0.035,-0.472,-4.877,,,,register files hung on own buffers after the tree; macros 70 to 147 ps late; hold margin 15 ps: 8450 hold buffers
cts-02,2026-12-20,3ca23e8,cts,0.016,0.000,-4.851,,,,register files left as tree sinks (within -1.6 and +10.5 ps of the registers); hold margin 8 ps: 4591 hold buffers
grt-01,2026-12-20,3ca23e8,grt,0.022,0.000,-4.851,0,,,9 gcell edges over the adjusted capacity with free tracks; 938 more hold buffers
route-01,2026-12-20,3ca23e8,final,0.037,0.000,-4.862,0,0,8235,router clean after 8 passes; sign-off slack 84 of 84 passed; electrical failed port_buffers on 5 inputs
cts-03,2026-12-20,424643d,cts,-0.017,-0.112,-4.903,,,,every input buffer kept: ring_in_data to u_ring.frame_data missed in the flow constraints
route-02,2026-12-20,424643d,final,0.028,0.000,-4.905,0,0,8207,bare inputs buffered and only buffers of kept cells kept; 5704 hold buffers (5.7% of cell area)
signoff-layout-01,2026-12-20,3ca23e8,signoff,0.052,0.000,0.005,0,0,8235,route-01 layout: slack 84/84 clocks 38/38 sdc 40/40 passed; electrical port_buffers failed; skew 25 ps; clock slew 26.9 ps
signoff-01,2026-12-20,424643d,signoff,0.047,0.000,0.004,0,514,8207,"route-02 layout, whole run: FAIL on gatesim (test=tap on the routed netlist), drc M7.W.5 (514 markers) and record; power 40.2 mW; IR 1.60% VDD, 1.29% VSS"
route-03,2026-12-20,2a51ddf,final,0.050,0.000,-4.893,0,0,8215,"power-grid stacks between M6 and M8 without the wide M6 to M7 via rule; router clean; 5684 hold buffers (5.5% of cell area)"
signoff-layout-02,2026-12-20,2a51ddf,signoff,0.057,0.000,0.002,0,0,8215,"route-03 layout, drc ir slack electrical routing: all passed; IR 1.90% VDD, 1.49% VSS"
signoff-02,2026-12-20,2a51ddf,signoff,0.057,0.000,0.002,0,0,8215,"route-03 layout, whole run with --record: FAIL on gatesim only (test=tap on the routed netlist); power 40.3 mW; IR 1.90% VDD, 1.49% VSS"
route-04,2026-12-20,b6029e9,final,0.026,0.000,-4.851,0,0,8251,"test-mode hold kept off the scan chains (10895 scan flops, 24 chains of 453 to 454); router clean; 5981 hold buffers (5.8% of cell area)"
signoff-layout-03,2026-12-20,b6029e9,signoff,0.071,0.000,0.004,0,0,8251,"route-04 layout, gatesim slack electrical drc routing: all passed"
route-05,2026-12-20,4a08748,final,0.006,0.000,-4.888,0,0,8220,"netlist with the readies gated by scan mode; scan rules as planned (10896 scan flops, 24 chains of 454); flow WNS on the ring-input path of the flow constraints, +58 ps on clk; 5905 hold buffers (5.8%)"
signoff-03,2026-12-20,4a08748,signoff,0.060,0.000,0.005,0,0,8220,"route-05 layout, whole run with --record: SIGNOFF PASS (28 passed); power 40.3 mW; IR 1.83% VDD, 1.49% VSS; skew 33 ps"
release-01,2026-12-20,68702b0,signoff,0.060,0.000,0.005,0,0,8220,"make signoff from a clean clone: SIGNOFF PASS (29 passed, record included); own checks passed; 40.5 min"
route-06,2026-12-20,1f541d1,cts,-0.017,-0.204,-4.866,,0,8272,"RTL with the ring guard and the range-table read; flow of route-05 with the outline fixed; figures after the repair at the tree (the final flow report was overwritten by the next build); router clean; 6262 hold buffers (6.15%)"
signoff-04,2026-12-20,1f541d1,signoff,0.061,0.000,0.003,0,0,8272,"route-06 layout, whole run under the new lock: SIGNOFF PASS (29 passed); power 40.5 mW; IR 1.83% VDD; skew 33 ps; clock slew 27.9 ps"
eco-01,2026-12-20,10e296f,final,0.047,0.000,0.004,,0,,"hold repair left to the ECO on the routed layout, four sign-off modes at SS and FF: 4015 hold buffers (4.04%) against 6262 with repair after the tree; sign-off slack and electrical passed, setup +66.4 ps, hold +3.8 ps FF"
clock-01,2026-12-20,f8c8bee,final,0.059,0.000,0.005,,0,8160,"flow constraints split at the scan clock mux and LVT trees with the gates at their registers; flow within 6 ps of sign-off per corner; sign-off latency 224 ps, skew 31 ps, 5430 hold buffers"
route-07,2026-12-20,7d42f5c,final,0.045,0.000,0.005,,0,8119,"clock trees of clock-01 with hold repair in the ECO: 3300 hold buffers inserted by the ECO (3333 in all, 3.42% of cell area); clk latency 252 ps mean at SS; router clean; layout repeated bit for bit in a clean clone at four threads"
signoff-05,2026-12-20,7d42f5c,signoff,0.050,0.000,0.004,0,0,7997,"route-07 layout, whole run with --record: SIGNOFF PASS (30 passed, rebuilt and faults included); latency 232 ps, skew 27 ps; power 39.8 mW; IR 1.86%; setup 9.8 ps under signoff-03, so the ECO got a setup target; timing-model check failed a 24.5 ps pessimistic ring hold in the open timer"
route-08,2026-12-20,85f6c8c,final,0.058,0.000,0.005,,0,,"route-07 with the ECO setup target of 55 ps: 22 cells resized, 3300 hold buffers inserted; func SS +58.0 ps, capture and BIST +57.6 ps in the ECO timing; clock trees unchanged (clk 252 ps mean at SS)"
signoff-06,2026-12-20,85f6c8c,signoff,0.064,0.000,0.004,0,0,7997,"route-08 layout, whole run with --record: SIGNOFF PASS (30 passed); own checks and the model check passed; latency 232 ps, skew 27 ps; 3333 hold buffers (3.4%); power 39.8 mW; IR 1.86% VDD, 1.48% VSS"
release-1.0,2026-12-20,cdf7729,signoff,0.064,0.000,0.004,0,0,7997,"make signoff from a clean clone, signoff run --release: SIGNOFF PASS (31 passed, record, rebuilt and faults included); own checks and the model check passed; 25 min"
hold-01,2026-12-20,ce1a42a,final,0.058,0.000,0.010,,0,,"route-08 flow with ECO_HOLD_MARGIN 10 ps in a separate build: 5280 ECO hold buffers in place of 3300, FF hold +9.9 ps and setup SS +57.7 ps in the ECO timing; routed utilization 57.1%"
route-09,2026-12-20,881010d,final,0.058,0.000,0.010,,0,8145,"final layout: ECO hold margin 10 ps; stages before the ECO equal to route-08; 5313 hold buffers (5.2% of cell area); DEF identical to hold-01"
signoff-07,2026-12-20,e6df5ae,signoff,0.063,0.000,0.009,0,0,8145,"route-09 layout, whole run with --record: SIGNOFF PASS (30 passed); own checks, four-state bench, model check and routed-netlist equivalence passed; hold FF +8.9 ps every mode; latency 232 ps, skew 30 ps; power 39.8 mW; IR 1.86% VDD, 1.48% VSS"
release-1.1-first,2026-12-20,ff9e9d3,signoff,0.063,0.000,0.009,0,0,8145,"first release run, superseded by release-1.1 once the Liberty models marked their estimate pins: make signoff from a clean clone, signoff run --release: SIGNOFF PASS (31 passed, record, rebuilt and faults included); own checks, four-state bench, model check and routed-netlist equivalence passed; DEF equal to route-09; 32 min"
release-1.1,2026-12-20,b240444,signoff,0.063,0.000,0.009,0,0,8145,"make signoff from a clean clone, signoff run --release: SIGNOFF PASS (31 passed, record, rebuilt and faults included); own checks, four-state bench, model check and routed-netlist equivalence passed; DEF equal to route-09; Liberty pins through register files marked as estimates; 26 min"
eco-02,2026-12-20,b5d5ffc,final,0.060,0.000,0.011,,0,,"first functional ECO in a separate build: 203 copied cone cells read the pick's nets directly; setup SS -132.5 ps (TNS -8.1 ns) before the timing round, which resized 430 cells and added 1063 (823 hold buffers)"
eco-03,2026-12-20,74ebc37,final,0.058,0.000,0.009,,0,,"171 isolation buffers: setup SS -28.9 ps before the timing round; hold margin 10 or 9 ps padded 821 or 764 buffers, -0.01 ps none (21 resized, 1 added); layout of signoff-eco-01"
signoff-eco-01,2026-12-20,74ebc37,signoff,,,,0,0,,"stopped: equiv (26 registers), gatesim (11 of 12 runs, port 0 sends on consecutive cycles), rtl, parasitics (46 nets of the new registers, unescaped names) and frozen (22 names matching no change) failed"
eco-04,2026-12-20,a068dfc,final,0.055,0.000,0.010,,0,,"layout nets taken by value and support: 199 copied, 180 isolation buffers, 72 swept; timing round 3 resized; routed netlist equivalent to the patched RTL"
signoff-eco-02,2026-12-20,a068dfc,signoff,0.063,0.000,0.009,0,0,8176,"SIGNOFF FAIL vmu_eco, 30 passed: electrical port_buffers (ring_in_data[0,1,4] and ring_rst_n read by copied gates without a buffer)"
eco-05,2026-12-20,93b7baf,final,0.058,0.000,0.010,,0,8176,"release 1.2 layout: inputs read through the port buffers, 199 copied, 184 isolation buffers, 8 terms, 11 flops, 72 swept; timing round 2 resized, 6 nets; pick loop +131.8 ps (release 1.1 +229.2)"
signoff-eco-03,2026-12-20,93b7baf,signoff,0.063,0.000,0.009,0,0,8176,"eco-05 layout, whole run with --record: SIGNOFF PASS vmu_eco (31 passed); 402 cells added, 72 removed, 2 resized, 0 moved, 909 nets rerouted; own checks pass on the layout (scan 24 chains of 454 to 459, BIST, reset, bench, modes, floorplan 57.3%, targets)"
release-1.2,2026-12-20,4242b92,signoff,0.063,0.000,0.009,0,0,8176,"make signoff from a clean clone: SIGNOFF PASS vmu (31 passed) and SIGNOFF PASS vmu_eco (32 passed, record, rebuilt, frozen, goals and faults included), both under --release; own checks, model check and routed-netlist equivalence passed on both layouts; DEFs equal to route-09 and eco-05; 48 min"
first-timing-900,2026-12-20,4665d23,timing,-0.081,,,,,8176,"release 1.2's routed layout (eco-05) timed at 1.111 ns in four modes: 682 setup endpoints under 0 at SS in func, capture and bist (carry chains -80.9, issue pick loop -79.0, south inputs -68.5, head latency -62.9, credit return -10.9 ps); no hold miss"
grade-01,2026-12-20,d3f7922,cts,-0.268,,,,,,"grade's synthesis read no clock (constraints' parent folder outside the reader's sandbox): built for area, 38,396 cells; global placement -690 ps, after the tree -268 ps; stopped"
grade-02,2026-12-20,68721bd,final,0.028,0.000,0.010,0,0,8145,"grade at 1.111 ns, RVT LVT SLVT: 51,493 cells, 57.1% routed, SLVT 7.96%, hold buffers 4.55%; timing-model check failed (st_valid setup 11.4 ps optimistic: model writer drops FAx1 CON to SN)"
signoff-900-01,2026-12-20,68721bd,signoff,0.039,0.000,0.009,0,0,8145,"grade-02 layout: SIGNOFF FAIL vmu_900 (23 passed): power and ir (workload named without its period), faults (ring_guard_removed caught by a listed run), coverage, mutants and gatesim on the two listed bench runs"
grade-03,2026-12-20,0e00da4,final,0.010,0.000,0.010,0,0,8160,"grade with FAx1 barred: 52,392 cells, 54.7% placed, 57.2% routed, SLVT 3.05%, hold buffers 4.37%; every own check passes, timing-model check within 0.9 ps"
signoff-900-02,2026-12-20,0e00da4,signoff,0.015,0.000,0.010,0,0,8160,"grade-03 layout, whole run with --record: SIGNOFF OPEN vmu_900 (26 passed; open: bench, coverage, mutants, gatesim on the locked bench's two runs timed for 1.25 ns); latency 226, skew 26 ps; 44.5 mW; IR 2.08%"
release-1.3,2026-12-21,1abb158,signoff,0.015,0.000,0.010,0,0,8160,"make signoff from a clean clone: SIGNOFF PASS vmu (31) and vmu_eco (32), SIGNOFF FAIL vmu_900 under --release only on the listed bench items (27 passed; bench, coverage, mutants, gatesim); all three DEFs equal to route-09, eco-05 and grade-03; every own check passed on all three layouts; 71 min"
bench-periods,2026-12-21,c132f0e,function,,,,,,,"bench derives the resets window and BIST captures from the clock periods: vmu_900 bench 12 of 12 runs, gatesim 24 of 24, coverage 98.7%/94.1%, mutants 29/30 and 19/20, faults 8 of 8; vmu and vmu_eco unchanged at 1.25 ns (same checked lines), ready_one_edge_early and bist_done_early caught at both periods"
release-1.3.1,2026-12-21,c132f0e,signoff,0.015,0.000,0.010,0,0,8160,"make signoff from a clean clone: SIGNOFF PASS vmu (31), vmu_eco (32) and vmu_900 (31; bench, gatesim, coverage and mutants pass at 1.111 ns) under --release; all three DEFs equal to route-09, eco-05 and grade-03; every own check passed on all three layouts; 81 min"
spare-01,2026-12-21,9564c2c,routed,,,,0,0,8296,"first spare plan on eco-05 (scripts of 9564c2c before the placement rule): 1,275 spares routed clean, utilization 57.9%; spare report failed: 1,565 cells beyond 13 um, worst 34.43 um under the load-queue register files; a second try stopped on DPL-0006 (19 spares off the site grid)"
spare-02,2026-12-21,9564c2c,routed,0.063,0.000,0.009,0,0,8296,"spare base: 100 groups, 28 points moved to the place nearest their cells, 1,212 fill cells out, 200 tie nets routed clean; every cell within 17.29 um of a group (12.14 um outside the load-queue channels); eco-05's timing, IR and power unchanged"
signoff-spare-01,2026-12-21,9564c2c,signoff,0.063,0.000,0.009,0,0,8296,"spare-02 under --release: 29 passed, only the record without a row; frozen placement, logic, ports, pins, pin order and outline against eco-05; IR 1.86%; 18 min"
signoff-spare-02,2026-12-21,3712843,signoff,,,,,,,"record run of the spare base, stopped by the machine running out of memory while two other runs shared it; run again alone as signoff-spare-03"
metal-01,2026-12-21,bada2a7,routed,0.0097,0.000,0.0095,0,0,8296,"cones as copied, no fanout bound, on spare-01's base: 80 spares; capture SS +9.7 ps (strobe inverter driving 7 spares, 126 ps)"
metal-02,2026-12-21,bada2a7,routed,,,,0,0,8296,"metal-01's mapping on spare-02's base: 80 spares, not timed; its routed netlist proved equal to the revision's RTL (own equivalence check, 3 min)"
metal-03,2026-12-21,bada2a7,routed,-0.0423,,0.0095,0,0,8296,"four loads a net: 86 spares; capture SS -42.3 ps on two x1 inverters in series on the credits strobe, 10 to 20 um apart"
metal-04,2026-12-21,bada2a7,routed,-0.0482,,,0,0,8296,"four loads, arrival times from the spare base in synthesis, latest gates placed first: 85 spares; capture SS -48.2 ps"
metal-05,2026-12-21,bada2a7,routed,-0.0347,,,0,0,8296,"eight loads, arrival times: 82 spares; capture SS -34.7 ps"
metal-06,2026-12-21,bada2a7,routed,-0.0286,,,0,0,8296,"as metal-05, AND or OR before a register on one AO22: 77 spares; capture SS -28.6 ps, strobe tapped at u_ring._0988_"
metal-07,2026-12-21,bada2a7,routed,0.0239,0.000,0.0095,0,0,8296,"revision: cones as copied, sixteen loads, AO22 merge, latest gates first on LVT: 75 spares in 14 groups, 277 pins moved, 193 nets routed again clean; capture SS +23.9 ps by the static timer (+37.2 in sign-off)"
signoff-metal-01,2026-12-21,bada2a7,signoff,0.037,0.000,0.009,0,0,8296,"metal-07 under --release: 30 passed, only the record without a row; frozen base layers, ports, pins, pin order, outline; goals 0 cells changed, 199 nets rerouted (at most 400); faults 3 of 3; 16 min"
signoff-metal-02,2026-12-21,3712843,signoff,0.037,0.000,0.009,0,0,8296,"record run of the revision: SIGNOFF PASS vmu_metal (31 passed), wrote its rows of runs/signoff.csv; 22 min beside other runs"
signoff-spare-03,2026-12-21,f18268c,signoff,0.063,0.000,0.009,0,0,8296,"record run of the spare base, alone: SIGNOFF PASS vmu_spare (30 passed), wrote its rows of runs/signoff.csv; 16 min"
release-1.4,2026-12-21,ed30498,signoff,0.037,0.000,0.009,0,0,8296,"make signoff from a clean clone: SIGNOFF PASS vmu (31), vmu_eco (32), vmu_900 (31), vmu_spare (31) and vmu_metal (32) under --release; DEFs equal to route-09, eco-05, grade-03, spare-02 and metal-07; every own check passed on all five layouts; 123 min"
d3to2-01,2026-12-21,1f6d548,detailed placement,0.0619,0.000,-0.0121,,,7700,"3:2 derivative, first placement: floorplan check pass at 54.1%, every north segment on M5, M7 and M3 at four tracks; ideal clocks, SS setup worst +61.9 ps, no setup endpoint under +30 ps; hold under +30 ps only in the classes the routed ECO repairs"
signoff-3to2-01,2026-12-21,6991b10,signoff,0.0487,0.000,0.0097,8,0,8205,"first routed layout of the derivative: 30 passed, frozen pin order failed on 105 pins (the revision's layout holds 20 M5 and M7 pairs out of list order, the derivative swapped 37 on their tracks); IR 1.97%"
d3to2-02,2026-12-21,62c46b6,routed,0.0544,0.000,0.0100,7,0,8185,"derivative with the revision's pin order and slots ordered by track: global route 7 tracks over, none along the north edge; 100 spare groups in the filler, 57.4% routed, hold buffers 4.62%, every cell within 17.07 um of a group"
signoff-3to2-02,2026-12-21,626c97c,signoff,0.0596,0.000,0.0096,7,0,8185,"record run of the derivative: SIGNOFF PASS vmu_3to2 (31 passed), wrote its rows of runs/signoff.csv; IR 1.96%, 39.6 mW; every own check passed; 19 min"
release-1.5,2026-12-21,c93bf43,signoff,0.0596,0.000,0.0096,7,0,8185,"make signoff from a clean clone: SIGNOFF PASS vmu (31), vmu_eco (32), vmu_900 (31), vmu_spare (31), vmu_metal (32) and vmu_3to2 (32) under --release; DEFs equal to route-09, eco-05, grade-03, spare-02, metal-07 and d3to2-02; own checks passed on all six layouts, the derivative's equivalence proof after the lockup rule fix (2a7c44f, rerun at 06fc63f); 152 min"
lp-baseline,2026-12-21,b72ce30,routed,,,,,0,,"metal-07 rebuilt bit for bit (DEF md5 c4e46119), sign-off power check only: 39.949 mW, 10.863 mW of it in standard cells; 2,271 ungated registers on clk take 2.508 of the 4.427 mW of register power; power table by class, unit and clock gate"
lp-01,2026-12-21,2d027ea,routed,0.0457,0.000,0.0107,,0,,"working tree: clock-gate patch version 1 (99 gates), released settings; 39.133 mW, registers -1.022 and clock tree +0.187 mW against metal-07; power check only"
lp-02,2026-12-21,2d027ea,routed,0.0483,0.000,0.0027,,0,,"working tree: as lp-01 with synthesis late derate 1.05; 38.853 mW, other logic +0.012 and clock tree -0.299 mW against lp-01, a placement effect; power check only"
lp-03,2026-12-21,2d027ea,routed,0.0539,0.000,0.0101,,0,,"working tree: patch version 2 (drain lanes), skew limit 30 ps; 39.080 mW, 1,334 clock buffers, clock tree 2.666 mW; power check only"
lp-03s,2026-12-21,2d027ea,routed,0.0490,0.000,0.0101,,0,,"working tree: lp-03's placement, tree at -max_skew 40; 38.629 mW (-0.452 against lp-03), clock tree 2.291 mW in 834 cells; 50 ps failed the register-file clock check; power check only"
lp-04a,2026-12-21,2d027ea,routed,0.0698,0.000,0.0098,,0,,"working tree: patch version 3 (register-file collars), derate 1.10, skew 40 ps; 38.299 mW, collar registers 0.000 mW; 4,724 ECO hold buffers; power check only"
lp-04b,2026-12-21,2d027ea,routed,0.0540,0.000,0.0133,,0,,"working tree: lp-04a's placement with SCAN_REORDER=1; 38.293 mW (-0.006), scan-input hold buffers 1,914 to 430, ECO hold buffers 3,382, setup before the ECO +45.1 ps against +69.7; power check only"
lp-05a,2026-12-21,2d027ea,routed,0.0575,0.000,0.0100,,0,,"working tree: as lp-04a with synthesis late derate 1.05; 38.455 mW (+0.156 against lp-04a), other logic +0.120 mW; power check only"
lp-05b,2026-12-21,2d027ea,routed,0.0518,0.000,0.0118,,0,,"working tree: lp-05a's placement with SCAN_REORDER=1; 38.454 mW (-0.001), scan-input hold buffers 2,278 to 414, ECO hold buffers 2,792; power check only"
lp-06,2026-12-21,d44b22e,routed,0.0535,0.000,0.0103,,0,,"make lp-final with the committed settings (DEF md5 f4c85f29): 38.298 mW (lp-06-power); routed netlist hung in the four-state bench (test=workload, watchdog at cycle 5731, collar registers unknown behind their gates); sign-off stopped after routing"
lp-07,2026-12-21,473bbe8,routed,0.0636,0.000,0.0100,,0,8385,"final layout: collar and memory request gates also open in reset; DEF md5 b2301187; 38.164 mW (lp-07-power), 1.785 mW under metal-07; 727 clock buffers, skew 35.8 ps; ECO resized 15 cells, 4,761 hold buffers"
signoff-lp-01,2026-12-21,339678d,signoff,0.0686,0.000,0.0095,,0,8385,"make signoff-lp SIGNOFF_FLAGS=--record on lp-07: SIGNOFF PASS vmu_lp (31 passed), record written (20 rows of runs/signoff.csv); faults 12 of 12, the collar fault by the own BIST check; IR 1.76%, 38.164 mW; own checks all passed, equivalence proof included; 43 min"
lp-08a,2026-12-21,b788b64,routed,0.0550,0.000,0.0100,,0,,"working tree: lp-07's settings with placement priced by the workload's port activity (lp-power-test-vcd), seed 1; DEF md5 1c3111f1; 38.352 mW (+0.188 against lp-07), clock tree +127 buffers +0.210 mW, routed wire 417,610 um; power check only"
lp-08b,2026-12-21,b788b64,routed,0.0604,0.000,0.0104,,0,,"working tree: lp-07's settings, second draw of the global placer (seed 2), no power test; DEF md5 5bb50421; 38.258 mW (+0.094 against lp-07); power check only"
lp-08c,2026-12-21,b788b64,routed,0.0567,0.000,0.0104,,0,,"working tree: as lp-08a with the registers' clock pins priced (price 1); DEF md5 76333eb1, rebuilt bit for bit by the committed LAYOUT_POWER_TEST variables; 38.214 mW (+0.050 against lp-07), routed wire 412,485 um; power check only"
lp-08d,2026-12-21,b788b64,routed,0.0568,0.000,0.0101,,0,,"working tree: as lp-08c on seed 2; DEF md5 6d5eb0a9; 38.343 mW (+0.085 against lp-08b); placement priced by power rejected; power check only"
release-1.6,2026-12-21,b788b64,signoff,0.0686,0.000,0.0095,,0,8385,"make signoff from a clean clone: SIGNOFF PASS vmu (31), vmu_eco (32), vmu_900 (31), vmu_spare (31), vmu_metal (32), vmu_3to2 (32) and vmu_lp (32) under --release; DEFs equal to route-09, eco-05, grade-03, spare-02, metal-07, d3to2-02 and lp-07; own checks passed on all seven layouts; figures are vmu_lp's; 295 min on a machine shared with run lp-08 and a CI dry run"
rf64-01,2026-12-21,c37dcc1,routed,0.0539,0.000,0.0105,24,0,8435,"one-register-file derivative, first layout: 209.52 x 104.76 um die from the outline derivation (388 rows), placed 53.9%, global route 24 tracks over on 23 edges, routed 57.1%, 4,999 ECO hold buffers, spares within 17.04 um at a spare-plan clearance of 0.5 um (33.6 um at 1 um); DEF md5 232054f4; its hand-off model failed the model check (signoff-rf64-01)"
signoff-rf64-01,2026-12-21,bf0a751,signoff,,,,,0,8435,"sign-off of rf64-01 stopped after 31 minutes: 25 checks passed, frozen could not read lp-07's 32 x 46 register files (views added to the configuration), IR 2.01% VDD at g_bank[0]'s register file and 1.60% VSS; own checks passed but the timing model check (store_data setup 13 ps optimistic: the model writer leaves out FAx1's CON to SN arc); no record rows"
rf64-02,2026-12-22,c5601f7,routed,0.0469,0.000,0.0100,1,0,8531,"one-register-file derivative synthesized without FAx1 (41,790 cells): placed 54.3%, global route 1 track over, routed 57.6%, 4,571 ECO hold buffers (4.18%), 7 lockup latches, spares within 16.79 um; base DEF bee4681d, final DEF md5 13c999ab, the same in a trial folder and in build/flowrf64"
signoff-rf64-02,2026-12-22,47d99e4,signoff,0.0618,0.000,0.0093,,0,8531,"make signoff-rf64 SIGNOFF_FLAGS=--record on rf64-02: 30 checks passed, faults 16 of 22 with six copies out of disk, then --only faults 22 of 22; power 46.563 mW (37.070 in the register files), IR 2.01% VDD / 1.70% VSS, clock skew 34.0 ps, wire 422,035 um; every own check passed (timing model 56 of 56 figures)"
signoff-rf64-03,2026-12-22,ac9162d,signoff,0.0618,0.000,0.0093,,0,8531,"signoff run signoff/vmu_rf64.toml --release on rf64-02: SIGNOFF PASS vmu_rf64, 32 passed, faults 22 of 22, record 23 of 23; 38 minutes; the derivative alone, not the release run"
metal2-01,2026-12-22,,routed,-0.5034,,0.0089,,0,8296,"metal-only trial of the first form of the core-domain fixes on metal-07 (scripts not kept): 30 spares, 103 pin moves, 81 nets rerouted, no router violation; sign-off timing: output setup -503.4 ps at SS to mreq_valid[1] from one spare NAND2 driving 13 port gates, 13 slew violations up to 690 ps; not adopted"
metal2-02,2026-12-22,,routed,-0.4789,,0.0089,,0,8296,"metal2-01 with the port gates on the hold and scan mode alone and a spare buffer for every four loads: 22 spares, 88 pin moves, 80 nets rerouted; output setup -478.9 ps at SS to mreq_valid[6], 17 slew violations up to 485 ps; not adopted, the 800 MHz part laid out anew (fix800-01)"
fix800-01,2026-12-22,f9bc02c,routed,0.0557,0.000,0.0096,38,0,8215,"800 MHz part of release 1.8: the metal revision's sources with the core-domain fixes through the released flow and settings, spares in the routed filler; 39,633 cells synthesized, global route ends with 38 over, ECO 4,186 hold buffers, routed 57.5%, 5 lockup latches, base DEF dd91a1c9, final DEF md5 427863da; about 10 minutes at four threads"
rf64-03,2026-12-22,157ab72,routed,0.0643,0.000,0.0099,5,0,8564,"one-register-file derivative with the core-domain fixes: 41,752 cells synthesized, global route ends with 5 over, ECO 5,220 hold buffers (4.79%), routed 57.7%, 5 lockup latches, spares within 17.00 um; base DEF bb179a92, final DEF md5 a8587a4c"
signoff-fix800-01,2026-12-22,2b73bce,signoff,0.0592,0.000,0.0092,,0,8215,"make signoff-fix800 SIGNOFF_FLAGS='--record -j 6': SIGNOFF PASS vmu_800, 31 passed, faults 5 of 5; power 39.952 mW, IR 1.81% VDD / 1.49% VSS, clock skew 27.7 ps, wire 397,402 um, mutants 29 of 30 and 19 of 20; every own check passed, the scan exit included"
signoff-rf64-04,2026-12-22,2b73bce,signoff,0.0691,0.000,0.0094,,0,8564,"make signoff-rf64 SIGNOFF_FLAGS='--record -j 6' on rf64-03: SIGNOFF PASS vmu_rf64, 31 passed, faults 24 of 24; power 46.598 mW (37.074 in the register files), IR 2.00% VDD / 1.64% VSS, clock skew 30.2 ps, wire 421,048 um; every own check passed, the scan exit included"
signoff-fix800-02,2026-12-22,b78734d,signoff,0.0592,0.000,0.0092,,0,8215,"signoff run signoff/vmu_800.toml --release -j 6 on fix800-01: SIGNOFF PASS vmu_800, 32 passed, faults 5 of 5, record 22 of 22; the part alone, not the release run"
signoff-rf64-05,2026-12-22,b78734d,signoff,0.0691,0.000,0.0094,,0,8564,"signoff run signoff/vmu_rf64.toml --release -j 6 on rf64-03: SIGNOFF PASS vmu_rf64, 32 passed, faults 24 of 24, record 23 of 23; the derivative alone, not the release run"
