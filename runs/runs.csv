run,date,commit,stage,wns_ps,tns_ps,worst_hold_ps,gr_overflow,drc,cell_area_um2,note
gr-stock,2026-12-20,ee95472+,global route,10.9,0,10.0,4,,7910,stock layer adjustment and repair on global routes; readiness check stops on overflow (route-overflow)
gr-iterations,2026-12-20,ee95472+,global route,,,,4,,7910,100 congestion iterations; router stops after 6 rounds (route-overflow)
gr-mux-padding,2026-12-20,ee95472+,global route,,,,5,,7910,one site of padding on OA332 before global route (route-overflow)
gr-upper-layers,2026-12-20,ee95472+,global route,,,,5,,7902,adjustment 0.15 on M4 and M6 (route-overflow)
gr-full-reroute,2026-12-20,ee95472+,global route,,,,1,,7902,full route of the repaired netlist in the readiness hook (route-overflow)
gr-local-padding,2026-12-20,ee95472+,global route,,,,2,,7902,cells around each edge padded for up to three rounds (route-overflow)
run-a,2026-12-20,ee95472+,sign-off,22.6,0,5.1,0,0,7823,no repair on global routes; first whole sign-off (first-signoff)
run-b,2026-12-20,ee95472+,global route,,,,2,,7824,hold from the reset ports repaired behind the tree; overflow back at density 0.62 (reset-hold)
run-c,2026-12-20,ee95472+,partial sign-off,23.1,0,3.7,0,0,7825,placement density 0.55; slack electrical clocks and routing pass (reset-hold)
run-d,2026-12-20,6503645+,partial sign-off,35.9,0,4.1,0,0,7853,new synthesized netlist with the settings of run-c; slack electrical routing drc and lvs pass; insertion 268.0 ps (reset-hold)
run-e,2026-12-20,3721a70,sign-off,35.9,0,4.1,0,0,7751,whole sign-off of the layout of run-d built from committed files; SIGNOFF PASS with 28 checks; recorded in signoff.csv (signoff-pass)
ci-place,2026-12-20,598506b,placement,-16.1,-28.1,,,,,CI flow on a fresh clone: synthesis and placement at SS before the tree; worst path the BUSY_CYCLES counter (signoff-pass)
run-f,2026-12-20,54e0f94,sign-off,35.9,0,4.1,0,0,7751,make signoff from a clean checkout: byte-identical DEF and netlist to run-e; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass (signoff-pass)
run-g,2026-12-20,a242d26+,partial sign-off,31.8,0,5.9,0,,,scan chains reordered by clock net after the tree; tree's repair adds 614 hold buffers instead of 3324; slack and electrical pass (hold-buffers)
run-h,2026-12-20,a242d26+,partial sign-off,31.8,0,7.0,0,,,first ECO stage on the routed database: both corners in one session and functional mode only; 32 hold buffers (routed-eco)
run-j,2026-12-20,a242d26+,partial sign-off,31.8,0,6.4,0,,,ECO stage in each mode with both corners and a 13 ps margin; 268 hold buffers; port budgets counted from a reference that suits both corners (routed-eco)
run-k,2026-12-20,a242d26+,partial sign-off,31.8,0,8.7,0,,,ECO stage with one mode and one corner per step and the 10 ps margin; 133 hold buffers (routed-eco)
run-l,2026-12-20,d63205a,sign-off,31.8,0,8.7,0,0,7553,whole sign-off with --record of the run-k layout built from committed files; SIGNOFF PASS with 28 checks; 747 hold buffers in all (hold-buffers)
run-m,2026-12-20,5b71835,sign-off,31.8,0,8.7,0,0,7553,make signoff from a clean checkout of the release candidate: byte-identical synthesized and final netlists and DEF to run-l; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass; GDS differs from run-l in header dates only (release)
gate-icgx1,2026-12-20,f1330c2+,global route,2.4,,10.0,1,,,bank clock gates of the wrapper (RVT ICGx1) hung at leaf depth; banks clocked at 437 ps at SS; tree repair adds 5101 hold buffers; one M2 edge over at the read crossbar (power-recovery)
gate-icgx5,2026-12-20,f1330c2+,global route,17.8,,10.1,3,,,bank gates sized to ICGx5 in LVT; 839 hold buffers; three M3 and M7 edges over at the read crossbar (power-recovery)
gate-layers-unapplied,2026-12-20,f1330c2+,global route,,,,3,,,M3 adjustment 0.2 left the route unchanged: the adjustments are set at the floorplan and its stamp did not hash them (power-recovery)
run-n,2026-12-20,2608c30+,partial sign-off,27.2,0,6.9,0,,,bank gates; M3 0.2 and M7 0.15 from the floorplan; ECO moves 12110 cells to RVT; power 54.67 mW; slack electrical clocks power ir pass (power-recovery)
run-o,2026-12-20,20672ce,partial sign-off,30.3,0,8.0,0,,,W words and write history gated by their valid bits; power 49.49 mW; 2397 hold buffers (power-recovery)
run-p,2026-12-20,20672ce,sign-off,30.3,0,8.0,0,0,7662,whole sign-off with --record of the run-o layout; SIGNOFF PASS with 28 checks (power-recovery)
hang-one-level,2026-12-20,20672ce+,ECO,28.2,,10.1,0,,,bank gates hung one level above the nearest leaf; bank hold buffers 1481 to 1000 (power-recovery)
hang-two-levels,2026-12-20,c37487a,partial sign-off,30.3,0,9.7,0,,,bank gates hung two levels above the nearest leaf; 552 bank and 1463 hold buffers in all; power 49.46 mW (power-recovery)
run-q,2026-12-20,c37487a,sign-off,30.3,0,9.7,0,0,7604,whole sign-off with --record of the final release-1.1 layout; SIGNOFF PASS with 28 checks; power 49.46 mW; own checks and hand-off views pass (power-recovery)
run-r,2026-12-20,d9310fc,sign-off,30.3,0,9.7,0,0,7604,make signoff from a clean checkout of the release-1.1 candidate: byte-identical netlists DEF SPEF and views to run-q; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass (release-1.1)
run-s,2026-12-20,d9310fc,sign-off,30.3,0,9.7,0,0,7604,signoff run --release on the candidate's checkout; SIGNOFF PASS with 29 checks (release-1.1)
drc-draws,2026-12-21,c37487a,drc,,,,,0,,drc check alone with seeds 1 to 21 and 101 to 113 on the final layout; with run-q 219 of 270 windows checked (81.1%); every run passed (drc-windows)
c1,2026-12-21,f6dd8ba,partial sign-off,25.2,0,9.1,0,,,compact outline: first layout with the release-1.1 flow at density 0.65; slack electrical clocks power and IR pass; 929 hold buffers; IR 1.58% (compact-outline)
gr-x1,2026-12-21,b02ea70+,global route,,,,28,,,compact outline: each write crossbar slice in a region at its bank's channel; wire length 612161 um against 497707 (compact-outline)
gr-x2,2026-12-21,b02ea70+,global route,,,,1,,,compact outline: the slices of each bank row in one strip along the row; wire length 586267 um (compact-outline)
gr-x3,2026-12-21,b02ea70+,global route,,,,3,,,compact outline: density 0.60; wire length 509729 um (compact-outline)
gr-x4,2026-12-21,b02ea70+,global route,22.1,,,0,,,compact outline: density 0.70; wire length 491198 um; taken (compact-outline)
gr-x5,2026-12-21,b02ea70+,global route,-50.4,,,0,,,compact outline: bank gates placed beside their tap drivers; 1237 bank hold buffers after the tree; gate stops the flow (bank-clock-taps)
gr-x6,2026-12-21,b02ea70+,global route,,,,2,,,compact outline: density 0.75 with gates beside their tap drivers; tightest gcell 114% (compact-outline)
gr-x7,2026-12-21,b02ea70+,global route,7.5,,,0,,,compact outline: density 0.70 and a clock buffer of each bank gate beside its tap driver; 630 hold buffers after the tree (bank-clock-taps)
taps-direct,2026-12-21,b02ea70+,final,22.1,0,10.0,0,,,block (the flow's own figures): bank gates wired to taps chosen by timing; every register 7 ps later at FF; ECO padded 501 port endpoints; 1495 hold buffers (bank-clock-taps)
b2,2026-12-21,b02ea70+,partial sign-off,32.1,0,8.1,0,,,block: gates fed by their own buffer at the tap; hold target the margin alone; worst hold at banks 4 and 5 (bank-clock-taps)
c2,2026-12-21,b02ea70+,partial sign-off,22.2,0,10.0,0,,,compact outline: as b2 at density 0.70 (bank-clock-taps)
b3,2026-12-21,b02ea70+,partial sign-off,23.7,0,11.3,0,,,block: hold target the margin plus 10 ps and ECO margin 11 ps; bank class 29 hold buffers (bank-clock-taps)
c3,2026-12-21,b02ea70+,partial sign-off,33.8,0,8.4,0,,,compact outline: as b3; hold 8.4 ps at ld_tdata inputs and 14 pins over the slew limit; FAIL electrical (bank-clock-taps)
c4,2026-12-21,b02ea70+,partial sign-off,33.8,0,9.8,0,,,compact outline: ECO reads the constraints on extracted wires; 10 pins over the slew limit on the scan enable tree; FAIL electrical (bank-clock-taps)
b4,2026-12-21,b02ea70+,partial sign-off,23.7,0,10.6,0,,,block: as c4 (bank-clock-taps)
c5,2026-12-21,9d4a936,sign-off,33.8,0,11.4,0,0,7536,compact outline: whole sign-off; FAIL electrical (scan enable tree slew) and record (no row yet); 27 checks pass (compact-outline)
b5p,2026-12-21,9d4a936,partial sign-off,23.7,0,10.9,0,,,block: slack and electrical pass (bank-clock-taps)
c6,2026-12-21,25dddef,sign-off,28.7,0,11.3,0,0,7558,compact outline: whole sign-off with --record; SIGNOFF PASS with 28 checks; power 49.36 mW; IR 1.49%; die 20640 um2; own checks pass (compact-outline)
b6,2026-12-21,25dddef,sign-off,26.2,0,10.8,0,0,7576,block: whole sign-off with --record of the release-1.2 layout; SIGNOFF PASS with 28 checks; power 49.51 mW; IR 0.99%; own checks pass (bank-clock-taps)
rel12-c,2026-12-21,b1d06e1,sign-off,28.7,0,11.3,0,0,7558,compact outline: make -j8 signoff OUTLINE=compact from a clean checkout of the release-1.2 candidate; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass; netlist DEF SPEF and views equal c6 (compact-outline)
rel12-b,2026-12-21,b1d06e1,sign-off,26.2,0,10.8,0,0,7576,block: make -j8 signoff from the same clean checkout; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass; netlist DEF SPEF and views equal b6 (compact-outline)
rel12-cr,2026-12-21,b1d06e1,sign-off,28.7,0,11.3,0,0,7558,compact outline: signoff run --release on the candidate's checkout; SIGNOFF PASS with 29 checks (compact-outline)
rel12-br,2026-12-21,b1d06e1,sign-off,26.2,0,10.8,0,0,7576,block: signoff run --release on the candidate's checkout; SIGNOFF PASS with 29 checks (compact-outline)
drc-draws-12,2026-12-21,25dddef,drc,,,,,0,,drc check alone on both outlines: compact seeds 1-11 and 101-104 with c6 give 163 of 224 windows (72.8%); block seeds 1-10 and 101-104 with b6 give 189 of 270 (70.0%); every draw passed (drc-windows)
class-12,2026-12-21,25dddef,timing,-89.4,,,,,,block layout of release 1.2 timed at 833 ps by make stall-report-SS-func; issue -89.4 lanes -88.2 ports -59.6 crossbar -38.7 bank gate enables -29.5 (speed-grade)
fast-t1,2026-12-21,fe58894,global route,,,,1,,,fast grade with the 2% tap floor: banks 4-7 stay at their leaf; 1846 hold buffers after the tree with 1283 at the banks; gate stops on overflow (speed-grade)
fast-t2,2026-12-21,f2bf59b,global route,-9.5,,-1.2,0,,,fast grade with the tap floor at -6%: every bank reaches hold by its tap; 581 hold buffers after the tree and none at the banks (speed-grade)
fast-t2-eco,2026-12-21,f2bf59b,routed ECO,0.1,0,12.0,0,,,fast grade routed; ECO moves 10546 cells to RVT and pads 177 hold endpoints; 758 hold buffers (speed-grade)
fast-a1,2026-12-21,f2bf59b,sign-off,8.8,0,11.1,0,,,fast-t2 layout: signoff --only slack and electrical; both pass (speed-grade)
fast-s1,2026-12-21,f2bf59b,sign-off,,,,0,,,fast-t2 layout: whole sign-off fails power; the workload ran core_clk at 0.941 ns; stopped before DRC gate simulation and mutants (speed-grade)
fast-skew10,2026-12-21,f2bf59b,global route,13.3,,,1,,,fast grade with clock_tree_synthesis -max_skew 10: tree skew stays 20.5 ps; functional hold buffers 102 to 209; overflow; not taken (speed-grade)
fam-fast30,2026-12-21,f2bf59b+,global route,10.1,,-3.2,0,,,fast grade with clock gate families at 30 um: 7 gates moved; functional hold buffers after the tree 102 to 59 (speed-grade)
fam-block30,2026-12-21,f2bf59b+,routed ECO,20.0,0,12.0,0,,,block with gate families at 30 um: 12 gates moved; hold buffers 1177 to 903 with functional 367 to 192; layout equal to b7 (speed-grade)
fam-block50,2026-12-21,f2bf59b+,global route,11.7,,4.1,0,,,block with gate families at 50 um: 17 gates moved; functional hold buffers after the tree 438; not taken (speed-grade)
fam-compact30,2026-12-21,f2bf59b+,routed ECO,19.9,0,12.0,0,,,compact outline with gate families at 30 um: 14 gates moved; hold buffers 1108 to 938 with functional 459 to 298; layout equal to c7 (speed-grade)
fast-f2,2026-12-21,73fa7c6,sign-off,18.8,0,10.0,0,0,7598,fast grade: whole sign-off with --record; SIGNOFF PASS with 28 checks; power 56.18 mW against 70; IR 1.12%; 659 hold buffers; own checks and hand-off check pass (speed-grade)
b7,2026-12-21,73fa7c6,sign-off,26.6,0,10.9,0,0,7566,block with gate families: whole sign-off with --record; SIGNOFF PASS with 28 checks; power 49.53 mW; IR 0.99%; 903 hold buffers; own checks and hand-off check pass (speed-grade)
c7,2026-12-21,73fa7c6,sign-off,25.5,0,11.3,0,0,7524,compact outline with gate families: whole sign-off with --record; SIGNOFF PASS with 28 checks; power 49.28 mW; IR 1.49%; 938 hold buffers; own checks and hand-off check pass (speed-grade)
rel13-b,2026-12-21,2e8df7e,sign-off,26.6,0,10.9,0,0,7566,block: make -j8 signoff from a clean checkout of the release-1.3 candidate with an empty build folder; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass; views equal b7 and the GDS with dates zeroed (release notes)
rel13-c,2026-12-21,2e8df7e,sign-off,25.5,0,11.3,0,0,7524,compact outline: make -j8 signoff OUTLINE=compact from the same checkout; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass; views equal c7 and the GDS with dates zeroed (release notes)
rel13-f,2026-12-21,2e8df7e,sign-off,18.8,0,9.95,0,0,7598,fast grade: make -j8 signoff GRADE=fast from the same checkout; SIGNOFF PASS with 29 checks (record compared); own checks and hand-off views pass; LEF pins equal the block's; views equal fast-f2 and the GDS with dates zeroed (release notes)
rel13-br,2026-12-21,2e8df7e,sign-off,26.6,0,10.9,0,0,7566,block: signoff run --release on the candidate's checkout; SIGNOFF PASS with 29 checks (release notes)
rel13-fr,2026-12-21,2e8df7e,sign-off,18.8,0,9.95,0,0,7598,fast grade: signoff run --release on the candidate's checkout; SIGNOFF PASS with 29 checks (release notes)
rel13-cr,2026-12-21,2e8df7e,sign-off,25.5,0,11.3,0,0,7524,compact outline: signoff run --release on the candidate's checkout; SIGNOFF PASS with 29 checks (release notes)
rebuild-13,2026-12-21,1b8669a d694718 c24cb1b,rebuild,,,,,,,clean checkouts of v1.0 v1.1 and v1.2 built with make final handoff-netlist: each final netlist and SPEF equal its release's and each GDS equal with dates zeroed; no sign-off run (release notes)
drc-draws-13,2026-12-21,2e8df7e,drc,,,,,0,,drc check alone on the release runs' layouts: block seeds 1-12 with rel13-b give 182 of 270 windows (67.4%); grade seeds 1-13 with rel13-f 186 of 270 (68.9%); compact seeds 1-10 with rel13-c 144 of 224 (64.3%); every draw passed; 4 4 and 3 windows of the middle band left (drc-windows)
eco1-e1,2026-12-21,22efb68+,timing ECO,-26.7,,12.0,0,,,functional ECO 1 edit e1: RVT cells and shared saturate selects; -277.7 ps before the timing ECO which resized 125 start cells (functional-eco1)
eco1-e2,2026-12-21,22efb68+,timing ECO,4.2,0,12.0,0,,,edit e2: LVT and d_a ahead of the repair inverters; -28.0 ps before the timing ECO which resized 13 start cells and moved 85 cells to RVT (functional-eco1)
eco1-e3,2026-12-21,22efb68+,timing ECO,4.4,0,12.0,0,,,edit e3: products and an AO221 at each colour pin; -5.0 ps before the timing ECO which resized 5 start cells (functional-eco1)
eco1-e4,2026-12-21,33531a7,timing ECO,2.1,0,12.0,0,,,edit e4: the timing ECO holds every start cell; -5.7 ps before it; 604 cells added and none of the block's changed (functional-eco1)
eco1-w1,2026-12-21,6103120,sign-off,12.8,0,10.99,0,0,7634,functional ECO 1: whole sign-off --record of the e4 layout; SIGNOFF PASS with 29 checks; frozen 604 added 0 removed resized or moved (functional-eco1)
rel14-b,2026-12-21,5e8f2de,sign-off,26.6,0,10.9,0,0,7566,block: make -j8 signoff from a clean checkout; SIGNOFF PASS with 28 checks (lock not applicable there) and every own check; views equal release 1.3 (release notes)
rel14-c,2026-12-21,5e8f2de,sign-off,25.5,0,11.3,0,0,7524,compact outline: make -j8 signoff OUTLINE=compact from the same checkout; SIGNOFF PASS with 28 checks and every own check; views equal release 1.3 (release notes)
rel14-f,2026-12-21,5e8f2de,sign-off,18.8,0,9.95,0,0,7598,fast grade: make -j8 signoff GRADE=fast from the same checkout; SIGNOFF PASS with 28 checks and every own check; views equal release 1.3 (release notes)
rel14-e,2026-12-21,5e8f2de,sign-off,12.8,0,10.99,0,0,7634,functional ECO 1: make -j8 signoff ECO=eco1 from the same checkout; SIGNOFF PASS with 29 checks and every own check; layout equal to eco1-w1 (release notes)
rel14-er,2026-12-21,5e8f2de,sign-off,12.8,0,10.99,0,0,7634,functional ECO 1: signoff run --release on the same checkout; SIGNOFF PASS with 29 checks and nothing open (release notes)
rel14-lock,2026-12-21,5e8f2de,lock,,,,,,,signoff run --only lock of all four levels on a checkout beside the limits' folder; all pass (release notes)
drc-draws-14,2026-12-21,5e8f2de,drc,,,,,0,,drc check alone on the ECO layout of eco1-w1 (equal to rel14-e): seeds 1-14 with eco1-w1 give 185 of 270 windows (68.5%) and all 23 windows that hold the edit's cells; every draw passed; 3 windows of the middle band left (drc-windows)
trial-r1,2026-12-21,e07448a,clock tree,-19.1,,10.0,4,,,grade at 833 ps with code 14 as a plain select in stage R: lane 3's factor registers at -0.1 ps after the tree (make stage-report); the global route that followed left 4 edges over and the readiness check stopped (revision-b-trial)
trial-r2,2026-12-21,9f41769,global route,-10.1,,0.2,0,,,grade at 833 ps with the saturate carry flop: factor registers at least +29.8 ps; carry and flags +10.9 ps; B1 +29.5 ps after the tree; chosen (revision-b-trial)
rb14,2026-12-21,8231990,final,,,,,,,release 1.4's ECO level rebuilt at its commit (make final ECO=eco1): final netlist; DEF and SPEF byte for byte equal to release 1.4's and GDS equal with dates zeroed (release notes)
b-nospare,2026-12-21,09a7dc2,global route,,,,1,,,block with the carry flop and no spare cells: one M3 edge one track over in the middle band; readiness check stopped (revision-b-closure)
b1,2026-12-21,6acb03a,final,19.0,,-1.9,0,,,block with spare cells; figures at global route; sign-off slack and electrical pass (revision-b-closure)
f1,2026-12-21,6acb03a,final,-12.5,,4.1,0,,,grade with spare cells; sign-off electrical failed on 29 clock gate SE pins (0.585 ns) and on frag_valid without a port buffer (revision-b-closure)
c1,2026-12-21,6acb03a,global route,,,,1,,,compact outline with spare cells: one M4 edge one track over in the write crossbar; readiness check stopped (revision-b-closure)
b2,2026-12-21,8634310,final,27.2,,4.8,0,,,port buffers held after the tree; scan enable sinks taken through buffers; M4 keeps back 10% (revision-b-closure)
f2,2026-12-21,8634310,final,7.9,,1.7,0,,,as b2 on the grade (revision-b-closure)
c2,2026-12-21,8634310,global route,,,,3,,,as b2 on the compact outline: two M5 edges and one M3 edge one track over; readiness check stopped (revision-b-closure)
b3,2026-12-21,ae1aaf4,sign-off,32.8,0,11.5,0,0,7721,scan enable sinks taken through inverter pairs; M5 keeps back 15%; whole sign-off: 28 checks pass and record fails against release 1.3's figures (revision-b-closure)
f3,2026-12-21,ae1aaf4,final,10.6,,5.1,0,,,as b3 on the grade; sign-off electrical failed on 5 pins of the scan enable tree's first level (0.345 ns) behind one repair buffer on the port net (revision-b-closure)
c3,2026-12-21,ae1aaf4,final,14.6,,-1.0,0,,,as b3 on the compact outline; sign-off slack and electrical pass (revision-b-closure)
b4,2026-12-21,567cc03,sign-off,30.4,0,9.36,0,0,7692,scan enable tree closed over groups of six; whole sign-off --record: SIGNOFF PASS with 28 checks; own checks pass (revision-b-closure)
c4,2026-12-21,567cc03,sign-off,35.4,0,10.67,0,0,7673,as b4 on the compact outline; whole sign-off --record: SIGNOFF PASS with 28 checks; own checks pass (revision-b-closure)
f4,2026-12-21,567cc03,sign-off,12.4,0,10.51,0,0,7807,as b4 on the grade; whole sign-off --record: SIGNOFF PASS with 28 checks; own checks pass (revision-b-closure)
b4-slack,2026-12-21,567cc03,sign-off,30.4,0,9.36,0,,,signoff run --only slack on the layout of b4: the same 14 slack figures and byte-identical setup and hold reports as the whole run (revision-b-closure)
ci15,2026-12-21,0c2c684,placement,,,,,,,CI (.ci/run) on a fresh clone with an empty home folder: 19 of 19 steps passed in 8.8 min
b5,2026-12-21,a7d3c26,sign-off,30.4,0,11.88,0,0,7725,timing ECO pads hold to 16 ps; whole sign-off --record: SIGNOFF PASS with 28 checks; own checks pass; released layout (revision-b-closure)
c5,2026-12-21,a7d3c26,sign-off,35.5,0,14.62,0,0,7738,as b5 on the compact outline; SIGNOFF PASS with 28 checks; own checks pass; released layout (revision-b-closure)
f5,2026-12-21,a7d3c26,sign-off,12.5,0,13.85,0,0,7871,as b5 on the grade; SIGNOFF PASS with 28 checks; own checks pass; released layout (revision-b-closure)
extraction-b4,2026-12-21,567cc03,sign-off,30.4,,9.36,,,,router's SPEF against sign-off's extraction on the block of b4: flow setup pessimistic by 1.5 to 11.2 ps on the worst endpoints; hold at FF optimistic by up to 5.0 ps on bank write data (extraction-comparison)
ci16,2026-12-21,c35785f,placement,,,,,,,CI (.ci/run) on a fresh clone of the release candidate with an empty home folder: 19 of 19 steps passed in 9.5 min
rel15-lock,2026-12-21,c35785f,lock,,,,,,,signoff run --only lock of the three levels on a checkout beside the limits' folder; all pass (release notes)
rel15-b,2026-12-21,c35785f,sign-off,30.4,0,11.88,0,0,7725,release: make -j8 signoff from a clean checkout with an empty build folder; SIGNOFF PASS with 28 checks and every own check; layout equal to b5 (release notes)
rel15-c,2026-12-22,c35785f,sign-off,35.5,0,14.62,0,0,7738,release: make -j8 signoff OUTLINE=compact on the same checkout after a full disk stopped its first run; SIGNOFF PASS with 28 checks and every own check; layout equal to c5 (release notes)
rel15-f,2026-12-22,c35785f,sign-off,12.5,0,13.85,0,0,7871,release: make -j8 signoff GRADE=fast on the same checkout; SIGNOFF PASS with 28 checks and every own check; layout equal to f5 (release notes)
rel15-br,2026-12-22,c35785f,sign-off,30.4,0,11.88,0,0,7725,release: signoff run --release of the block on the same checkout; SIGNOFF PASS with 28 checks and nothing open (release notes)
rel15-cr,2026-12-22,c35785f,sign-off,35.5,0,14.62,0,0,7738,release: signoff run --release of the compact outline; SIGNOFF PASS with 28 checks and nothing open (release notes)
drc-draws-15,2026-12-22,a7d3c26,drc,,,,,0,,drc check alone on the layouts of b5 c5 and f5 at seeds 2 to 5: with each whole run 140 of 270 (block) 120 of 224 (compact) and 143 of 270 (grade) windows; every draw passed (drc-windows)
rel15-fr,2026-12-22,c35785f,sign-off,12.5,0,13.85,0,0,7871,release: signoff run --release of the grade; SIGNOFF PASS with 28 checks and nothing open (release notes)
grade-banks,2026-12-22,a7d3c26,clock tree,,,,,,,trace of the grade's banks 4 and 5 on f5's databases against release 1.3's grade: the tap next to their leaf is about 44 ps earlier (22 ps in release 1.3) and their setup at the leaf is -23.4 and -8.9 ps so the -50 ps floor keeps both gates on tap 0 (clock 315 ps at SS) and they take 112 and 189 hold buffers; fix described not built: judge each tap move on the bank and count the repair's recovery in the grade's floor (grade-banks)
e2-route-1,2026-12-22,dcb49d5+,eco routing,,,,,3,,metal-only ECO 2 routing session with branches anchored on the nearest old pin: 87 violations left of which 3 on new wiring (end-of-line on M2 by _10794_); session failed its own check (metal-eco2)
e2-route-2,2026-12-22,dcb49d5+,eco routing,,,,,6,,branches anchored on their drivers: 6 violations on new wiring all at set-apart pins of the address nets; violations at set-apart pins' places then counted as the session's own (metal-eco2)
e2-edit,2026-12-22,569c6d7,final,30.4,0,11.88,,0,7725,make final ECO=eco2: start digests equal release 1.5's; 17 spare gates in 4 clusters; 27 nets routed whole and 16 branches on M2-M3 with 0 violations on new wiring; final netlist d6358e1e DEF 6a2461db (metal-eco2)
e2-frozen,2026-12-22,569c6d7,sign-off,,,,,,,signoff --only frozen: 19 of 19 items; 0 cells added removed resized or moved; 43 nets rerouted; V3 to M9 unchanged (metal-eco2)
e2-s1,2026-12-22,569c6d7,sign-off,30.4,0,11.88,0,0,7725,whole sign-off of rop_blender_eco2 with --record: SIGNOFF PASS 29 checks; power 49.98 mW; IR 0.91/0.99%; coverage 100/100; mutants 30/30 and 20/20 (eco2-signoff)
e2-own,2026-12-22,569c6d7,own checks,,,,,,,make own-checks ECO=eco2: scan shift 10211 flops bit-exact; reset X check RTL and netlist pass; insertion 283.3 ps; SLVT 1.6%; utilization 53.97% at synthesis; 52120 placed cells (eco2-signoff)
drc16-e,2026-12-22,569c6d7,drc,,,,,0,,drc check alone on the ECO layout at seeds 2 to 9: with the whole run 168 of 270 windows checked including all 9 with the fix's cells and all 18 that its wiring crosses; every draw passed (eco2-signoff)
rel16-b,2026-12-22,0766414,sign-off,30.4,0,11.88,0,0,7725,release: make -j8 signoff of the block from a clean checkout beside the limits with an empty build folder; SIGNOFF PASS with 29 checks (lock and record compared) and every own check; every view equal to release 1.5's (release notes)
rel16-c,2026-12-22,0766414,sign-off,35.5,0,14.62,0,0,7738,release: make -j8 signoff OUTLINE=compact; SIGNOFF PASS with 29 checks and every own check; every view equal to release 1.5's (release notes)
rel16-f,2026-12-22,0766414,sign-off,12.5,0,13.85,0,0,7871,release: make -j8 signoff GRADE=fast; SIGNOFF PASS with 29 checks and every own check; every view equal to release 1.5's (release notes)
rel16-e,2026-12-22,0766414,sign-off,30.4,0,11.88,0,0,7725,release: make -j8 signoff ECO=eco2 with the earlier bench patch; start digests equal release 1.5's; SIGNOFF PASS with 30 checks and every own check; views equal e2-s1 (release notes)
rel16-br,2026-12-22,0766414,sign-off,30.4,0,11.88,0,0,7725,release: signoff run --release of the block; SIGNOFF PASS with 29 checks and nothing open (release notes)
rel16-er,2026-12-22,0766414,sign-off,30.4,0,11.88,0,0,7725,release: signoff run --release of the ECO level with the earlier bench patch; SIGNOFF PASS with 30 checks and nothing open (release notes)
rel16-cr,2026-12-22,0766414,sign-off,35.5,0,14.62,0,0,7738,release: signoff run --release of the compact outline; SIGNOFF PASS with 29 checks and nothing open (release notes)
rel16-fr,2026-12-22,0766414,sign-off,12.5,0,13.85,0,0,7871,release: signoff run --release of the grade; SIGNOFF PASS with 29 checks and nothing open (release notes)
rel16-e2,2026-12-22,d5e6ecf,sign-off,30.4,0,11.88,0,0,7725,release: make -j8 signoff ECO=eco2 with the final bench patch from a clean checkout; start digests equal release 1.5's; SIGNOFF PASS with 30 checks and every own check; coverage 100/100; mutants 30/30 and 20/20; views equal e2-s1 (release notes)
rel16-e2r,2026-12-22,d5e6ecf,sign-off,30.4,0,11.88,0,0,7725,release: signoff run --release of the ECO level with the final bench patch; SIGNOFF PASS with 30 checks and nothing open (release notes)
ci16,2026-12-22,4fb386d,ci,,,,,,,bash .ci/run on a fresh clone with an empty home folder: 22 passed 0 failed in 531 s including the ECO level's model tests bench and early check (release notes)
rc1-b,2026-12-22,a72b8ab+,final,23.1,0,5.86,0,0,7805,calibrated extraction in the ECO; setup margin 1.5 ps; hold margins 5 and 9.5 ps; 638 hold buffers (revision-c-closure)
rc1-c,2026-12-22,a72b8ab+,final,44.5,0,5.18,0,0,7775,as rc1-b with port margin 7.5 ps; 445 hold buffers; one global-route edge one track into the reserve (revision-c-closure)
rc1-f,2026-12-22,a72b8ab+,final,6.2,0,6.39,0,0,7824,as rc1-b with port margin 9 ps; 637 hold buffers; banks 4 and 5 off their leaf (revision-c-closure)
rc1-bs,2026-12-22,a72b8ab+,sign-off,24.6,0,6.49,,,,signoff --only slack electrical on rc1-b: both pass (revision-c-closure)
rc1-cs,2026-12-22,a72b8ab+,sign-off,45.5,0,5.26,,,,signoff --only slack electrical on rc1-c: electrical fails on one scan hop at 321 ps of slew (revision-c-closure)
rc1-fs,2026-12-22,a72b8ab+,sign-off,3.7,0,6.13,,,,signoff --only slack electrical on rc1-f: both pass; worst setup ld_tvalid read 2.5 ps lower than the flow (revision-c-closure)
rc1-agree,2026-12-22,a72b8ab+,extraction,,,,,,,make extraction-agreement on the rc1 layouts: setup optimism up to 5.52 ps under 60 ps of slack and hold up to 2.83 ps under 20 ps (extraction-agreement)
rc2-b,2026-12-22,a72b8ab+,final,32.2,0,6.04,0,0,,setup margin 6 ps; hold margins 6 and 12.5 ps; ECO slew limit 284 ps; 756 hold buffers (revision-c-closure)
rc2-c,2026-12-22,a72b8ab+,final,44.5,0,6.53,0,0,,as rc2-b with port margin 9 ps; 502 hold buffers (revision-c-closure)
rc2-f,2026-12-22,a72b8ab+,final,16.6,0,6.90,0,0,,as rc2-b with port margin 10.5 ps; 813 hold buffers of which 784 on ports; misses the aim of 659 (revision-c-closure)
rc3-b,2026-12-22,a5dddbc,final,32.2,0,6.04,0,0,7811,port margin 8.5 ps on every level; 649 hold buffers; one global-route edge one track into the reserve (revision-c-closure)
rc3-c,2026-12-22,a5dddbc,final,44.5,0,6.53,0,0,7770,476 hold buffers (revision-c-closure)
rc3-f,2026-12-22,a5dddbc,final,16.6,0,6.90,0,0,7841,625 hold buffers; one global-route edge one track into the reserve (revision-c-closure)
rc3-bs,2026-12-22,a5dddbc,sign-off,32.3,0,5.80,,,,signoff --only slack electrical on rc3-b: both pass (revision-c-closure)
rc3-cs,2026-12-22,a5dddbc,sign-off,45.6,0,6.62,,,,signoff --only slack electrical on rc3-c: both pass (revision-c-closure)
rc3-fs,2026-12-22,a5dddbc,sign-off,18.0,0,6.90,,,,signoff --only slack electrical on rc3-f: both pass (revision-c-closure)
rel17-b0,2026-12-22,a5dddbc,sign-off,32.3,0,5.80,0,0,7710,make signoff of the block from a clean checkout with an empty build folder: SIGNOFF FAIL on record alone (wire length 452856 against release 1.5's 439864) and the cell-count own check failed on 9 port buffers that no class knew; every other check and own check passed (revision-c-closure)
rec-b,2026-12-22,8d2640d,sign-off,32.3,0,5.80,0,0,7710,whole sign-off of rc3-b with --record: SIGNOFF PASS with 28 checks; power 50.01 mW; IR 0.91/1.00%; port skew 42.7 ps (revision-c-closure)
rb15-views,2026-12-22,3afbfa9,handoff,,,,,,,make final and make handoff of the three levels at release 1.5's commit: every view equal to release 1.5's tables and the GDS with its dates zeroed; reference for make compare-liberty (revision-c-closure)
rb16-e2,2026-12-22,e4ccad4,handoff,,,,,,,make final ECO=eco2 and make handoff ECO=eco2 at release 1.6's commit: every view equal to release 1.6's tables and the GDS with its dates zeroed (release notes)
rec-c,2026-12-22,8d2640d,sign-off,45.6,0,6.62,0,0,7677,whole sign-off of rc3-c with --record: SIGNOFF PASS with 28 checks; power 49.83 mW; IR 1.23/1.50% (revision-c-closure)
rec-f,2026-12-22,8d2640d,sign-off,18.0,0,6.90,0,0,7740,whole sign-off of rc3-f with --record: SIGNOFF PASS with 28 checks; power 56.56 mW (revision-c-closure)
bench-c,2026-12-22,1ed86ea+,function,,,,,,,signoff --only lock design bench coverage mutants with the revision C cases: every step passes; coverage 803 of 803 lines and 222 of 222 branches; mutants 30 of 30 and 20 of 20 (revision-c-bench)
mut-c2-9,2026-12-22,1ed86ea+,function,,,,,,,mutant draws at seeds 2 to 9 on the final bench: lowest 28 of 30 and 19 of 20; survivors answered or listed (revision-c-bench)
gs-b,2026-12-22,1ed86ea+,sign-off,,,,,,,signoff --only gatesim on rc3-b with the revision C bench: 24 of 24 items in 218 s (revision-c-bench)
stall17,2026-12-22,a5dddbc,report,,,,,,,make stall-report on rc3-b rc3-c and rc3-f: worst from the stall +103.5 +121.9 and +152.0 ps; no exception on the 1719 stall and broadcast endpoints (stall-broadcast)
if17,2026-12-22,a5dddbc,report,,,,,,,make integration-figures on rec-b rec-c and rec-f; make reference-pins on rc3-b; make leakage-report 1.261 1.261 and 1.443 mW (integration notes)
cl17,2026-12-22,a5dddbc,report,,,,,,,make compare-liberty of each level against release 1.5's rebuilt views: largest output transition change -376.9 -366.2 and -426.1 ps at SS (revision-c-closure)
drc17-b2,2026-12-22,a5dddbc,drc,,,,,0,,drc check alone on rc3-b at seed 2: pass; with the whole run 90 of 270 windows checked (release notes)
rel17-b,2026-12-22,0586345,sign-off,32.3,0,5.80,0,0,7710,release: make signoff of the block from a clean checkout with an empty build folder; SIGNOFF PASS with 29 checks and every own check; views equal rc3-b's (release notes)
rel17-c,2026-12-22,0586345,sign-off,45.6,0,6.62,0,0,7677,release: make signoff OUTLINE=compact; SIGNOFF PASS with 29 checks and every own check (release notes)
rel17-f,2026-12-22,0586345,sign-off,18.0,0,6.90,0,0,7740,release: make signoff GRADE=fast; SIGNOFF PASS with 29 checks and every own check (release notes)
rel17-br,2026-12-22,0586345,sign-off,32.3,0,5.80,0,0,7710,release: signoff run --release of the block; SIGNOFF PASS with 29 checks and nothing open (release notes)
rel17-cr,2026-12-22,0586345,sign-off,45.6,0,6.62,0,0,7677,release: signoff run --release of the compact outline; SIGNOFF PASS with 29 checks and nothing open (release notes)
rel17-fr,2026-12-22,0586345,sign-off,18.0,0,6.90,0,0,7740,release: signoff run --release of the grade; SIGNOFF PASS with 29 checks and nothing open (release notes)
ci17-1,2026-12-22,e5d9fe3,ci,,,,,,,bash .ci/run on a fresh clone with an empty home folder: 18 passed 1 failed in 509 s; the model test of register access still expected the ECO level's ID 0x15 (release notes)
ci17,2026-12-22,772eadb,ci,,,,,,,bash .ci/run on a fresh clone with an empty home folder: 19 passed 0 failed in 512 s (release notes)
