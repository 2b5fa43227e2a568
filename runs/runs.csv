run,commit,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,b37b3cf,bws_slice,synthesis,func,-85.7,-2526.8,,,,5226,19629,LANES=4; layout estimate met by 1 ps
r01,b37b3cf,bws_slice,synthesis,func,-44.0,-460.4,,,,4423,14239,LANES=2; layout estimate met by 0 ps
r01,b37b3cf,bws_top,synthesis,func,-39.4,-167.1,,,,1204,6886,own cells; slices as black boxes
r02,c9ace66,bws_slice,placement,func,50.3,0,,,,11945,25312,die 108.4 x 110.2 um; utilization 52.8%
r02,c9ace66,bws_slice,placement,shift,7780.2,0,,,,11945,25312,
r02,c9ace66,bws_top,placement,func,34.6,0,,,,130889,,core_clk; ctl_clk +560.9 ps; fence 56.9%
r02,c9ace66,bws_top,placement,shift,7776.2,0,,,,130889,,
r02,c9ace66,bws_slice,global route,func,48.8,0,,0,,11945,25312,assessment only (no clock tree); 16.5% of routing resources used
r04,2273a80,bws_slice,sign-off,func,37.0,0,11.6,0,0,12166,22989,SIGNOFF PASS; SS setup, FF hold; IR 0.432/0.406 %; utilization 52.7 %
r04,2273a80,bws_slice,sign-off,shift,7689.2,0,11.6,0,0,12166,22989,
r05,c37e5ca,bws_top,sign-off,func,36.2,0,12.5,0,6886,132418,,SIGNOFF OPEN; drc M4.W.3 pending; IR 0.848/0.762 %; fence 57.5 %
r05,c37e5ca,bws_top,sign-off,shift,441.7,0,12.5,0,6886,132418,,
r05,c37e5ca,both,flat timing,func,36.6,0,11.6,,,,,SS setup, FF hold; ctl_clk +6.9 ps from core_clk at SS
r05,c37e5ca,both,flat timing,shift,441.7,0,11.6,,,,,
r06,7503f77,bws_slice,sign-off,func,64.1,0,10.7,0,0,12117,23014,SIGNOFF PASS (clean make signoff); SS setup, FF hold; IR 0.434/0.406 %; utilization 53.0 %
r06,7503f77,bws_slice,sign-off,shift,7744.2,0,10.7,0,0,12117,23014,
r06,7503f77,bws_top,sign-off,func,78.2,0,10.0,0,0,131915,11780,SIGNOFF FAIL: placement/legal gave no verdict (tool row pending); IR 0.994/0.924 %; fence 55.8 %
r06,7503f77,bws_top,sign-off,shift,930.2,0,10.0,0,0,131915,11780,
r09,ae90799,bws_top,sign-off (16 groups),func,27.2,0,14.0,0,,131915,12659,trial: channel rows open to the placer; placement/legal pass; fence 58.6 % (own check fails); 2104 hold buffers
r09,89e7bf2,bws_slice,sign-off,func,64.1,0,10.7,0,0,12117,23014,SIGNOFF PASS (clean make signoff); SS setup, FF hold; IR 0.434/0.406 %; utilization 53.0 %
r09,89e7bf2,bws_slice,sign-off,shift,7744.2,0,10.7,0,0,12117,23014,
r09,89e7bf2,bws_top,sign-off,func,66.7,0,13.3,0,0,131915,12003,SIGNOFF PASS (clean make signoff); IR 0.894/0.996 %; fence 56.1 %
r09,89e7bf2,bws_top,sign-off,shift,930.3,0,13.3,0,0,131915,12003,
r09,89e7bf2,both,flat timing,func,45.7,0,10.7,,,,,port registers 27.0/29.6 ps from mean (SS/FF); ctl_clk +13.4/+9.7 ps
r09,89e7bf2,both,flat timing,shift,930.3,0,10.7,,,,,
r10,61cc058,bws_slice,sign-off,func,71.3,0,13.9,0,0,11968,22104,clean run stopped in the top's DRC: slice SIGNOFF PASS; power 26.986 mW (release 1.0.1 26.972); 953 hold buffers
r10,61cc058,bws_top,sign-off (stopped before drc),func,47.0,0,14.0,0,,130415,,scan_in[7] to u_slice_7/scan_in[0] at the slice's east end; IR 0.96/0.92 %
r10,a767438,bws_slice,sign-off (power and slack),func,65.6,0,14.0,,,11968,,trial of the adopted slice: scan pins west; SRAM clocks two levels up; HB hold cells; tree skew 12 ps; power 26.912 mW
r10,a767438,bws_top,sign-off (power ir grid),func,,,,0,,130415,,trial top on an earlier slice: strip M7 at 18 um; IR VDD 0.66 %/VSS 0.76 % (0.96 % at 21.6 um)
r10,a2f6fb2,bws_slice,sign-off,func,65.6,0,14.0,0,0,11968,21558,SIGNOFF PASS (clean make signoff); SS setup, FF hold; IR 0.437/0.389 %; utilization 52.5 %; 509 hold buffers
r10,a2f6fb2,bws_slice,sign-off,shift,7688.8,0,14.0,0,0,11968,21558,
r10,a2f6fb2,bws_top,sign-off,func,69.9,0,13.6,1,0,130415,11698,SIGNOFF PASS (clean make signoff); IR 0.845/0.882 %; fence 56.5 %; 862 hold buffers; repaired global route 1 track over (M6)
r10,a2f6fb2,bws_top,sign-off,shift,935.7,0,13.6,1,0,130415,11698,
r10,a2f6fb2,both,flat timing,func,65.6,0,14.0,,,,,port registers 21.7/16.5 ps from mean (SS/FF); ctl_clk +7.8/+10.3 ps
r10,a2f6fb2,both,flat timing,shift,935.7,0,14.0,,,,,
r11,19fbe3a,bws_slice_eco1,eco stage (trial),func,65.6,0,14.0,0,0,11968,21602,trial on release 1.1's slice: 44 AND2 added; frozen 44/0/0/0; 92 nets rerouted; one detailed-route call
r11,4b50b29,bws_slice,sign-off,func,65.6,0,14.0,0,0,11968,21558,release 1.1 rebuilt by the clean make signoff; SIGNOFF PASS; layout equal to a2f6fb2's
r11,4b50b29,bws_top,sign-off,func,69.9,0,13.6,1,0,130415,11698,release 1.1 rebuilt; SIGNOFF PASS; layout equal to a2f6fb2's
r11,4b50b29,bws_slice_eco1,sign-off,func,65.6,0,14.0,0,0,11968,21602,eco 1 SIGNOFF PASS (clean make signoff); 44 cells added; 92 nets rerouted; power 26.868 mW; IR 0.437/0.389 %
r11,4b50b29,bws_slice_eco1,sign-off,shift,7688.9,0,14.0,0,0,11968,21602,
r11,4b50b29,bws_top_eco1,sign-off,func,69.9,0,13.6,,0,130415,11698,eco 1 SIGNOFF PASS; release 1.1's top layout with the eco slice; power 217.413 mW; IR 0.844/0.880 %
r11,4b50b29,bws_top_eco1,sign-off,shift,935.7,0,13.6,,0,130415,11698,
r11,4b50b29,both,flat timing eco 1,func,65.6,0,14.0,,,,,port registers 21.7/16.5 ps from mean (SS/FF); ctl_clk +7.8/+10.3 ps
r11,4b50b29,both,flat timing eco 1,shift,935.7,0,14.0,,,,,
r12,0615214,bws_slice,placement (no spares),func,43.0,,,,,12067,,synthesis 19988 cells; estimated WNS -55.1 ps; SLVT 12.5% at synthesis
r12,1f09a71,bws_slice,placement,func,44.3,,,,,12067,,19 spare groups; worst path lane multiply-add
r12,1f09a71,bws_slice,routed (flow),func,69.7,,,0,0,12067,22513,trial; 209 spare cells
r12,0615214,bws_top,placement (no spares),func,34.2,,,,,131415,,synthesis 6974 cells; estimated WNS -13.7 ps
r12,1f09a71,bws_top,placement,func,24.2,,,,,131415,,6 spare groups; worst path attitude multiplier
r12,1f09a71,bws_top,routed (flow),func,26.4,,,0,0,131415,11684,trial; 66 spare cells; worst path scan_in[7] to u_slice_7
r13,e16ab77,bws_slice,sign-off,func,74.4,0,13.1,0,0,12067,22513,release 2.0 clean make signoff; SIGNOFF PASS; power 28.605 mW; IR 0.500/0.480 %; SLVT 11.8%; 209 spares
r13,e16ab77,bws_slice,sign-off,shift,7737.7,0,13.1,0,0,12067,22513,
r13,e16ab77,bws_top,sign-off,func,17.3,0,14.7,0,0,131415,11684,SIGNOFF PASS; block power 231.395 mW; IR 0.906/0.923 %; SLVT 10.5%; 66 spares
r13,e16ab77,bws_top,sign-off,shift,843.4,0,14.7,0,0,131415,11684,
r13,e16ab77,both,flat timing,func,25.9,0,13.1,,,,,port registers 21.5/22.4 ps from mean (SS/FF); ctl_clk -6.5/+3.3 ps
r13,e16ab77,both,flat timing,shift,843.4,0,13.1,,,,,
r15,6325b28,bws_slice,eco stage,func,483.1,0,55.6,0,0,,20,eco 2: new D paths on the stage's extraction; 20 spares used; 44 nets routed on M1-M4
r15,6325b28,bws_slice_eco2,sign-off,func,74.4,0,13.1,0,0,12067,22513,SIGNOFF PASS; frozen 0 added/removed/moved/resized; 44 nets rerouted; M5/V5/M6 unchanged; power 28.616 mW; IR 0.500/0.480 %
r15,6325b28,bws_slice_eco2,sign-off,shift,7738.1,0,13.1,0,0,12067,22513,
r15,6325b28,bws_top_eco2,sign-off,func,17.3,0,14.7,0,0,131415,11684,SIGNOFF PASS; frozen 0 added; 0 nets rerouted; block power 231.531 mW; IR 0.906/0.924 %
r15,6325b28,bws_top_eco2,sign-off,shift,843.4,0,14.7,0,0,131415,11684,
r15,6325b28,both,flat timing,func,25.6,0,13.1,,,,,eco 2 slice; port registers 21.5/22.4 ps from mean (SS/FF); ctl_clk -6.5/+3.3 ps
r15,6325b28,both,flat timing,shift,843.4,0,13.1,,,,,eco 2 slice
r15,6325b28,both,sign-off,func,17.3,0,13.1,0,0,,,release 2.0 rebuilt in the same run: bws_slice and bws_top SIGNOFF PASS with r13's figures
r17,f3aabb7,bws_slice,trial layout,func,,,,0,,,,"release 2.1's function, flow of 68ea2dd; layout tool 14.862 mW after the tree; sign-off power 28.676 mW"
r17,68ea2dd,bws_slice,trial layout,func,,,,0,,,,"file read at t+3 only (gates clocked free); layout tool 13.228 mW after the tree; sign-off power 26.868 mW"
r17,68ea2dd,bws_slice,trial layout,func,,,,0,,,,"file read at t+3 and history gated; layout tool 13.026 mW after the tree; sign-off power 26.668 mW"
r17,68ea2dd,bws_slice,sign-off,func,73.7,0,12.9,0,0,11622,21219,"first clean make signoff of release 2.2; SIGNOFF PASS; power 26.512 mW"
r17,68ea2dd,both,flat timing,func,63.2,0,12.9,,,,,"FAIL: port registers 25.9/25.0 ps from mean (SS/FF), over 25; slices 1 and 5 late behind the PLL keep-out"
r17,c1ad63e,bws_slice,sign-off,func,65.8,0,14.2,0,0,11622,21275,"release 2.2 clean make signoff; SIGNOFF PASS; power 26.550 mW (goal 27.15); IR 0.516/0.501 %; SLVT 11.7%; 198 spares"
r17,c1ad63e,bws_slice,sign-off,shift,7741.6,0,14.2,0,0,11622,21275,
r17,c1ad63e,bws_top,sign-off,func,58.6,0,14.8,0,0,126914,11443,"SIGNOFF PASS; block power 215.134 mW (goal 219.9); IR 0.928/0.810 %; SLVT 9.8%; 66 spares"
r17,c1ad63e,bws_top,sign-off,shift,836.8,0,14.8,0,0,126914,11443,
r17,c1ad63e,both,flat timing,func,65.8,0,14.2,,,,,"port registers 21.6/11.6 ps from mean (SS/FF); ctl_clk +5.5/-1.1 ps"
r17,c1ad63e,both,flat timing,shift,836.8,0,14.2,,,,,
r18,1f77443,bws_slice,synthesis,func,-52.1,-968.4,,,,5076,19036,"four-lane synthesis after the LANES define; equal to release 2.2's netlist byte for byte, eqcheck against 8f29b22's RTL passed"
r18,1f77443,bws_slice_2lane,synthesis,func,-50.3,-445.0,,,,4336,13817,"LANES = 2 from the design description; layout estimate met by 4 ps; SLVT 9.0%"
r18,1f77443,bws_slice_2lane,sign-off,func,70.4,0,13.9,0,0,9891,15628,"first layout of the outline; every check but record passed; 21.92 mW; floorplan check: 165 spares, 1.06% of the cells"
r18,1f77443,bws_top_2lane,placement,func,,,,,,109408,,"FAIL: DPL-0033, 150 strip-row endcaps under the first channel's blockage; fixed in 1d658ed"
r18,1d658ed,both_2lane,flat timing,func,,,,,,,,"FAIL: port registers 36.0 ps from mean at SS; slices 1 and 5 22 ps late behind the keep-out; fixed in 1637ed7"
r19,d6f825f,bws_slice,sign-off,func,65.8,0,14.2,0,0,11622,21275,"release 2.3 clean make signoff; layout equal to release 2.2's; SIGNOFF PASS, record within 2%; power 26.550 mW"
r19,d6f825f,bws_top,sign-off,func,58.6,0,14.8,0,0,126914,11443,"SIGNOFF PASS, record within 2%; block power 215.134 mW"
r19,d6f825f,bws_slice_2lane,sign-off,func,70.5,0,13.7,0,0,9891,15599,"SIGNOFF PASS; power 22.030 mW (goal 23.5); IR 0.429/0.427 %; SLVT 8.2%; 143 spares"
r19,d6f825f,bws_slice_2lane,sign-off,shift,7723.4,0,13.7,0,0,9891,15599,
r19,d6f825f,bws_top_2lane,sign-off,func,57.8,0,14.8,0,0,109408,10872,"SIGNOFF OPEN: locked top bench cannot run at LANES = 2; own runs: block 178.900 mW (goal 192.0), IR 1.219/0.927 %; SLVT 9.8%; 77 spares"
r19,d6f825f,bws_top_2lane,sign-off,shift,841.8,0,14.8,0,0,109408,10872,
r19,d6f825f,both_2lane,flat timing,func,70.5,0,13.7,,,,,"port registers 21.5/16.3 ps from mean (SS/FF); ctl_clk -9.2/+4.4 ps"
r19,d6f825f,both_2lane,flat timing,shift,841.8,0,13.7,,,,,
r20,2f64c8e,bws_top_2lane,sign-off,func,57.8,0,14.8,0,0,109408,10872,"top testbench at LANES = 2; signoff --record on release 2.3's layouts: SIGNOFF PASS, 29 checks; block 178.822 mW (goal 192.0), IR 1.055/0.781 %"
r20,9f9cdf7,bws_slice,sign-off,func,65.8,0,14.2,0,0,11622,21275,"release 2.3.1 clean make signoff; layouts equal to release 2.3's; SIGNOFF PASS, 29 checks, record within 2%"
r20,9f9cdf7,bws_top,sign-off,func,58.6,0,14.8,0,0,126914,11443,"SIGNOFF PASS, 30 checks, record within 2%; block power 215.134 mW"
r20,9f9cdf7,bws_slice_2lane,sign-off,func,70.5,0,13.7,0,0,9891,15599,"SIGNOFF PASS, 29 checks, record within 2%; power 22.030 mW"
r20,9f9cdf7,bws_top_2lane,sign-off,func,57.8,0,14.8,0,0,109408,10872,"SIGNOFF PASS, 30 checks, record within 2%; block 178.822 mW (goal 192.0); IR 1.055/0.781 %; worst instance 1.406 % at 1.25x"
r20,9f9cdf7,bws_top_2lane,sign-off,shift,841.8,0,14.8,0,0,109408,10872,
r21,709a440,all four,layout,func,,,,,,,,"trial layout of the changed RTL (4 min 3 s at 8 threads); signoff --only logic,layout,timing: every check passed but the top's crossings, which listed the synchronizers' second stages too"
r21,317e338,bws_slice,sign-off,func,72.4,0,13.8,0,0,11622,21203,"release 2.4 clean make signoff (105 min 32 s, 41 of 41 own checks); SIGNOFF PASS, 29 checks, record within 2%; 26.625 mW; cells as the floorplan check counts them"
r21,317e338,bws_top,sign-off,func,59.4,0,14.7,0,0,126914,11405,"SIGNOFF PASS, 30 checks, record within 2%; block 215.594 mW (goal 219.9); port registers 24.4 ps from mean at SS (bound 25)"
r21,317e338,bws_slice_2lane,sign-off,func,62.8,0,11.3,0,0,9842,15760,"SIGNOFF PASS, 29 checks, record within 2%; 21.939 mW"
r21,317e338,bws_top_2lane,sign-off,func,61.8,0,14.8,0,0,108908,11211,"SIGNOFF PASS, 30 checks, record within 2%; block 178.144 mW (goal 192.0); worst instance 1.542 % at 1.25x"
r21,317e338,bws_top,sign-off,shift,855.9,0,14.7,0,0,126914,11405,
r21,317e338,bws_top_2lane,sign-off,shift,854.8,0,14.8,0,0,108908,11211,
r22,8cd9ee0,bws_slice,sign-off,func,72.4,0,13.8,0,0,11622,21203,"release 2.4.1 clean make signoff (120 min 53 s, 41 of 41 own checks); layouts equal to r21's; SIGNOFF PASS, 29 checks, record within 2%; --release PASS"
r22,8cd9ee0,bws_top,sign-off,func,59.4,0,14.7,0,0,126914,11405,"SIGNOFF PASS, 30 checks, record within 2%; --release PASS; block 215.594 mW (goal 219.9)"
r22,8cd9ee0,bws_slice_2lane,sign-off,func,62.8,0,11.3,0,0,9842,15760,"SIGNOFF PASS, 29 checks, record within 2%; --release PASS; 21.939 mW"
r22,8cd9ee0,bws_top_2lane,sign-off,func,61.8,0,14.8,0,0,108908,11211,"SIGNOFF PASS, 30 checks, record within 2%; --release PASS; block 178.144 mW (goal 192.0)"
r22,8cd9ee0,bws_top,sign-off,shift,855.9,0,14.7,0,0,126914,11405,
r22,8cd9ee0,bws_top_2lane,sign-off,shift,854.8,0,14.8,0,0,108908,11211,
r23,ecfcaec,bws_top,reset xcheck,func,,,,,,,,"four-state reset check with ctl_rst_n at its 5-cycle minimum on r22's routed netlists: XCHECK PASS, 7 of 7 control outputs known in 200 cycles"
r23,ecfcaec,bws_top_2lane,reset xcheck,func,,,,,,,,"four-state reset check with ctl_rst_n at its 5-cycle minimum on r22's routed netlists: XCHECK PASS, 7 of 7 control outputs known in 200 cycles"
