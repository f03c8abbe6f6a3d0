run,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,synthesis,4bca021,-1.000,-349.7,,,,2680294,first synthesis of the whole RTL; 74848 cells (70118 without buffers and ties); slack by ideal clocks and fan-out wires before repair
001,global placement,8e3b772,-1.934,-24.3,,,,,scan flip-flops in; worst path output queue byte select
001,detailed placement,8e3b772,0.537,0.0,,,,1924274,after resizing and repair; core utilization 55.8%; 71698 cells at OUT_QUEUE_DEPTH 8
002,clock tree,8e3b772+flow,-53.006,-2195.6,0.100,,,,layout SDC with scan_en and test_mode free; ring_dout under the working mode's crossing bound
002,clock tree,8e3b772+flow,-0.831,-31.8,0.100,,,,scan_en free; chain heads from pix_data[7:0] under the crossing bound stopped repair
002,clock tree,8e3b772+flow,0.203,0.0,0.100,,,,working-mode SDC with a setup exception for the chain heads; shift-mode hold pass after
003,global route,8e3b772+flow,-0.32,-0.3,,1754,,1995493,no setup margin; overflow counts tracks over the adjusted capacity (all edges keep free tracks)
003,detailed route,8e3b772+flow,-0.50,-1.5,,,0,1995503,no setup margin; union loop 0.50 ns short after extraction
003,detailed route,8e3b772+flow,0.116,0.0,0.271,,0,,SETUP_SLACK_MARGIN 0.4; core_clk met after extraction at the slow corner
004,detailed route,8e3b772+flow,0.116,0.0,-1.968,,0,,record outputs with a hold exception; one corner at a time they miss by 1.97 ns (slow) and 1.05 ns (fast)
004,detailed route,8e3b772+flow,0.116,0.0,0.097,,0,,own rec_clk pad driver and hold repair on the record outputs; record hold +2.366 slow and +0.748 fast
005,detailed route,RTL before 04debc9+flow,,,,,0,,slow-corner skew 0.685 ns (fail) with repair free to move clock branches
005,detailed route,RTL before 04debc9+flow,,,,,0,,SKIP_LAST_GASP and record search 400 um; skew 0.604 ns (fail)
005,detailed route,RTL before 04debc9+flow,,,,,0,,early branches padded and record leaf 0.15 ns late; skew 0.483 ns slow and 0.147 ns fast
006,clock tree,04debc9+flow,0.625,0.0,0.100,,,,final RTL; placement estimates at the slow corner; shift-mode hold pass from 0.041 to 0.100
006,global route,04debc9+flow,0.62,0.0,,4162,,,tracks over the adjusted capacity on 3407 edges; every edge keeps free tracks
006,detailed route,04debc9+flow,0.28,0.0,0.117,,0,2008847,one round of repair on extracted wires; sign-off slow setup -2.317 (scan inputs) and -0.160 on core paths; typ -0.086; utilization 58%
007,GDS,04debc9+flow,,,,,,,seal ring and fill; kit density deck: all chip densities pass (GatPoly 15.2%); M2Fil.h 6 windows under 25% (lowest 19.7%)
008,sign-off (whole),2797ee6,-0.160,-3.5,0.117,,,,first whole run: netlist checks stopped on a cell and net of one name; port budgets counted from the mean arrival; scan heads in the core
008,sign-off (whole),ea41fe5,-0.190,-0.96,-0.015,0,6894,1316200,second whole run: setup miss on the frame-store read into the root look-up; DRC and LVS faults from the fill only; RTL frozen at 04debc9
009,sign-off slack,d694d1b,-0.227,-1.57,-0.188,5498,,,frame-store register stage; flow parasitics of run 008; kept reset delay cells broke the release bound in the flow
009,sign-off slack,732571a,0.233,0.0,0.084,70,,,parasitics fitted to sign-off; adjustments 0.2 0.2 0 0.15; removal delay per reset branch; skew 0.631 ns slow
009,sign-off slack,732571a+two-cut stacks,0.527,0.0,0.033,5,,,record leaf aimed 0.1 ns ahead; skew 0.550 ns slow
010,sign-off (whole),979a60a,0.435,0.0,0.022,,3,1328017,record leaf slew 326 ps; M4Fil.h in 3 windows; stale record figures; ring runs open as a simulator fault
011,sign-off (whole),be69090,0.271,0.0,0.024,7,0,1324374,all checks pass but record (stale figures); ring runs open as a simulator fault; own arrival check skew 0.664 ns slow
012,sign-off (whole release),20242cf,0.452,0.0,0.014,8,0,1323650,release 1.0; all checks pass but the ring runs (simulator fault; failed under the release bars) and record (setup moved 0.18 ns); own checks pass; skew 0.406 ns slow
013,sign-off (whole),ecb43d2,0.452,0.0,0.014,8,0,1323650,SIGNOFF OPEN: only the ring runs open (simulator fault); own checks pass
014,sign-off (whole),a5e0136,0.452,0.0,0.014,8,0,1323650,SIGNOFF OPEN: only the ring runs open (simulator fault; retried with command version 1.6d); own checks pass with the strict antenna check (0 markers; rerun at ae03f86 after a path fault)
015,sign-off (whole),e3f3554,0.252,0.0,0.119,0,0,1331458,SIGNOFF FAIL: record (setup moved from the recorded 0.452 ns; figures recorded after with --record) and the ring runs open (simulator fault); no global-route overflow; own checks pass
016,sign-off (whole),c27c1bc,0.252,0.0,0.119,0,0,1331458,SIGNOFF OPEN: only the ring runs open (simulator fault); layout of run 015 (same final DEF); record passes; own checks pass
017,sign-off (whole release),1baf805,0.252,0.0,0.119,0,0,1331458,release 1.1; layout of runs 015 and 016 (same final DEF); all checks pass but the ring runs (simulator fault; failed under the release bars); record passes; own checks pass
018,retry (--only gatesim) and view probe,1baf805,,,,,,,the ring runs under the sign-off command failed again (simulator fault); the slow and fast timing models written without the board driving cell equal run 017's within 0.00001 ns
019,sign-off (--only drc with the extra rules),d124896,,,,,0,,the kit's extra DRC rules on release 1.1's layout (build of run 017): no marker; 869 Pad.fR markers inside the pads noted and not counted as in run 017
020,sign-off (whole),ec2ebd4,0.252,0.0,0.119,0,0,1331458,SIGNOFF OPEN on a new machine from a clean clone: same final DEF as runs 015 to 017; only the ring runs open (simulator fault; tried again); first whole run with the kit's extra DRC rules (no marker); own checks pass
021,own check timing-sim (workload and ring run with the layout's delays),f6ad0a6,,,,,,,on run 020's build: BENCH PASS at the slow corner (longest delays) and the fast corner (shortest) for both runs; no timing-check violation after the first reset release but on synchronizer first stages; trigger_cycles 17.78 slow and 17.22 fast; the judgement fails a run with a 5 ns clock
022,probe: the bench's other eight runs with the layout's delays,901cfd3,,,,,,,on run 020's build: all BENCH PASS at slow and fast; violations outside the synchronizers in resets (943 slow; each 5.2 to 10.8 ns after a reset assertion; 238 fast; not explained) and framing (1 slow; not examined); not in make timing-sim
023,own checks timing-sim and timing-scan (nine bench runs and the scan shift with the layout's delays); retry (--only gatesim),348f562,,,,,,,on run 020's build: the ring runs failed again under the sign-off command; every miss of run 022 lies 1.7 to 10.8 ns after a reset assertion of its own run; the judgement allows data-check misses 30 ns after one; nine bench runs and the scan shift pass at slow and fast
024,sign-off (whole),5c0379b,0.252,0.0,0.119,0,0,1331458,SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017 and 020; only the ring runs open (simulator fault; tried again); own checks pass with nine bench runs and the scan shift and capture simulated with the layout's delays
025,"sign-off (--only gatesim; --only lock,design,bench,coverage,mutants,gatesim) and own checks ring-netlist, timing-sim",4f0b018,,,,,,,on run 024's build: the ring runs failed again under the sign-off command; three bench cases catch four surviving control mutants (19 of 20 caught; 28 of 30 over all modules); a bench deadline that left out the sweep's order failed the directed run with delays at the fast corner and was corrected; nine bench runs with delays pass at slow and fast
026,sign-off (whole),dacad69,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020 and 024; only the ring runs open (simulator fault; tried again); control mutants 95% with the bench cases of run 025; own checks pass"
027,"sign-off (--only gatesim; --only lock,design,bench,coverage,mutants,gatesim) and own check timing-sim",e59c7e4,,,,,,,"on run 026's build: the ring runs failed again under the sign-off command; the overload run drives RECORDS_DROPPED to 0xffff and catches the last surviving control mutant (20 of 20; 28 of 30 over all modules); the sweep passes at most about 4.2 records a frame (finding B1, specification text); root labels checked on the chosen-label case; 18 runs with delays pass, the overload run in 19 minutes a corner"
028,sign-off (whole),4f2b7d0,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020, 024 and 026; only the ring runs open (simulator fault; tried again); control mutants 100%; the three planted faults each fail their bench run; own checks pass, the overload run with delays in 15 minutes a corner"
029,"sign-off (--only gatesim; --only faults)",9a0652d,,,,,,,"on run 028's build: the ring runs failed again under the sign-off command; the fast Liberty view is unchanged without set_driving_cell; a label census in the framing run catches a label lost at each pixel link reset, planted as a fourth fault (4 of 4 caught)"
030,sign-off (whole),9a0652d,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020, 024, 026 and 028; only the ring runs open (simulator fault; tried again); the four planted faults each fail their bench run, the framing census included; own checks pass, the framing run with delays with its census"
031,"sign-off (--only gatesim) and own check timing-sim, two runs",6cea18c,,,,,,,"on run 030's build: the ring runs failed again under the sign-off command; the shower run with seed 2 and the second resets run pass with delays from a random start at both corners, with the same checks after the first release as from 0; timing-sim now has all ten bench runs"
032,sign-off (whole),861468c,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020, 024, 026, 028 and 030; only the ring runs open (simulator fault; tried again); the four planted faults each fail their bench run; own checks pass, all ten bench runs with delays, two from a random start"
033,"sign-off (--only gatesim; --only lock,design,bench,coverage,mutants,faults)",bd3ae56,,,,,,,"on run 032's build: the ring runs failed again under the sign-off command; the interface description now settles undefined register bits, request bits 23:16, CONTROL bits 8 and 9 in test mode, TRIGGERS with the pin disabled and STATUS bit 3 after a pixel link reset, and the bench checks them; four more planted faults (8 of 8 caught), coverage 100% and 100%, mutants 93% and 100%"
034,sign-off (whole),bd3ae56,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020, 024, 026, 028, 030 and 032; only the ring runs open (simulator fault; tried again); the eight planted faults each fail their bench run; own checks pass, the ring run's new register checks on both netlists and with delays at both corners"
035,"sign-off (--only lock,design,bench,coverage,mutants,faults)",4dda1fb,,,,,,,"the bench accepted RUNS with or without the dropped runs, and a fault that counts them passed all ten runs; the interface description now gives the rule and the bench holds every counter check to it (9 of 10 runs fail the fault), planted as a ninth fault (9 of 9 caught)"
036,sign-off (whole),4dda1fb,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020, 024, 026, 028, 030, 032 and 034; only the ring runs open (simulator fault; tried again); the nine planted faults each fail their bench run; own checks pass with the same timing-check counts as run 034"
037,sign-off (--only gatesim),3d13fbd,,,,,,,"on run 036's build: the ring runs failed again under the sign-off command, with the same 57 errors"
038,"sign-off (--only lock,design,bench,coverage,mutants,faults)",389b682,,,,,,,"a run finder whose fourth run takes the later runs failed one bench run with one error; the directed run now sends 81 columns with more than four runs and fails it with 124 errors, planted as a tenth fault (10 of 10 caught), coverage 100% and 100%, mutants 93% and 100%"
039,"sign-off (--only lock,design,bench,coverage,mutants,faults)",f9c5959,,,,,,,"the interface description now states the 15 waiting trigger pulses, that queued records and waiting pulses are still sent after CONTROL bits 1 and 0 are cleared, and that the last beat before pix_clk stops waits at the pads; the directed run checks all three, six scratch faults each fail it, two planted (12 of 12 caught)"
040,sign-off (whole),f9c5959,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020, 024, 026, 028, 030, 032, 034 and 036; only the ring runs open (simulator fault; tried again); the twelve planted faults each fail their bench run; own checks pass, the directed run's new cases on both netlists and with delays at both corners"
041,"sign-off (--only lock,design,bench,coverage,mutants,faults)",771b317,,,,,,,"a threshold write over a living cluster and a STATUS clear against an event are stated; the directed run checks the first; 12 of 12 faults caught, coverage 100% and 100%, mutants 93% and 100%"
042,sign-off (whole),8aa9a28,0.252,0.0,0.119,0,0,1331458,"SIGNOFF OPEN from a clean clone: same final DEF as runs 015 to 017, 020, 024, 026, 028, 030, 032, 034, 036 and 040; only the ring runs open (simulator fault; tried again); the twelve planted faults each fail their bench run; own checks pass, the threshold case on both netlists and with delays; a census at the end of the workload run lowered its power figure from 73.41 to 72.31 mW and was taken out again"
043,"trial layouts (flow to final DEF, --only slack,electrical,parasitics and crossings) and short runs",f84f8ee,0.157,0.0,0.114,4,0,,"records of clusters older than 127 frames went wrong and slow tracks never fired: frame order by age, two bench cases fail the old RTL with 6 errors; first layout of the new RTL at -0.299 ns setup, -0.281 ns shift hold and 2 slew misses; trials E1 to E5 give a slew and load repair after the global-route timing repair, three routed rounds aiming 0.6 ns, shift-mode hold on the routed wires and scan stitching off synchronizer first stages; E5 +0.157 ns, +0.114 ns; the delivered shift-mode constraints now propagate their clocks (read alone: hold -0.152 ns before, +0.081 ns after, trial E3)"
044,"sign-off (whole, stopped)",cac13e8,0.321,0.0,0.076,13,0,,"stopped after crossings failed: the pixel reset synchronizer's first stage headed scan chain 1 with a lockup latch behind it; 17 other groups had passed"
045,sign-off (whole),f84f8ee,0.157,0.0,0.114,4,0,1339967,"SIGNOFF OPEN from a clean clone with --record: 29 groups passed, only the ring runs open (simulator fault; tried again), record wrote the new layout's figures; the twelve planted faults each fail their bench run; own checks pass but the clock arrival check: skew 0.748 ns at the slow corner against 0.6, gated branches 0.5 to 0.55 ns late"
046,sign-off (whole; own checks beside the command),13d4014,0.422,0.0,0.122,11,0,1327838,"SIGNOFF OPEN from a clean clone with --record: 29 groups passed, only the ring runs open (simulator fault; tried again), record wrote the layout's figures; twelve planted faults caught; own checks pass but the clock arrival check, which failed on an unloaded clock buffer left by the gated-branch hanging (skew 0.545 ns slow, 0.225 ns fast, within 0.6); commit a99d539 removes it, judged on a trial only; shift view read alone: hold +0.127 ns against +0.122 ns at the command"
047,sign-off (whole; own checks beside the command),5c45d5e,0.382,0.0,0.121,0,0,1329300,"SIGNOFF OPEN from a clean clone with --record: 29 groups passed, only the ring runs open (simulator fault; tried again); final DEF that of trial E7 (unloaded clock buffers removed); every own check passed, the clock arrival check too (skew 0.520 ns slow, 0.230 ns fast); views-signoff on the views extracted by the layout tool: +0.058 ns at rec_data[7] against 0.05 ns, failed; the extraction of the final DEF's database matched the command's and passed within 0.011 ns; global routing's last count 1 track on 1 edge, none after the timing repair"
048,sign-off (whole; own checks beside the command),5358971,0.382,0.0,0.121,0,0,1329300,"SIGNOFF OPEN from a clean clone with --record: 29 groups passed, only the ring runs open (simulator fault; tried again); layout that of run 047; every own check passed; the views' SPEF from the extraction of the final DEF's database: views-signoff within 0.011 ns (slow) and 0.004 ns (fast) of the command; pixel inputs setup +1.037 ns (slow), hold +1.675 ns (fast) by the command, +1.037 and +1.677 ns by the views; shift view read alone: hold +0.122 ns against +0.121 ns"
