stage,run,date,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place,place-1,2026-12-25,53.6,0.0,,,,23669,first placement; ideal clocks
place,place-2,2026-12-25,67.2,0.0,,,,23512,after the synthesis naming fix; ideal clocks
cts,cts-1 build 2,2026-12-25,12.7,0.0,-2.3,,,24035,pin buffer on the stock tree; clk max 377 ps at SS on M5 estimate
groute,groute-1 on cts-1 build 2,2026-12-25,6.8,0.0,12.0,0,,24042,10 extra iterations to reach 0 overflow
cts,cts-1 build 3,2026-12-25,14.7,0.0,-2.3,,,24047,own top level; clk max 354 ps at SS on M5 estimate
groute,groute-1 on cts-1 build 3,2026-12-25,2.0,0.0,12.0,0,,24058,903 overflow before the extra iterations; setup -6.0 and hold -3.8 before repair
cts,cts-1 build 4,2026-12-25,11.7,0.0,4.0,,,24030,macros balanced; clock tree limits met on M5 estimate; 102 padding buffers
eco,eco-1 on signoff-route-1,2026-12-25,36.0,0.0,6.7,0,,,53 hold buffers; hold SS +20.7 ps; not yet re-signed off
