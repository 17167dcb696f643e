run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,cells
001,2026-12-22,822750c,placement (stand-in netlist),-4.876,-75.947,0.297,not measured,not routed,49651,5022
002,2026-12-22,694092f,placement (first RTL),-0.878,-30.511,0.278,not measured,not routed,471282,37534
003,2026-12-22,ead8a6e,placement with setup repair,0.318,0.000,0.333,not measured,not routed,482184,39032
004,2026-12-22,3c7d2ac,placement with setup repair,0.273,0.000,0.304,10 gcell edges,not routed,483989,39530
005,2026-12-22,0332d80,early sign-off on the placed design,0.273,0.000,0.304,10 gcell edges,not routed,483989,39530
006,2026-12-22,a32158b,routed (trunk cells at pin and centre),0.719,0.000,0.084,30 gcell edges,0,508602,41610
007,2026-12-22,1cac313,routed and streamed (trunk cell at pin),0.820,0.000,0.097,21 gcell edges,0,501757,40068
008,2026-12-22,97e1d6a,routed and streamed (diode read as diffusion),0.820,0.000,0.101,21 gcell edges,0,501959,40135
009,2026-12-22,107f154,routed and streamed (hold margin 0.15 ns; met1 30% kept back),0.728,0.000,0.111,5 gcell edges,0,504600,40836
012,2026-12-22,f64c89c,routed and streamed (ECO hold on sign-off's extraction),0.721,0.000,0.149,12 gcell edges,0,514084,42832
014,2026-12-22,57a6a76,whole sign-off (SIGNOFF PASS with --record),0.897,0.000,0.153,12 gcell edges,0,514084,42832
015,2026-12-22,8ddeea7,routed and streamed (closure: no overflow; SRAM inputs at 0.5 ns; RTL reset fixes),0.764,0.000,0.064,0 gcell edges,0,507892,43038
016,2026-12-22,be596f6,clean make signoff (SIGNOFF PASS with --record),1.063,0.000,0.063,0 gcell edges,0,507892,43038
017,2026-12-22,b930582,release make signoff (SIGNOFF PASS with --release),1.063,0.000,0.063,0 gcell edges,0,507892,43038
018,2026-12-23,9021121,functional ECO 1 routed and streamed (SIGNOFF FAIL: hold -0.019 ns at ff and parasitics),0.298,0.000,-0.019,not measured (incremental),0,552280,48221
019,2026-12-23,b8bfd6f,functional ECO 1 second layout (SIGNOFF OPEN: equiv of the lanes undecided by the check),0.431,0.000,0.029,not measured (incremental),0,552275,48126
020,2026-12-23,105d984,clean make signoff with --release (1.0 SIGNOFF PASS; 1.1 SIGNOFF FAIL: no patched bench in a clean build and equiv open),0.431,0.000,0.029,not measured (incremental),0,552275,48126
021,2026-12-23,f7dbb90,clean make signoff with --release (1.0 SIGNOFF PASS; 1.1 SIGNOFF FAIL on the open equiv row only),0.431,0.000,0.029,not measured (incremental),0,552275,48126
022,2026-12-23,332c5df,functional ECO 1 third layout (SIGNOFF PASS with --record; products rebuilt alike),0.165,0.000,0.059,not measured (incremental),0,552090,48653
023,2026-12-23,4145ef2,clean make signoff with --release (1.0 SIGNOFF PASS; 1.1 SIGNOFF PASS),0.165,0.000,0.059,not measured (incremental),0,552090,48653
024,2026-12-23,4ecbb2d,make signoff of releases 1.0 and 1.1 on a new machine (both SIGNOFF PASS); power breakdown,1.063,0.000,0.063,none,0,507892,43038
025,2026-12-23,fce9a6f,revision B layout and sign-off with --record (SIGNOFF FAIL: clock-pin slew at tt),0.438,0.000,0.015,none (first and last route),0,528820,46752
026,2026-12-23,ec46eb4,revision B layout with leaves of 30 and the register-pin slew limit (SIGNOFF PASS with --record),0.609,0.000,0.013,1 edge first route; none last,0,539638,46972
027,2026-12-24,2ffb783,clean make signoff with --release (1.0 SIGNOFF PASS; 1.1 SIGNOFF PASS; 1.2 SIGNOFF PASS),0.609,0.000,0.013,1 edge first route; none last,0,539638,46972
028,2026-12-24,c3e4d06,release 1.2's final layout timed at 83.2 MHz (measurement),-0.669,-49.967,0.158 (ss),not routed anew,0,539638,46972
029,2026-12-24,c3e4d06,first 83.2 MHz layout and sign-off (SIGNOFF FAIL: no views committed; no record row),0.652,0.000,0.013,none first; 2 edges last,0,549174,47472
030,2026-12-24,6f1c185,83.2 MHz layout at density 0.36 (flow and own checks; not signed off),0.298 (flow),0.000,0.014 (flow),none (first and last route),0,not measured,not measured
031,2026-12-24,8cde663,83.2 MHz layout with routability target 0.9 (flow and own checks; not signed off),0.831 (flow),0.000,0.011 (flow),none (first and last route),0,not measured,not measured
032,2026-12-24,43a44d3,83.2 MHz grade: placer keeps back the router's shares (SIGNOFF PASS with --record),0.929,0.000,0.014,none (first and last route),0,546330,47470
033,2026-12-24,e61aa52,clean make signoff with --release (1.0; 1.1; 1.2; 1.3 SIGNOFF PASS),0.929,0.000,0.014,none (first and last route),0,546330,47470
034,2026-12-24,f0c1c80,revision C first layout: spares ahead of repair; spacing rule on upper clock levels (flow and own checks; sign-off logic and timing groups only),0.875,0.000,0.018,3 edges first; none last,0,not measured,not measured
035,2026-12-24,uncommitted,revision C without the spacing rule; upper clock levels of clkbuf_16 (flow and own checks; not signed off),not measured,not measured,not measured,none first; 1 edge last,0,not measured,not measured
036,2026-12-24,uncommitted,revision C with spares before legalization (stopped in detailed routing; spare reach),not measured,not measured,not measured,none (first and last route),not routed,not measured,not measured
037,2026-12-24,uncommitted,revision C with clusters in the slices' regions at 125 um (flow and own checks; not signed off),not measured,not measured,not measured,1 edge first; none last,0,not measured,not measured
038,2026-12-24,af71fa8,revision C at three points of placement for the spares (flow and clock reports; not signed off),not measured,not measured,not measured,none (first and last route),0,not measured,not measured
039,2026-12-24,af71fa8,revision C with early clk_core leaves delayed (flow and own checks; spare report failed),0.481 (flow),0.000,not measured,none (first and last route),0,not measured,not measured
040,2026-12-24,uncommitted,revision C with the strips beside the SRAM columns covered (flow and own checks; hold spare share failed),not measured,not measured,not measured,2 edges first; 1 edge last,0,not measured,not measured
041,2026-12-24,26ee566,revision C with met3 kept back 12% at global routing (flow and own checks; pair skew 0.457 ns),0.508 (flow),0.000,0.014 (flow),none (first and last route),0,not measured,not measured
042,2026-12-24,26ee566,revision C: release 1.4 layout (own checks pass; sign-off with --record),0.630,0.000,0.015,none (first and last route),0,562063,50901
043,2026-12-24,dce1f4b,metal-only change on revision C (sign-off; frozen base layers and via3 to met5),0.630,0.000,0.016,not measured (scratch route of 15 nets),0,562063,50901
044,2026-12-24,2c186ad,revision C and its metal-only change rebuilt from a clean clone (DEFs byte for byte; not signed off),0.630,0.000,0.015,none (first and last route),0,562063,50901
045,2026-12-24,c10d64c,clean release run of release 1.4 (make signoff --release: six sign-off runs pass; every own check passes),0.630,0.000,0.015,none (first and last route),0,562063,50901
046,2026-12-25,bb4d936,revision C1: metal-only mend of the write channel's reset on revision C (sign-off with --record; frozen base layers and via3 to met5),0.630,0.000,0.015,not measured (scratch route of 10 nets),0,562063,50901
047,2026-12-25,512b9ce,revision C1 rebuilt from a clean clone (make revc1; DEF and views byte for byte) and signed off with --release,0.630,0.000,0.015,not measured (scratch route of 10 nets),0,562063,50901
