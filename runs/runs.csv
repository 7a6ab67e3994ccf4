run,netlist_cells,stage,wns_ns,tns_ns,hold_ns,overflow_edges,router_violations,cell_area_um2,die_um,note
r02,224979,route,-0.519,-8.11,-0.059,93,0,4097273,3419.04 x 2279.34,first run on the RTL; memory clock lead 0.99 ns
r03,n/a,route,-0.428,-9.35,0.028,498,0,3959092,3419.04 x 2279.34,kit views as the sign-off reads them; latest register clock 2.702 ns
r04,213004,eco,-0.197,-2.86,0.054,n/a,0,3975545,n/a,strong trunk buffers; placed WNS -0.310 ns from memory reads
r05,191553,eco,-0.166,-2.39,0.052,531,0,3755886,3282.72 x 2188.62,memory lead modelled in placement; placed WNS +0.088 ns
r06,185977,eco,-0.037,-0.12,0.080,85,0,3684355,3260.16 x 2173.50,scan_en bounded to the ring chain; placed WNS +0.126 ns
r07,110241,eco,0.254,0.00,0.064,79,0,2261891,2580.00 x 1719.90,CELLS = 2; CI flow checks all pass
r08,110241,eco,0.252,0.00,0.077,n/a,0,n/a,2585.28 x 1723.68,port buffers on the chains; memory clock nets renamed; reset bound 20 ns
r09,110241,eco,0.252,0.00,0.077,n/a,0,n/a,2585.28 x 1723.68,CI from a clean checkout; figures equal r08
r11,110241,signoff,0.096,0.00,0.085,n/a,0,2337820,2585.28 x 1723.68,whole sign-off at 5da2e96: SIGNOFF PASS; figures from the sign-off
r12,110241,views,n/a,n/a,n/a,n/a,n/a,n/a,2585.28 x 1723.68,views within 0.4% of the block at every corner; two abutted copies meet setup and hold
r13,110241,eco,0.306,0.00,0.080,n/a,0,2339705,2614.08 x 1742.58,trial at the freeze outline: 61.8% utilization; insertion delay 2.966 ns at slow
r14,110241,eco,0.252,0.00,0.077,n/a,0,n/a,2585.28 x 1723.68,CI from a clean checkout at 33903ee with the view and abutment checks: passed in 18 min 39 s
r15,110241,eco,0.253,0.00,0.068,n/a,0,n/a,2614.08 x 1742.58,trial at the freeze outline with clocks on Metal3 to Metal5: insertion delay 2.807 ns at slow
r16,110241,eco,0.119,0.00,0.065,n/a,0,n/a,2614.08 x 1742.58,trial at the freeze outline with clocks on Metal4 and Metal5: insertion delay 2.970 ns at slow
r17,110241,signoff,0.096,0.00,0.085,n/a,0,2337820,2585.28 x 1723.68,make signoff at e3229ce: own checks pass and SIGNOFF PASS with record 20 of 20
r18,110241,eco,0.252,0.00,0.077,n/a,0,n/a,2585.28 x 1723.68,CI from a clean checkout at 2f3d088: passed in 20 min 11 s
r19,110241,eco,0.306,0.00,0.080,n/a,0,2339705,2614.08 x 1742.58,clock figures on the sign-off's parasitics: r13 trial meets every clock limit (latest 2.121 ns at slow)
r20,111622,eco,0.210,0.00,0.036,67,0,2328227,2614.08 x 1742.58,wire values fitted to the sign-off; trunk layout t4: sign-off setup +0.304 ns and hold +0.031 ns
r21,111616,signoff,0.304,0.00,0.031,n/a,0,2328227,2614.08 x 1742.58,make signoff from a clean checkout at f183ce4 and signoff --record: SIGNOFF PASS at the freeze outline; 61.6% utilization
r22,111622,eco,0.210,0.00,0.036,n/a,0,n/a,2614.08 x 1742.58,CI from a clean checkout at f183ce4: passed in 21 min 54 s on 6 threads
r23,111616,signoff,0.304,0.00,0.031,n/a,0,2328227,2614.08 x 1742.58,release 1.0: make signoff with --release at 8a4da84 from a clean checkout: SIGNOFF PASS, 30 passed incl. record 20 of 20
r24,111616,eco,0.210,0.00,0.036,n/a,0,n/a,2614.08 x 1742.58,CI from a clean checkout at 24a14c0 (8 threads): passed in 20 min 17 s
r25,111622,eco,0.292,0.00,0.102,35,0,n/a,2614.08 x 1742.58,new edge at d422e85: 460 rows inset half a row; sign-off slack check setup +0.373 and hold +0.057; outline and stack checks pass (fail on 1.0)
r26,111622,eco,0.297,0.00,0.072,26,0,n/a,2614.08 x 1742.58,trial: a tree cell every 400 um; tree estimate 2.431 ns and spread 0.335; maximum rules 3.409 and 0.859; dropped
r27,111622,eco,0.296,0.00,0.101,28,0,n/a,2614.08 x 1742.58,trial: wide rule on 16 long tree nets; sign-off slack +0.357/+0.100; clocks 2.242 and 0.248; maximum rules 3.383 and 0.781; dropped
r28,111616,signoff,0.373,0.00,0.057,n/a,0,2329410,2614.08 x 1742.58,make signoff --record from a clean checkout at 486b169: SIGNOFF PASS 29 passed with the extra DRC rules; outline and stack checks pass; 61.8% of the core
r30,111622,eco,0.292,0.00,0.102,35,0,n/a,2614.08 x 1742.58,CI from a clean checkout at 49f68e0 (8 threads): passed in 28 min 55 s with the outline and stack checks; a first pass beside the sign-off's DRC took 29 min 4 s
r29,111616,signoff,0.373,0.00,0.057,n/a,0,2329410,2614.08 x 1742.58,release 1.1: make signoff with --release at ba0fa0d from a clean checkout: SIGNOFF PASS, 30 passed incl. record 20 of 20; outline and stack checks pass
r31,111622,eco,0.305,0.00,0.100,29,0,n/a,2614.08 x 1742.58,1.2 trial: inverter H-tree to 16 taps with gates copied per region; maximum rules 2.650 / skew 0.475 / slew 0.305; sign-off clocks 2.157 / 0.427; base
r32,111622,eco,0.316,0.00,0.088,35,0,n/a,2614.08 x 1742.58,1.2 trial: gates beside their roots and edge repair; maximum rules 2.784 (8 registers over 2.7) / 0.537 / slew 0.360; sign-off clocks 2.120 / 0.336; kept
r33,111622,eco,0.298,0.00,0.103,n/a,0,n/a,2614.08 x 1742.58,1.2 trial: tree cells within 400 um; maximum rules 2.612 / 0.407 / lead up to 0.947; kept
r34,111622,eco,0.267,0.00,0.065,36,0,n/a,2614.08 x 1742.58,1.2 trial: memory lead trim; maximum rules 2.635 / 0.454 / one pin at 0.262 ns; kept
r35,111622,eco,0.289,0.00,0.071,33,0,n/a,2614.08 x 1742.58,1.2 trial: edge repair aim 0.15 ns; maximum rules 2.703 / 0.553 / slew 0.288; dropped
r36,111622,eco,0.312,0.00,0.059,n/a,0,n/a,2614.08 x 1742.58,1.2 trial: edge repair before the tap balance; maximum rules 2.690 / 0.503 / slew 0.254; dropped
r37,111622,eco,0.257,0.00,0.102,35,0,n/a,2614.08 x 1742.58,1.2 trial: split nets of the largest tree cells; maximum rules 2.724 / 0.538 / slew 0.353; dropped
r38,111622,eco,0.288,0.00,0.103,36,0,n/a,2614.08 x 1742.58,1.2 trial: tree cells within 350 um; maximum rules 2.840 / 0.536 / slew 0.210; dropped
r39,111622,equiv,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,make signoff --release at dc397f6 (r34 layout) from a clean checkout: equivalence with copied gates undecided after 2400 s; stopped
r40,111622,eco,0.277,0.00,0.104,23,0,n/a,2614.08 x 1742.58,1.2 trial: a tap for each band of the slot buffer stack; maximum rules 2.696 / 0.410 / slew 0.234; kept
r41,111622,eco,0.296,0.00,0.053,24,0,n/a,2614.08 x 1742.58,1.2 trial: tap balance without overtaking; maximum rules 2.468 / 0.384; sign-off slack +0.341 / +0.038 (scan_out[15]); kept
r42,111622,eco,0.296,0.00,0.138,24,0,n/a,2614.08 x 1742.58,1.2 trial: routed hold margin 0.1 ns; sign-off slack +0.340 / +0.137; sign-off clocks 1.991 / 0.359; kept
r43,111622,eco,0.301,0.00,0.133,26,0,n/a,2614.08 x 1742.58,1.2 trial: leaf trim at 0.24 ns; sign-off clocks 1.994 / 0.310; kept
r44,111622,eco,0.291,0.00,0.137,34,0,n/a,2614.08 x 1742.58,1.2 layout: leaf trim at 0.21 ns and lead aim 0.64 ns; sign-off clocks 1.982 / 0.253; maximum rules 2.467 / 0.359 / slew 0.235; sign-off slack +0.349 / +0.136
r45,111616,signoff,0.349,0.00,0.136,n/a,1,2367820,2614.08 x 1742.58,make signoff --record at 5eabb58 from a clean checkout: every project check passed; sign-off 28 passed with the extra DRC rules and routing failed on net _020557_ (SIGNOFF FAIL); power 161.4 mW (clock trees 33.6)
r46,111622,eco,0.291,0.00,0.137,34,0,n/a,2614.08 x 1742.58,_020557_ routed again off Metal1 in the routed ECO (7f9047f): signoff --only routing passed
r47,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,make ci from a clean checkout of 5eabb58 on cores 8 to 14 beside r45: passed in 27 min 21 s
r48,111616,signoff,0.349,0.00,0.136,n/a,0,2367820,2614.08 x 1742.58,release 1.2: make signoff --release at 11157d0 from a clean checkout: SIGNOFF PASS, 30 passed incl. record 20 of 20; every project check passed; hand-off folder built
r49,111622,cts,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,power trial from r48's placement: clock cells sized down on slew alone; latest register 3.151 ns on the maximum rules' values at the tree stage; dropped
r50,111622,cts,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,power trial: steps that move the arrival at their loads by 15 ps at most; trees 31.90 mW at the tree stage (r48: 34.40); dropped
r51,111622,cts,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,power trial: inverters only for the tree builder; spread 0.547 ns on the flow's values and 2362 trim cells; trees 37.21 mW; dropped
r52,111622,cts,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,power trial: builder slew aim 0.20 ns alone and with r50's steps; trees 35.44 and 32.98 mW; latest 2.858 and 2.979 ns on the maximum rules' values; dropped
r53,111622,eco,0.273,0.00,0.127,n/a,0,n/a,2614.08 x 1742.58,power trial: sizing within the latest register's room on the maximum rules; 153.49 mW (sign-off power); maximum rules lead 0.858 to 0.940 ns (over 0.9); dropped
r54,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,power trial: r53 with tap roots kept and a finer memory delay cell; lead 0.859 to 0.946 ns and skew 0.483 ns on the maximum rules; dropped
r55,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,power trial: wire sensitivity budget 0.04 and 0.025 ns a register; lead up to 0.903 ns at 0.04; at 0.025 trees 29.66 mW and a trunk pin's slew 0.249 ns on the maximum rules; dropped
r56,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,power trial: engine branch buffers step down for the lead; a register pin's slew 0.262 ns on the maximum rules after a routed detour; dropped
r57,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,power trials: r57a budget 0.03 ns and room 0.06 ns: 155.53 mW; r57b budget 0.04 ns with a clock edge repair on the global routes: 154.79 mW and skew 0.475 ns on the maximum rules; dropped
r58,111622,eco,0.284,0.00,0.134,n/a,0,n/a,2614.08 x 1742.58,flow of 7936b6a: budget 0.05 ns with the repair on the global routes; 154.27 mW (sign-off power); maximum rules 2.564 / 0.423 / lead 0.818 to 0.870 / slew 0.239; sign-off clocks 1.992 / 0.276; sign-off slack +0.350 / +0.134
r59,111616,signoff,0.350,0.00,0.134,n/a,0,2335790,2614.08 x 1742.58,make signoff --record at 7936b6a from a clean checkout: r58's layout byte for byte; every project check passed; sign-off 28 passed with the extra DRC rules and lvs stopped on a crash of the layout extractor (SIGNOFF FAIL); power 154.27 mW (clock trees 26.92)
r59b,111616,signoff,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,signoff run --only lvs on r59's build alone: 11 of 11 passed in 732 s
r61,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,make ci CORES=8-14 THREADS=7 from a clean checkout of 7936b6a with an empty home beside r59: passed in 26 min 11 s
r62,111616,signoff,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,make signoff --record at c1cc42f beside r60: stopped after 1935 s when the system ran out of memory and ended the sign-off; its lvs had stopped on the extractor's crash too
r60,111616,signoff,0.350,0.00,0.134,n/a,0,2335790,2614.08 x 1742.58,make signoff --release at 303e475 from a clean checkout: every project check passed and the hand-off folder was built; sign-off 29 passed and lvs stopped on the extractor's crash (SIGNOFF FAIL); 46 min 7 s
r60b,111616,signoff,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,signoff run --release again on r60's build alone on the machine: lvs stopped on the extractor's crash again (709 s); the extractor run by hand on the same GDS finished
r63,111616,signoff,0.350,0.00,0.134,n/a,0,2335790,2614.08 x 1742.58,signoff run --release on r60's build with HOME set: SIGNOFF PASS (30 passed); lvs 11 of 11; the crashes of r59 to r62 follow an unset HOME
r64,111616,signoff,0.350,0.00,0.134,n/a,0,2335790,2614.08 x 1742.58,make signoff --record at 98313ee from a clean checkout started with HOME unset: SIGNOFF PASS (29 passed) with the extra DRC rules; power 154.27 mW; runs/signoff.csv unchanged; 108 min 20 s
r65,111616,signoff,0.350,0.00,0.134,n/a,0,2335790,2614.08 x 1742.58,make signoff --release at 823ac44 from a clean checkout: SIGNOFF PASS (30 passed); every project check passed and the hand-off folder was built; 48 min 59 s
r66,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,make ci CORES=8-14 THREADS=7 from a clean checkout of 98313ee with its own home folder beside r64's flow: passed in 31 min 20 s
r67,111622,eco,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,.ci/run (make ci) from a clean checkout of e8b9014 with HOME unset alone on the machine: function checks beside the layout checks on cores 8-14; passed in 18 min 34 s
r68,111622,final,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,r58's layout on the kit's rule files: wire capacitance 2.27 / 2.58 / 2.88 times the sign-off's typical; 34124 pins over 0.6 ns at slow on the maximum rules (worst 3.852 ns); make check-slack-rules fails on setup and slews in both modes
r69,112052,eco,0.059,0.00,0.108,34,0,n/a,2614.08 x 1742.58,trial: setup and electrical repair on the maximum rules' values at every step; placement 68.4%; maximum rules: setup -0.739 ns and latest register 2.795 ns over the 2.7 ns limit; dropped
r70,112052,eco,0.210,0.00,0.127,51,0,n/a,2614.08 x 1742.58,trial: electrical repair on the maximum rules' values at placement / tree / global routes with setup on the fitted values; 2075 pins over after routing; maximum-rule setup -2.613 ns; dropped
r71,112052,slews,0.155,0.00,0.130,58,0,2519686,2614.08 x 1742.58,trial: r70 with the electrical repair after each setup repair and a slew ECO; 65.9% utilization; maximum-rule setup -2.054 ns; dropped on area
r72,112052,slews,0.251,0.00,0.127,44,0,2525260,2614.08 x 1742.58,trial: electrical repair on the maximum rules on the global routes and in the slew ECO; 66.0% utilization; 160.05 mW (sign-off power r72b); dropped on area and power
r73,112052,slews,0.240,0.00,0.127,44,0,2435331,2614.08 x 1742.58,trial: electrical repair on the maximum rules in the slew ECO alone; 64.05% utilization; 133 pins over after its routes
r74,112052,slews,0.237,0.00,0.128,44,0,2448252,2614.08 x 1742.58,trial: r73 with 10% of the limit in hand; 13 pins over; sign-off r74b: 81 pins over 0.6 ns behind tie cells / setup +0.2395 ns / clocks pass / 157.98 mW
r75,112052,slews,0.239,0.00,0.128,44,0,n/a,2614.08 x 1742.58,trial: r74 with the tie trees sized for their load; sign-off r75b: electrical and slack pass / setup +0.2415 ns; 11 pins over on the maximum rules
r76,112052,slews,0.239,0.00,0.128,44,0,2450674,2614.08 x 1742.58,trial: slew ECO in two rounds with 10% in hand; 0 pins over; 64.39% utilization
r77,112052,slews,0.240,0.00,0.127,44,0,2442890,2614.08 x 1742.58,flow of 7f71d7d (dropped after r79): two rounds with 5% in hand; 0 pins over; maximum-rule setup -2.602 ns func / -0.931 ns shift; least-rule hold +0.122 ns; 64.22% utilization
r78,112052,slews,0.242,0.00,0.127,44,0,2437333,2614.08 x 1742.58,trial: two rounds with none in hand; 4 pins over; 64.09% utilization; dropped
r79,112052,eco,n/a,n/a,n/a,44,0,2442890,2614.08 x 1742.58,.ci/run from a clean checkout of 7f71d7d with HOME unset: failed in make check-clocks-max after 886 s; engine 0's SRAM lead 0.928 ns on the maximum rules (limit 0.9); sign-off skew at slow 0.316 ns
r80,112052,slews,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,trial: the placer's own repair on the Liberty's limit with the 700 um bound; maximum rules: latest register 2.705 ns over the 2.7 ns limit / skew 0.450 ns; dropped
r81,112052,slews,n/a,n/a,n/a,n/a,0,n/a,2614.08 x 1742.58,trial: the placer's own repair on the Liberty's limit without the bound; maximum rules: lead 0.792 to 0.942 ns over 0.9; dropped
r82,111622,slews,0.236,0.00,0.134,24,0,2424641,2614.08 x 1742.58,trial: release 1.2's placement / tree / routes / ECO byte for byte and the slew ECO in three rounds with a second timing ECO; the slew rounds took setup to -0.004 ns before it
r83,111622,slews,0.305,0.00,0.134,24,0,2425025,2614.08 x 1742.58,flow of efbfd74: r82 with 0.15 ns more setup in hand in the second timing ECO; 0 pins over on the maximum rules; setup there -2.188 ns func / -0.327 ns shift; clock as 1.2 on both; 63.82% utilization
r84,111622,slews,0.305,0.00,0.134,24,0,2425025,2614.08 x 1742.58,.ci/run (make ci) from a clean checkout of efbfd74 with HOME unset alone on the machine: passed in 22 min 28 s; r83's layout byte for byte
r85,111616,signoff,0.372,0.00,0.134,n/a,0,2425025,2614.08 x 1742.58,make signoff --release in r84's checkout: every project check passed and the hand-off folder was built; sign-off 29 passed and record failed on cell area 2425025 um2 against 2335790 recorded for release 1.2 (SIGNOFF FAIL); power 157.10 mW (clock trees 26.95); 38 min 16 s
r86,111616,signoff,0.372,0.00,0.134,n/a,0,2425025,2614.08 x 1742.58,make signoff --record in r84's checkout of efbfd74 started with HOME unset: every project check passed; SIGNOFF PASS (29 passed) with the extra DRC rules; runs/signoff.csv rewritten for release 1.3; 80 min 44 s
r87,111616,signoff,0.372,0.00,0.134,n/a,0,2425025,2614.08 x 1742.58,signoff run --release on r86's build at 78b1b14 against the new record: SIGNOFF PASS (30 passed); 30 min 49 s
r88,111616,signoff,0.372,0.00,0.134,n/a,0,2425025,2614.08 x 1742.58,make signoff --release from a fresh clean checkout of 5b1d954 with HOME unset: rebuilt r83's layout (DEF 3333f870); every project check passed; SIGNOFF PASS (30 passed); 51 min
r89,111622,slews,0.299,0.00,0.134,24,0,2425190,2614.08 x 1742.58,flow of 1d3b311: the first timing ECO moves the crossings' loads ahead of the ring port's hold cells (2 loads; 8 delay cells copied to own-clock D pins); max-rule setup func -2.185 ns / shift +0.212 ns (was -0.327); 0 pins over; clock as before on both extractions
r90,111616,signoff,0.370,0.00,0.134,n/a,0,2425190,2614.08 x 1742.58,make signoff --record from a clean checkout of 1d3b311 with HOME unset: r89's layout byte for byte (DEF 8a199e45); every project check passed; SIGNOFF PASS (29 passed) with the extra DRC rules; runs/signoff.csv rewritten; 86 min
r91,111622,slews,0.299,0.00,0.134,24,0,2425190,2614.08 x 1742.58,.ci/run from a fresh clean checkout of fe3b2ab with HOME unset: passed in 17 min 50 s; r89's layout byte for byte
r92,111616,signoff,0.370,0.00,0.134,n/a,0,2425190,2614.08 x 1742.58,make signoff --release in r91's checkout of fe3b2ab: every project check passed and the hand-off folder was built; SIGNOFF PASS (30 passed); 35 min
r93,111622,slews,0.299,0.00,0.134,24,0,2425190,2614.08 x 1742.58,.ci/run from a fresh clean checkout of e379c1c (the docs of release 1.3) with HOME unset: passed in 18 min 53 s; r89's layout byte for byte
r94,111861,functional_eco,0.295,0.00,0.137,n/a,0,n/a,2614.08 x 1742.58,release 1.4's ECO on release 1.3's final database in the working build: trials a to g (runs/r94_functional_eco.rst); final stage 24 registers and 78 gates copied; 314 cells added; 15 swept; 478 nets routed again; maximum rules func -2.193 ns and no pin over the limit; every project check passed with LAYOUT=eco
r95,111855,signoff,0.364,0.00,0.137,n/a,0,2429810,2614.08 x 1742.58,make signoff --record SIGNOFF_LAYOUTS=eco from a clean checkout of 1918410 with HOME unset: both layouts byte for byte as r94 (DEF 8a199e45 and a2e51227); every project check passed on both; sign-off of the ECO 29 passed and rtl failed (a tool fault; signoff/pending); power 157.36 mW; 103 min
r96,111622,slews,0.299,0.00,0.134,24,0,2425190,2614.08 x 1742.58,.ci/run from a clean checkout of c211ea4 with HOME unset: passed in 21 min 46 s with the patched bench beside the layout checks and the ECO's stage and checks after them; both layouts byte for byte as r95
r97,111616,signoff,0.370,0.00,0.134,n/a,0,2425190,2614.08 x 1742.58,signoff run --release of release 1.3's configuration in r95's checkout of 1918410: release 1.3's unchanged layout (DEF 8a199e45); SIGNOFF PASS (30 passed); 32 min
r98,111622,slews,0.299,0.00,0.134,24,0,2425190,2614.08 x 1742.58,.ci/run from a clean checkout of 51932ce (release 1.4's documents and records) with HOME unset: passed in 23 min 18 s
r99,n/a,signoff,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,signoff run --only rtl of the ECO's configuration on the working build's ECO'd layout (DEF a2e51227) to try the tool row again with the same sign-off 1.6d: 5575 of 20809 registers reported as differing as in r95; 467 s
r100,111622,slews,0.299,0.00,0.134,24,0,2425190,2614.08 x 1742.58,.ci/run from a clean checkout of 2f1999e with HOME unset after a CI run had stopped on a full disk: passed in 22 min 45 s; both layouts byte for byte as r95; build 20 GB at the end
r101,111622,slews,0.299,0.00,0.134,24,0,2425190,2614.08 x 1742.58,.ci/run from a clean checkout of 4e29f25 (CI asks for 25 GB free) with HOME unset: passed in 21 min 32 s; both layouts byte for byte as r95; build 20 GB at the end
r102,n/a,slews,0.242,0.00,0.126,n/a,0,n/a,2614.08 x 1742.58,first layout of release 1.5's sources (first ring port mend) in the working tree; sign-off --only slack: setup +0.230 ns on a slot SRAM read register 430 um from its pin; maximum rules func -1.853 ns; 0 pins over
r103,n/a,slews,0.398,0.00,0.129,n/a,0,n/a,2614.08 x 1742.58,read registers moved to their memory pins; sign-off --only slack: setup +0.391 ns; maximum rules func -2.150 ns; one ring trunk clock pin at 0.27 ns on the maximum rules
r104,111026,slews,0.286,0.00,0.128,n/a,0,n/a,2614.08 x 1742.58,ring trunk repeaters at most 550 um apart and a fourth slew round; sign-off --only slack before the fourth round: setup +0.330 ns; after it maximum rules func -2.046 ns and 0 pins over; final DEF 784053bd7df2
r105,111026,checks,0.286,0.00,0.128,n/a,0,n/a,2614.08 x 1742.58,make signoff --record from a clean checkout of a320ff3 with HOME unset: r104's layout byte for byte (DEF 784053bd7df2); stopped at check-clocks-max with engine 1's SRAM lead 0.941 ns on the maximum rules (limit 0.9)
r106,n/a,slews,0.309,0.00,0.127,n/a,0,n/a,2614.08 x 1742.58,inverter pairs for the memory groups in the tree and on the routed wires and clock cells sized in the fourth slew round; sign-off --only slack: setup +0.328 ns; memory lead 0.754 to 0.831 ns and 0 pins over on the maximum rules; func -2.122 ns; final DEF 776f1a7ce8c1
r107,111020,signoff,0.328,0.00,0.128,n/a,0,2470670,2614.08 x 1742.58,make signoff --record from a clean checkout of 08b60b5 with HOME unset: r106's layout byte for byte (DEF 776f1a7ce8c1); every project check passed; SIGNOFF PASS (29 passed) with the extra DRC rules; power 161.0 mW (2.5% over release 1.3); runs/signoff.csv rewritten; 107 min
r108,111020,slews,0.309,0.00,0.127,n/a,0,2470670,2614.08 x 1742.58,.ci/run from a clean checkout of bcffd36 with HOME unset beside r107's sign-off: passed in 30 min 11 s; r107's layout byte for byte
r109,111020,slews,0.309,0.00,0.127,n/a,0,2470670,2614.08 x 1742.58,.ci/run from a clean checkout of 6569327 with HOME unset: passed in 24 min 22 s; r107's layout byte for byte
r110,111020,signoff,n/a,n/a,n/a,n/a,n/a,n/a,2614.08 x 1742.58,signoff run --only power again on release 1.4's layout (157.36 mW) and on run r106's layout (161.00 mW) with the per-instance file summed by flow step: leaf trim 80 to 789 cells (+1.38 mW); setup repair buffers +1.23 mW; slew repair buffers +1.15 mW (runs/r110_release_1_5_power.rst)
r111,111020,slews,0.221,0.00,0.109,n/a,0,n/a,2614.08 x 1742.58,edge repair on the maximum rules' values before the tap balance: power sizing target 2.793 ns (2.888 in r106); 827 trim cells; maximum rules func -2.012 ns; power 160.98 mW
r112,111020,slews,0.268,0.00,0.129,n/a,0,n/a,2614.08 x 1742.58,r111 and the first timing ECO by few cells (no buffering step): power 160.20 mW; maximum rules func -2.317 ns
r113,111020,slews,0.056,0.00,0.128,n/a,0,n/a,2614.08 x 1742.58,r111 and each early branch delayed whole (172 trim cells): power 159.02 mW; sign-off setup +0.137 ns on engine 1's products; maximum rules func -2.251 ns
r114,111020,slews,0.261,0.00,0.127,n/a,0,n/a,2614.08 x 1742.58,r112 and the shared trim (479 cells): power 159.18 mW; sign-off setup +0.279 ns; maximum rules func -2.196 ns; r114b with sg13g2_buf_1 as the trim cell took 2229 cells and was stopped
r115,111020,slews,0.298,0.00,0.127,n/a,0,n/a,2614.08 x 1742.58,r111 and the shared trim (479 cells): power 159.63 mW; sign-off setup +0.308 ns and hold +0.127 ns; maximum rules func -2.048 ns; kept (commit 861fdf1)
r116,111020,slews,0.292,0.00,0.127,n/a,0,n/a,2614.08 x 1742.58,the shared trim alone (437 cells): sign-off setup +0.297 ns; maximum rules func -2.048 ns; power 159.71 mW
r117,111020,slews,0.254,0.00,0.127,n/a,0,n/a,2614.08 x 1742.58,r116 and the first timing ECO by few cells with the second using every step: maximum rules func -2.086 ns; sign-off not run
r118,111020,signoff,0.308,0.00,0.127,n/a,0,2467217,2614.08 x 1742.58,make signoff --record from a clean checkout of 861fdf1 with HOME unset on 11 threads: r115's layout byte for byte (DEF caa37381c389); every project check passed; SIGNOFF PASS (29 passed) with the extra DRC rules in 130 min; power 159.63 mW (1.6% over release 1.3's; open)
r119,111020,signoff,0.308,0.00,0.127,n/a,0,2467217,2614.08 x 1742.58,signoff --release in a clean checkout of e5042cc after make final views and the project's checks and make handoff RUN=r119 there with HOME unset: layout byte for byte (DEF caa37381c389); SIGNOFF PASS (30 passed; record within 2% of r118); the kit's extra DRC rules left out at this size (590 rules)
r120,111020,slews,0.298,0.00,0.127,n/a,0,2467217,2614.08 x 1742.58,.ci/run from a clean checkout of 861fdf1 with HOME unset beside r118's sign-off: passed in 39 min 18 s; r115's layout byte for byte
