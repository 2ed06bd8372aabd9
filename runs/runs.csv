run,commit,engines,stage,wns_ps,tns_ps,hold_ps,overflow,drc,synth_cells,area_um2,note
001,working tree before 2262cb5,4,synthesis,-101,,,,,192852,95526,synthesis estimate of the layout; ENGINES set to 2 from this count
002,working tree before 2262cb5,4,placement,-115.2,-1596.4,2.6,0.0996,,192852,98707,SS 5% OCV ideal clocks; overflow is the placer's density figure
003,5dbc6dc,2,placement,-219.2,-3039.7,-9.1,0.0988,,92573,50043,first two-engine floorplan; x1 inverters on channel wires
004,2ad7f4b,2,placement,0.0,0.0,-9.1,0.0996,,92573,49983,setup repair and x8 drivers at the channel mouths; worst setup slack +43.3 ps
005,652c0b1,2,sign-off (routed),0.0,0.0,3.1,344 over reserve / 0 over capacity,0,92551,50820,full sign-off: setup +36.8 ps at SS and hold +3.1 ps at FF extracted; grid failed (45738 untied supply pins) and drop not run
006,a7e1b72,2,routed,0.0,0.0,8.4,315 over reserve / 0 over capacity,0,92551,50764,supply pins tied on every save; grid passes; static drop 7.63% VDD and 7.26% VSS (flow timing on extracted wires)
007,a2d46cd,2,routed,0.0,0.0,10.5,309 over reserve / 0 over capacity,0,92551,51045,M7-M9 at half pitch and memory M5 straps at 1.08 um; static drop 1.87% VDD and 1.74% VSS (flow timing on extracted wires)
008,a2d46cd,2,sign-off (routed),0.0,0.0,10.5,309 over reserve / 0 over capacity,0,92551,51045,SIGNOFF PASS in both modes at SS TT FF: setup +25.9 ps at SS and hold +10.5 ps at FF; drop 1.87%; power 178.6 mW
009,working tree before ba4b26c,2,global route,0.0,0.0,11.2,1 over reserve / 0 over capacity,,92551,50940,count memories face a logic channel on the band side (10.2 um) and codes and workspace a second one (5.7 um); 2 tracks at the first route
010,ba4b26c,2,routed,0.0,0.0,7.9,0 over reserve / 0 over capacity,0,92551,50982,channels of 10.74 and 5.16 um; sign-off subset passes: setup +36.6 ps at SS and hold +7.9 ps at FF extracted; drop 1.89%
011,cef699d,2,sign-off (routed),0.0,0.0,7.9,0 over reserve / 0 over capacity,0,92551,50982,clean checkout make signoff with --record: SIGNOFF PASS; setup +36.6 ps at SS and hold +7.9 ps at FF; drop 1.89%; power 178.7 mW; 105912 placed cells; utilization 65.6%
012,18d8b3a (layout of cef699d),2,release,0.0,0.0,7.9,0 over reserve / 0 over capacity,0,92551,50982,signoff --release after make views on run 011's clean checkout: SIGNOFF PASS with 30 passed; lock rebuilt and record pass
013,1ecaca6,2,routed,0.0,0.0,9.1,1 over reserve / 0 over capacity,0,83703,,first layout after the builder's recovery with release 1.0's settings (density 0.65; channels 10.74 and 5.16 um); one gcell edge over the reserve in engine 0's count channel; flow slack +17.5 ps setup and +9.1 ps hold
014,1ecaca6 with density 0.58,2,global route,0.0,0.0,7.4,0 over reserve / 0 over capacity,,83703,,trial: density 0.58 spreads the smaller netlist over about release 1.0's footprint; flow slack at global route +23.9 ps setup and +7.4 ps hold
015,1ecaca6 with density 0.58 and channels 9.92/5.98,2,global route,0.0,0.0,7.3,7 over reserve / 0 over capacity,,83703,,trial: channels split by the pins that face them (840 to 507); the narrower count channel overflows
016,366fbfb with port buffers held,2,routed,0.0,0.0,9.3,1 over reserve / 0 over capacity,0,83703,,density 0.58 and port buffers held from repair (run 014's layout had lost the buffer of s_axis_tdata[37]); one edge over in the count channel again
017,366fbfb with channels 11.28/4.62,2,global route,0.0,0.0,7.8,0 over reserve / 0 over capacity,,83703,,trial: 0.54 um moved from the memory channel to the count channel; no overflow
018,366fbfb with density 0.55,2,global route,0.0,0.0,9.4,2 over reserve / 0 over capacity,,83703,,trial: lower density alone leaves two edges over in the count channel
019,594da93,2,routed,0.0,0.0,7.4,0 over reserve / 0 over capacity,0,83703,49070,channels 11.28 and 4.62 um at density 0.58; flow slack +31.8 ps setup and +7.4 ps hold; sign-off subset (routing slack electrical) and the project's checks pass
020,dd29743,2,sign-off (routed),0.0,0.0,7.7,0 over reserve / 0 over capacity,0,83703,49056,clean checkout make signoff with --record: SIGNOFF PASS with 29 passed; setup +37.3 ps at SS and hold +7.7 ps at FF; drop 1.85%; power 177.9 mW; 95425 placed cells; utilization 63.2%
021,0905791 (layout of dd29743),2,release,0.0,0.0,7.7,0 over reserve / 0 over capacity,0,83703,49056,signoff --release after make views and make commit-views on run 020's clean checkout: SIGNOFF PASS with 30 passed; lock rebuilt and record pass
022,395a62a,2,sign-off (routed),0.0,0.0,7.7,0 over reserve / 0 over capacity,0,83703,49056,bse from a clean checkout after the engine's scan ports (make signoff): SIGNOFF PASS with 29 passed; synthesized netlist byte-identical to release 1.1's; every figure as run 020; 4050 s
023a,working tree before 6c50630,engine,global route,0.0,0.0,,4 edges over reserve,,38348,,bse_engine trial: 6 um channels between the small memories; edges over by one track on M6 at the east count memory
023b,working tree before 6c50630,engine,routed,0.0,0.0,,0 over reserve,69,38348,,bse_engine trial: 9 um channels; 69 router faults at one count memory whose pin column sat on an M3 track
023c,working tree before 6c50630,engine,routed,0.0,0.0,,0 over reserve,1467,38348,,bse_engine trial: every small memory's pins on M5 tracks; faults at all four count memories
023d,working tree before 6c50630,engine,routed,0.0,0.0,,0 over reserve / tightest gcell 100%,9,38348,,bse_engine trial: 26 um logic strip (core 289.7 um tall as the plan's frame)
023e,working tree before 6c50630,engine,routed,0.0,0.0,,0 over reserve,3,38348,,bse_engine trial: 35 um logic strip (core 298.6 um)
023f,working tree before 6c50630,engine,routed,0.0,0.0,10.4,0 over reserve / 0 over capacity,0,38348,23941,bse_engine: 44 um strip and memory pins between the M3 and M5 tracks; flow slack +72.8 ps setup and +10.4 ps hold; frame 129.6 x 312.12 um
023,working tree before 6c50630,engine,sign-off (routed),0.0,0.0,10.4,0 over reserve / 0 over capacity,0,38348,23941,bse_engine first full sign-off: 25 passed; structure (start_length unread) mutants and record failed; bench was the two-engine list
024,6c50630 (layout of 023f),engine,sign-off (routed),0.0,0.0,10.4,0 over reserve / 0 over capacity,0,38293,23941,bse_engine with the quad's bench and --record: 26 passed; mutants 83.3% (25 of 30) against 85%; setup +78.6 ps SS; hold +10.4 ps FF; drop 0.87/0.93% of 2.0%; 86.5 mW
025,269f3f4,2,sign-off (routed),0.0,0.0,7.7,0 over reserve / 0 over capacity,0,83703,49056,bse from a clean checkout after the bench changes: 28 passed; record failed on the bench's two new figures (blocks_in_flight 3 and turnaround_cycles 225066) that runs/signoff.csv lacked; 4475 s
026,484820b,quad,sign-off (routed),0.0,0.0,6.1,0 over reserve / 0 over capacity,0,9214,,bse_quad first full pass with --record: 26 passed; power and ir stop on the locked memory power entries; levels fails with the engine's mutants; faults failed on its configuration (fixed after); setup 0 ps at a lockup latch by borrowing; hold +6.1 ps FF; mutants 26 of 30; 2676 s
027,8c855e8 (layouts of 024 and 026),quad,flat timing,0.0,0.0,3.8,,,162080,,both levels' final netlists and parasitics in sta: setup met in every session (0 ps at a lockup latch; +114.8 ps func FF); hold +13.2 ps SS and +3.8 ps FF func; +5.6 ps FF shift; 0 unannotated drivers with loads; 351 s
028,fb8f954,2,sign-off (routed),0.0,0.0,7.7,0 over reserve / 0 over capacity,0,83703,49056,bse in run 022's checkout with --record: SIGNOFF PASS with 28 passed (record recording); the bench's two new figures written to runs/signoff.csv; every other figure as run 020; 3779 s
029,a8a5c45 (layout of 026),quad,sign-off power and ir only,,,,,,,,bse_quad with the new limits: power 7.10 mW and drop 0.50% VDD / 0.49% VSS of 1.8%; both checks run and pass; the engines counted with no power while the engine's own run had failed
030,9b61736 working tree (layout of 024),engine,sign-off (routed),0.0,0.0,10.4,0 over reserve / 0 over capacity,0,38293,23941,bse_engine with the memory models' read check: mutants 28 of 30 (survivors 2 and 27); failed only on the stale pending row of its mutants; record 17 of 17; a run without the mutant check before it passed 29 and its record 16 of 16
031,working tree (layout of 026),quad,routed (flow only),0.0,0.0,9.1,,,9214,,stream inputs' port nets held from repair: hold delay moved to the decode registers' data pins and the s_axis class fell from +19.6 to +12.6 ps on the views' parasitics; not kept
032,cbf71ee (clean checkout),2,sign-off (routed),0.0,0.0,7.7,0 over reserve / 0 over capacity,0,83703,49056,bse in a clean-checkout make signoff with --record beside the levels: SIGNOFF PASS with 29 passed (record recording; runs/signoff.csv unchanged); every figure as run 020; mutants 27 of 30 and 19 of 20; every own check passed; 71 min of sign-off
033,cbf71ee (clean checkout),engine,sign-off (routed),0.0,0.0,10.4,0 over reserve / 0 over capacity,0,38293,23941,bse_engine in the same make signoff with --record: SIGNOFF PASS with 29 passed; mutants 93.3% (28 of 30) and 90% (18 of 20); setup +78.6 ps SS; hold +10.4 ps FF; drop 0.87% VDD and 0.93% VSS of 1.2%; 86.5 mW; runs/signoff.csv unchanged; engine check and proof passed
034,cbf71ee (clean checkout),quad,sign-off (routed),0.0,0.0,6.1,0 over reserve / 0 over capacity,0,9214,,bse_quad in the same make signoff with --record: SIGNOFF PASS with 31 passed; levels pass on run 033; power 353.1 mW with each engine at its own 86.5 mW; drop 1.53% VDD and 0.79% VSS of 1.8% (sum with the engine 2.40% and 1.72%); mutants 28 of 30 and 20 of 20; faults pass; flat timing as run 027; own checks and proof passed; make signoff 6864 s
035,cbf71ee (parasitics of 033 and 034),quad,margin table,0.0,0.0,3.8,,,162080,,make margin-table: 162 figures at the engine level top level and flat; s_axis inputs +20.1 ps top and +32.6 ps flat; top flop to flop +75.2 ps; whole-design figures within 2.1 ps of sign-off's
036,cbf71ee (clean checkout),engine,sign-off --release,0.0,0.0,10.4,0 over reserve / 0 over capacity,0,38293,23941,bse_engine release: SIGNOFF PASS with 30 passed; lock rebuilt (4 of 4) and record (17 of 17) pass
037,4ccd433 (clean checkout),quad,sign-off --release,0.0,0.0,6.1,0 over reserve / 0 over capacity,0,9214,,bse_quad release: SIGNOFF PASS with 32 passed; lock rebuilt (4 of 4) record (18 of 18) levels goals and faults pass; 3083 s
038,53e19dc,quad,bench (2.0 RTL),,,,,,,,make eco-cases-on-2.0: the ECO's bench model and cases on 2.0's RTL (every patch but the RTL's); tuser_discard and tuser_data hang (watchdog after 80262 and 80361 core cycles) and queue_full fails (input beat 25 of 35 accepted while 24 packets wait); all three pass with the RTL patch
039,7530ac0,quad,ECO proof (plant),,,,,,,,make eco-miswire-check: the ECO script with the head entry's new bits read through two tail decodes; eqcheck NOT-EQUIVALENT at m_axis_tdata[60]
040,a9693f6 (clean checkout),2,sign-off (routed),0.0,0.0,7.7,0 over reserve / 0 over capacity,0,83703,49056,bse in a clean-checkout make signoff with --record beside the levels: SIGNOFF PASS with 29 passed; figures as run 032 (runs/signoff.csv unchanged); own checks pass
041,a9693f6 (clean checkout),engine,sign-off (routed),0.0,0.0,10.4,0 over reserve / 0 over capacity,0,38293,23941,bse_engine in the same make signoff: SIGNOFF PASS with 29 passed; figures as run 033; survivors 2 27 93 94; 3325 s beside the flat block and CI
042,a9693f6 (clean checkout),quad,sign-off (routed),0.0,0.0,6.1,0 over reserve / 0 over capacity,0,9214,,bse_quad 2.0 in the same make signoff: SIGNOFF PASS with 31 passed; levels on run 041; figures as run 034; flat timing setup 0 ps (latch) hold +3.8 ps; drop sums 2.40% and 1.72%; scan shift and proof pass
043,a9693f6 (clean checkout),quad ECO,sign-off (routed),,,,,,,,bse_quad_eco in the same make signoff: FAIL; the patched copy of the sources and its synthesis were not made before the run (design bench coverage mutants gatesim size equiv rtl power ir and macros could not run); stopped; make signoff-eco builds them from c63f7d6
044,c63f7d6 (clean checkout of 040 to 042),quad ECO,sign-off (routed),0.0,0.0,5.8,0 over reserve / 0 over capacity,0,9780,,bse_quad_eco: make signoff-eco with --record: SIGNOFF PASS with 32 passed; frozen 7 of 7; cells added 70 removed 4 nets rerouted 147; mutants 28 of 30 and 20 of 20; levels on 041; power 353.18 mW; drop sums 2.40% and 1.72%; flat timing hold +3.6 ps; scan shift and proof pass; 2864 s
045,1878b65 (parasitics of 042 and 044),quad ECO,margin table,0.0,0.0,3.6,,,,,make margin-table for 2.1 and 2.0: s_axis inputs +19.4 ps top (2.0 +20.1) and +32.9 ps flat; top flop to flop +53.5 ps (2.0 +75.2) at order_count[3] to slice_beat[27]; order queue head to the status word +70.2 ps (2.0 +100.1)
046,1878b65 (clean checkout),quad ECO,sign-off --release,0.0,0.0,5.8,0 over reserve / 0 over capacity,0,9780,,bse_quad_eco release: SIGNOFF PASS with 33 passed; record 18 of 18; rebuilt 4 of 4; levels goals and faults pass; 2384 s
047,d27e02f (work tree under build/release),all released,make release-signoff,,,,,,,,make signoff of the released commit from nothing: SIGNOFF PASS bse 29 passed; bse_engine 29; bse_quad 31; bse_quad_eco 32; rebuilt 4 of 4 at each; own checks pass; 11498 s on eight cores
048a,2b8975b,engine,routed (flow only),0.0,0.0,6.8,,3,39161,24103,2.1's RTL at 625 ps: placed +11.4 ps (emitter group_base[0] to group_base[13]); routed +15.0 ps; 3 router markers at count memory 3
048b,2b8975b,quad,routed (flow only),0.0,0.0,10.5,,0,9780,,2.1's RTL at 625 ps: flop to flop +8.7 ps (out slice skid_data from the engine pins); s_axis +15.0 ps (slice_origin_error); 0 ps at a borrowing lockup latch
049,working tree before 4e91ebb,quad,bench and mutants (RTL),,,,,,10403,,3.0's RTL: lock design bench pass 16 of 16; block 225073 turnaround 225069 in flight 5; mutants 29 of 30 and 19 of 20
050,4e91ebb,both,routed (flow only),0.0,0.0,10.1,,3,38338,23942,first pass: engine placed +16.0 and routed +19.7 ps with 3 markers; top placed -190.1 ps at scan_out[14] before the second repair and +15.8 ps after; top routed with 0 markers
051,4e91ebb (clean work tree),engine,sign-off (routed),0.0,0.0,9.8,,3,38338,23942,SIGNOFF FAIL 24 passed; routing (3 markers at count memory 3) ir (VSS 1.39% of 1.2) rebuilt record; setup +24.0 ps SS; 99.2 mW; mutants 28 of 30 and 18 of 20
052,d5bec94,quad,assertions and faults,,,,,,,,four dispatcher assertions each seen to fail once; make assertion-check fails release 2.0's admission at 20.97 ns; room flag without s_axis_tready caught by the bench
053,d5bec94 (layouts of 050),quad,sign-off (routed),0.0,0.0,10.6,,0,10403,,SIGNOFF FAIL 29 passed; rebuilt levels record; setup 0 ps at a borrowing latch; mutants 29 of 30 and 19 of 20; faults 2 of 2; flat timing setup 0 ps (latch) hold +9.8 ps; own checks pass; engines counted without power (8.6 mW)
054,d5bec94 work tree with the changes of a1b7822,engine,sign-off routing and ir,,,,,0,,,M5 closed over the small memories' pin strips and M5 straps every 2.7 um: 0 router markers; drop 0.96% VDD and 0.87% VSS
055,a1b7822 (views of 92ac3ab),engine,sign-off (routed),0.0,0.0,9.9,,0,38338,24103,make signoff-engine with --record: SIGNOFF PASS bse_engine 28 passed (record recording); setup +29.1 ps SS; hold +9.9 ps FF; drop 0.96% VDD and 0.87% VSS of 1.2%; 99.24 mW; mutants 28 of 30 and 18 of 20 (survivors 2 and 27); rebuilt 4 of 4; engine check and proof pass; 3233 s
056,cc78c4f (parasitics of 051 and 053),quad,margin table,0.0,0.0,9.8,,,,,make margin-table with the ten worst endpoints of each class beside 2.1's: s_axis +68.5 ps top (2.1 +19.4); slices into the engine pins +36.7 ps at the engine; reset register to rst_n +144.7 ps; engine worst +24.0 ps at u_builder.code_next; whole-design figures equal sign-off's; 560 s
057,a1b7822 (views of 92ac3ab),quad,sign-off (routed),0.0,0.0,10.3,,0,10322,,make signoff-quad with --record: SIGNOFF PASS bse_quad 31 passed (record recording); levels on run 055; 405.6 mW with each engine at 99.24 mW; drop 1.76% VDD and 0.90% VSS of 1.8%; sums 2.72% and 1.78%; flat timing setup 0 ps (latch) hold +9.9 ps; mutants 29 of 30 and 19 of 20 (survivors 5 and 104); faults 2 of 2; scan shift and proof pass; 3645 s
058,92ac3ab (clean clone),both,CI (.ci/run),,,,,,,,make ci from a clean clone with an empty HOME beside run 055: passed in 1480 s; quad bench coverage and mutants; both levels routed with routing and slack clean; early runs; own checks; scan shift; both proofs
059,944b0bd,quad,assertions and faults,,,,,,,,start slice skid assertion fails at 4647.111 ns (test=edges) on a second start to a busy engine; make assertion-check 11.1 s; faults buffer_room_3 and stale_head fail every bench run; signoff --only faults 4 of 4 in 154 s; synthesis byte-identical with the assertion
060,c7fdb95,both,routed (flow),0.0,0.0,10.7,,0,,,spare stage and top M8 1.7 um against the engines' mid-height: 12 groups of 13 cells at each level; engine placed +16.0 final +17.6 ps setup +10.7 ps hold; top placed +5.1 final 0 ps (latch) +11.3 ps hold; spares check pass (reach 42.9 and 37.8 um) and fails with one group out
061,7be7fc9 (working build),engine,sign-off (routed),0.0,0.0,10.4,,0,38338,23907,make signoff with --record: SIGNOFF PASS bse_engine 29 passed; setup +22.5 ps SS; hold +10.4 ps FF; 99.16 mW; drop 0.96% VDD 0.87% VSS; mutants 28 of 30 and 18 of 20 (survivors 2 27 93 94); frame scan spares and proof pass
062,7be7fc9 (working build),quad,sign-off (routed),0.0,0.0,11.0,,0,10375,,make signoff with --record: SIGNOFF PASS bse_quad 31 passed; 405.2 mW; drop 1.06% VDD 1.19% VSS (sums 2.02% and 2.06%); faults 4 of 4; flat timing pass; scan shift pass; chain check failed on the 12 spare flops of each level then passed with them counted apart (44bbfa2); 6987 s both levels
063,aa53b0e (parasitics of 061 and 062),both,margin table,,,,,,,,builder table select to next code +22.5 ps setup +91.5 ps hold (engine worst); s_axis +47.3 ps; slices into the engine pins +24.8 ps at the engine; top flop to flop +49.8 ps; 720 s; runs/margins_3.0.txt
064,aa53b0e (clean checkout),both,sign-off --release,0.0,0.0,10.4,,0,38338,,make signoff SIGNOFF_FLAGS=--release with the lock beside the checkout: SIGNOFF PASS bse_engine 30 passed and bse_quad 32 passed; rebuilt 4 of 4; record 17 of 17 and 18 of 18; goals; faults 4 of 4; every own check passes; SLVT 8.44% and 10.82%; 6768 s
065,1b3810f (clean clone),both,CI (.ci/run),,,,,,,,make ci from a clean clone with an empty HOME on an idle machine: passed in 1283 s; both assertion cases; spares check on both levels and its failure with one group out; routing and slack clean at both levels; scan shift; both proofs
