stage,run,date,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place,place-1,2026-12-25,53.6,0.0,,,,23669,first placement; ideal clocks
place,place-2,2026-12-25,67.2,0.0,,,,23512,after the synthesis naming fix; ideal clocks
cts,cts-1 build 2,2026-12-25,12.7,0.0,-2.3,,,24035,pin buffer on the stock tree; clk max 377 ps at SS on M5 estimate
groute,groute-1 on cts-1 build 2,2026-12-25,6.8,0.0,12.0,0,,24042,10 extra iterations to reach 0 overflow
cts,cts-1 build 3,2026-12-25,14.7,0.0,-2.3,,,24047,own top level; clk max 354 ps at SS on M5 estimate
groute,groute-1 on cts-1 build 3,2026-12-25,2.0,0.0,12.0,0,,24058,903 overflow before the extra iterations; setup -6.0 and hold -3.8 before repair
cts,cts-1 build 4,2026-12-25,11.7,0.0,4.0,,,24030,macros balanced; clock tree limits met on M5 estimate; 102 padding buffers
droute,route-1,2026-12-25,,,,0,7509,24042,double-width clock rule; 5250 Rect Only markers on M5; stopped in iteration 4
final,route-2,2026-12-25,36.0,0.0,-3.6,0,0,24042,first clean route; extracted clk skew 67.9 ps at SS; one hold miss rst_n to aclk flop
eco,route-2 eco,2026-12-25,36.0,0.0,6.7,0,0,24055,53 hold buffers; 343 nets routed again
cts,cts-2 on place-2,2026-12-25,10.4,0.0,6.3,,,23824,clock wires estimated at 18.5 ohm/um and 0.105 fF/um; 1512 hold buffers
groute,route-3,2026-12-25,5.8,0.0,8.8,0,,23852,setup -7.7 and hold -8.2 before repair; 384 hold buffers
final,route-3,2026-12-25,52.6,0.0,3.5,0,0,23852,place-2; extracted clk 298.4 ps max and 58.0 ps skew at SS; no ECO needed
signoff,signoff-route-3,2026-12-25,52.6,0.0,2.9,0,0,23852,route-3 database; SIGNOFF PASS with --record; power 87.26 mW; drop 1.64% VDD
signoff,clean-1,2026-12-25,52.6,0.0,2.9,0,0,23852,make signoff from a clean clone of 5cbd65d; SIGNOFF PASS; own scripts and fault runs pass; 95 min
bench,bench-nhyp2,2026-12-25,,,,,,,N_HYP = 2 build against model cases for two hypotheses; 12 of 12 runs pass; 29 searches compared; 31870 cycles at P = 4; both fault runs fail as required
floorplan,route-4,2026-12-25,,,,,,,outline as fixed numbers; floorplan database identical to route-3
groute,route-4,2026-12-25,6.4,0.0,10.9,0,,23877,inputs timed 10 ps early for hold; FF wires at half the platform's capacitance; 728 hold buffers
final,route-4,2026-12-25,56.4,0.0,8.8,0,0,23877,flow report with inputs 10 ps early; worst input hold at FF +20.8 ps extracted
signoff,signoff-route-4,2026-12-25,56.4,0.0,10.2,0,0,23877,route-4 database; SIGNOFF PASS with --record; scan_en timed in shift mode; power 87.32 mW
views,views-1,2026-12-25,,,,,,,route-4 views read back once; hand-off constraints match the block's port slacks within 0.002 ps; 7 misfits listed
signoff,release-1.0,2026-12-25,56.4,0.0,10.2,0,0,23877,make signoff from a clean clone of c153778; SIGNOFF PASS; own scripts; fault runs and views pass; outline_aspect open; --release SIGNOFF PASS; database identical to route-4; 93 min
views,views-2,2026-12-26,,,,,,,route-4 views rebuilt; Liberty views of both modes within 0.002 ps of flat timing on every port; LEF covers the outline; read-back 36 of 36 and its fault runs fail as required
signoff,release-1.0.1,2026-12-26,56.4,0.0,10.2,0,0,23877,route-4 database with the views of c3e38dc; signoff --release SIGNOFF PASS with the committed views rebuilt; figures as release-1.0
eco,vt-swap-1,2026-12-26,25.4,0.0,10.7,0,0,23877,LVT to RVT swap of 57476 cells on the release 1.0.1 database in 319 s; standard-cell leakage at SS 651.8 to 161.1 uW; loop slack +271.6 ps; views within 0.002 ps of flat
signoff,signoff-vt-1,2026-12-26,25.4,0.0,10.7,0,0,23877,threshold swap of release 1.0.1 (run vt-swap-1); SIGNOFF PASS with --record; frozen keeps all but the masters; standard-cell leakage at SS 24.7% of 1.0.1; power 85.83 mW
signoff,release-1.1-clean-1,2026-12-26,25.4,0.0,10.7,0,0,23877,make signoff from a clean clone of 9aff177 in 125 min; databases identical to route-4 and vt-swap-1; ECO sign-off FAIL on rebuilt only (arc and derate order in four views); 1.0.1 SIGNOFF PASS; own scripts and fault runs pass
signoff,release-1.1,2026-12-26,25.4,0.0,10.7,0,0,23877,make signoff from a clean clone of 20516d0; views byte for byte as committed; SIGNOFF PASS on 1.0.1 and on the ECO; --release SIGNOFF PASS (31 passed)
eco,eco-total-1,2026-12-26,25.4,0.0,3.1,,0,24119,functional ECO of release 1.2 on the release 1.1 database; flow's own final report without the new nets' parasitics; 2323 new cells; 347 swept; 2662 touched and 1921 opened nets routed and 933 more changed by the router; 0 router violations
signoff,signoff-total-1,2026-12-26,-278.8,,,,fail,24119,signoff/hampi_cpd_total.toml on eco-total-1; stopped before the verdict; function logic frozen placement power ir pass; slack fails on the totals adders; clock slew 94.5 ps at TT; routing LVS and DRC fail
eco,eco-total-2,2026-12-26,25.2,0.0,13.0,,0,24121,second routed ECO of release 1.2; new nets named so the SPEF resolves; extraction in its own session; fix and hold passes on the routed database; 2349 new cells; 347 swept; route 2664 touched 1860 opened; fix 72 and 77; hold 2 and 2; 0 router violations
signoff,signoff-total-2,2026-12-26,25.0,0.0,13.0,0,0,24121,signoff/hampi_cpd_total.toml --record on eco-total-2 with its views copied in for the run; 29 passed; clocks fail on one peak leaf of hypothesis 2 (72.5 ps against 60 at TT); own scripts and fault runs pass
eco,eco-total-3,2026-12-26,25.2,0.0,14.1,,0,24121,third routed ECO of release 1.2; new registers pulled to their clock leaves with twelve times a pin's weight; no register over the clock slew floor after the route; 2358 new cells; 347 swept; route 2673 touched 1867 opened; fix 67 and 69; hold 2 and 3; 0 router violations
signoff,signoff-total-3,2026-12-26,25.2,0.0,14.1,0,0,24121,signoff/hampi_cpd_total.toml --record on eco-total-3 with the views of 1.2 committed and rebuilt; SIGNOFF PASS (30 passed); clock slew 48.7 ps at TT; own scripts and fault runs pass
eco,eco-total-3-repeat,2026-12-26,25.2,0.0,14.1,,0,24121,make eco-total into an empty folder (build/hampi_cpd_rep) on the release 1.1 database in 71 min; every ECO database and the final DEF and netlist identical to eco-total-3
signoff,release-1.2,2026-12-27,25.2,0.0,14.1,0,0,24121,make signoff from a clean clone of d4c874e in 195 min; databases identical to route-4 vt-swap-1 and eco-total-3; views byte for byte as committed; SIGNOFF PASS on 1.0.1 and 1.2; own and ECO scripts and fault runs pass; --release SIGNOFF PASS (31 passed)
eco,eco-spare-1,2026-12-27,25.1,0.0,14.0,,0,,spare cells on the release 1.2 database; first plan 70 groups and 24 flops (1098 cells); 186 touched and 677 opened nets routed; six gate types 20.09 to 21.55 um from some logic cell (limit 20); spare gates dont_touch kept off the supply nets
signoff,signoff-spare-1,2026-12-27,25.1,0.0,14.0,0,0,,signoff/hampi_cpd_spare.toml --only on eco-spare-1 without function rtl rebuilt record; frozen grid ir fail (except list not yet written; 1820 supply pins of spare gates on no net); equiv gatesim routing drc lvs slack clocks pass; clock slew 48.5 ps at TT
eco,eco-spare-2,2026-12-27,,,,,0,,second plan 76 groups (each gate type within 19.5 um) and 24 flops (1188 cells); routed with 0 violations then stopped in the fix pass since its gates were still dont_touch from the placement
eco,eco-spare-3,2026-12-27,25.1,0.0,14.0,,0,,release 1.3: second plan with the spare gates dont_touch from the finish; 190 touched and 740 opened nets routed; 9 hold buffers on scan links and 2 slew buffers; 32 start cells back to LVT; gate radius up to 19.49 um; flop radius up to 39.99 um
signoff,signoff-spare-3,2026-12-27,25.1,0.0,14.0,0,0,,signoff/hampi_cpd_spare.toml --record on eco-spare-3 with the views of 1.3 and the spare map committed and rebuilt; SIGNOFF PASS (30 passed); clock slew 57.3 ps at TT; cells added 1123 resized 32 moved 0; nets rerouted 909
signoff,signoff-spare-4,2026-12-27,25.1,0.0,14.0,0,0,,make signoff as one target on the working build with every database built in 72 min; views byte for byte as committed; SIGNOFF PASS on 1.0.1 (29 passed) and 1.3 (31 passed with record); own and spare scripts and fault runs pass; outline_aspect open
report,crossing-1,2026-12-27,,,21.1,,,,register paths between clk and aclk on release 1.3 (clean build of 192d3ef) at SS and FF; worst hold clk to aclk +21.1 ps and aclk to clk +23.7 ps at FF; aclk may reach its pin 21.1 ps after clk or 23.7 ps before it at FF
signoff,release-1.3,2026-12-27,25.1,0.0,14.0,0,0,,clean make signoff of 192d3ef from an empty build folder with an empty HOME in 290 min (1.0.1 1.1 and 1.2 with the checksums of their release records; 1.3 with every figure of signoff-spare-3; views byte for byte); signoff/hampi_cpd_spare.toml --release on that build SIGNOFF PASS (31 passed); outline_aspect open
