run,commit,stage,wns_ps,tns_ps,hold_ps,overflow_edges,drc,area_um2,note
floorplan-01,8ae7a91 (draft lane and ordering units),floorplan,,,,,,,power grid check failed: core grid and six SRAMs cut off from the M9 pins
place-01,8ae7a91 (draft lane and ordering units),synthesis,1,0,,,,13709.9,estimate of synthesis; cells 38551; registers 12035
place-01,8ae7a91 (draft lane and ordering units),global placement,69.7,0.0,23.8,4,,15371.9,ideal clocks at SS; scan and clock gates in; utilization 53.4%
place-01,8ae7a91 (draft lane and ordering units),detailed placement,112.1,0.0,23.9,1,,15375.1,after repair_design; SLVT 1.1% of cells
synth-01,0f22e17,synthesis,5,0,,,,14615.7,FIFO_DEPTH 4; cells 45193; registers 13468
synth-01,0f22e17 with FIFO_DEPTH 5,synthesis,4,0,,,,14988.2,cells 46382; registers 14652
synth-01,0f22e17 with FIFO_DEPTH 6,synthesis,1,0,,,,15458.8,cells 49206; registers 15836; chosen
place-02,c3a0614 with the 210.6 x 157.95 um core,global placement,58.0,0.0,29.1,12,,17475.9,FIFO_DEPTH 6; ideal clocks at SS; scan and clock gates in; cells 55788; utilization 52.5%
place-02,c3a0614 with the 210.6 x 157.95 um core,detailed placement,74.1,0.0,29.6,12,,17480.6,after repair_design; SLVT 1.1% of cells; utilization 52.6%
route-01,8ae7a91 with uncommitted layout scripts,clock tree,77.5,0.0,15.0,,,15882.2,repair on estimates; 7569 hold buffers; core_clk 316.0 ps insertion 61.6 ps skew on estimates
route-01,8ae7a91 with uncommitted layout scripts,global route,160.3,0.0,15.0,2,,15995.3,2 edges over derated capacity and none short of tracks
route-01,8ae7a91 with uncommitted layout scripts,detailed route,,,,,318,,M4 spacing at the pins of the register file in R0; 34 clock nets off M6 and M7
route-02,8ae7a91 with uncommitted layout scripts,detailed route,,,,,4,,first pin of the bank 0 context SRAMs; 1 clock net with a 0.52 um M5 step
route-04,8ae7a91 with uncommitted layout scripts,final,145.7,0.0,-26.6,2,0,16205.9,extracted; hold at FF; core_clk 313.6 ps insertion 82.6 ps skew; yield rules 0 0 0
route-05,8ae7a91 with uncommitted layout scripts,final,185.9,0.0,-21.1,,0,16153.1,extracted; SRAM leaf buffers copied from the leaf; core_clk 299.4 ps 70.7 ps
route-06,8ae7a91 with uncommitted layout scripts,clock tree,49.4,0.0,11.7,,,16342.6,estimates; 10159 hold buffers at a 40 ps margin; core_clk 262.8 ps 24.9 ps
route-06,8ae7a91 with uncommitted layout scripts,global route,100.4,0.0,21.8,1,,17331.0,estimates; none short of tracks; 12191 hold buffers
route-06,8ae7a91 with uncommitted layout scripts,final,183.2,0.0,-15.8,1,0,17331.0,router's extraction; core_clk 255.1 ps 26.3 ps; SLVT 0.9%; yield rules 0 0 0; utilization 60.2%
route-06,8ae7a91 with uncommitted layout scripts,sign-off,130.7,0.0,10.9,,264,17146.7,SIGNOFF FAIL; slack passed; drc M6.W.2 232 and V7.M7.EN.1 32 in 68 of 336 windows
route-07,8ae7a91 with uncommitted layout scripts,final,160.1,0.0,-4.2,1,0,,router's extraction; power stacks cut to six rows; core_clk 249.5 ps 22.8 ps; yield rules 0 0 0
route-07,8ae7a91 with uncommitted layout scripts,sign-off drc grid slack electrical routing,131.9,0.0,19.8,,0,,all five checks passed; no whole run
route-08,d867f69 with uncommitted layout scripts,clock tree,65.2,0.0,10.7,,,18726.2,estimates; hold at FF; 12603 hold buffers; core_clk 280.8 ps 28.6 ps
route-08,d867f69 with uncommitted layout scripts,global route,133.1,0.0,21.5,0,,19940.7,estimates; hold at FF; none short of tracks; 15124 hold buffers
route-08,d867f69 with uncommitted layout scripts,final,204.8,0.0,-20.8,0,0,19940.7,router's extraction; hold at FF; core_clk 268.4 ps 24.8 ps; SLVT 1.2%; yield rules 0 0 0; utilization 59.9%
route-08,d867f69 with uncommitted layout scripts,sign-off,166.9,0.0,14.5,,0,19741.3,SIGNOFF FAIL on mutants (25 of 30) and record; 27 checks passed; IR drop 1.55%
signoff-01,142266f,sign-off,166.9,0.0,14.5,0,0,19741.0,make signoff from a clean clone; SIGNOFF PASS with 28 checks passed; IR drop 1.55%; core_clk 268.4 ps insertion 24.8 ps skew; SLVT 1.2%; yield rules 0 0 0
hold-01,35e6358 with HOLD_SLACK_MARGIN 15,sign-off slack electrical,189.1,0.0,-0.1,0,,,64867 cells of which 12662 buffers against 83871; hold misses at scan_in[3] by 0.14 ps at FF; not adopted
hold-02,67208ac,clock tree,87.6,0.0,10.1,,,10106.4,estimates; hold at FF; chains stitched again along leaf nets; 1927 port delay cells; 663 hold buffers at a 10 ps margin; cells 58348
hold-02,67208ac,global route,125.2,0.0,10.7,0,,10174.9,estimates; hold at FF; none short of tracks; 1461 hold buffers in all; cells 59172
hold-02,67208ac,hold ECO,147.1,0.0,11.8,,0,10191.2,router's extraction through SPEF; 219 hold buffers at an 8 ps margin, 1680 in all; 440 nets routed again; cells 59391
hold-02,67208ac,sign-off slack electrical clocks sdc routing,150.9,0.0,11.6,,0,,all five checks passed; clock ports on M7; yield rules 0 0 0
signoff-02,1644aae,sign-off,150.9,0.0,11.6,0,0,9991.4,make signoff with --record; SIGNOFF PASS with 28 checks passed; cells 59391; power 118.6 mW; IR drop 1.55%; core_clk 269.7 ps insertion 35.5 ps skew; SLVT 0.8%; yield rules 0 0 0
signoff-03,6160743,sign-off,150.9,0.0,11.6,0,0,9991.4,make signoff from a clean clone with an empty HOME; SIGNOFF PASS with 29 checks passed and the record compared; own checks and views read-back passed; 47 min 27 s
release-1.0,6160743,sign-off --release,150.9,0.0,11.6,0,0,9991.4,signoff run --release on the layout of signoff-03; SIGNOFF PASS with 29 checks passed; 43 min 48 s
signoff-04,06074e9,sign-off,134.9,0.0,10.8,0,0,10108.9,make signoff with --record; SIGNOFF PASS with 28 checks passed; 900 spare cells in 30 clusters (96.2 um2); cells 61019; power 118.9 mW; IR drop 1.55%; core_clk 278.5 ps insertion 33.9 ps skew; SLVT 0.9%; yield rules 0 0 0
views-04,eefb5b4,hand-off views,,,,,,,views of the signoff-04 layout; model comparison within 0.72 ps with ramp inputs at SS and FF in both modes; scan_in hold 14.3 ps optimistic with driven inputs (port net); port slack every port in both modes; scan description 8 chains 15830 cells; GDS read-back passed; 12 min 32 s
signoff-05,1bff69a,sign-off,134.9,0.0,10.8,0,0,10108.9,make signoff from a clean clone with an empty HOME; SIGNOFF PASS with 29 checks passed and the record compared; every own check passed with the spare, port slack, scan description, GDS and model checks and their broken cases; 59 min 11 s
release-1.1,1bff69a,sign-off --release,134.9,0.0,10.8,0,0,10108.9,signoff run --release on the layout of signoff-05; SIGNOFF PASS with 29 checks passed; 43 min 42 s
eco-layout-01,d40b617,spare cell ECO,131.5,0.0,11.0,,0,,revision 2 edits on release 1.1 (slack from the flow stage report with extraction); 74 nets routed on M2 and M3 with 0 violations; untouched nets and supply wiring byte-identical; frozen kept 6 of 6 items and failed its layer items M1 to M5 because the table names the layers to hold; 1 min 46 s
rev2-01,857dfe8,metal-only ECO,131.5,0.0,11.0,,0,10108.9,register map revision 2 on the release 1.1 layout (slack from the flow stage report with extraction); 33 spare gates and 9 spare flip-flops from 6 clusters; 77 nets routed anew on M2 and M3 with 0 violations; M4 and V3 changed only by removal; V4 to M9 held; frozen 18 of 18 with no cell added removed moved or resized; equivalence proved; every own check passed on the layout; 1 min 35 s for the layout step
signoff-rev2-01,857dfe8,sign-off,134.0,0.0,10.8,0,0,10108.9,signoff run of signoff/alkaid_rob_eco.toml with --record on the layout of rev2-01; SIGNOFF PASS with 29 checks passed; record written; 44 min
release-1.2,db0823a,sign-off --release,134.0,0.0,10.8,0,0,10108.9,signoff run of signoff/alkaid_rob_eco.toml with --release on the revision 2 layout in the working build; SIGNOFF PASS with 30 checks passed and the record compared; 44 min 23 s
signoff-06,db0823a,sign-off,134.0,0.0,10.8,0,0,10108.9,make signoff from a clean clone with an empty HOME building and signing off both layouts; SIGNOFF PASS alkaid_rob (29 passed) and SIGNOFF PASS alkaid_rob_eco (30 passed) with both records compared; every own check passed on both layouts; 1 h 58 min 35 s
grade-01,759bf33,routed (900 MHz grade),39.3,0.0,10.8,0,0,10314.8,revision 2 at 1111 ps with release 1.1's flow settings; flow's final report with extraction; global place +62.7 ps; clock tree +14.3 ps; SLVT 0.9%; clock 258.7/23.7 ps
grade-02,8d21494,routed (900 MHz grade),79.4,0.0,10.2,0,0,10286.3,scan_in buffers and four near spare clusters; flow's final report; sign-off +83.4 ps setup and +10.2 ps hold; spare reach 58.7 um over 55 and two own-check faults fixed after
grade-03,0fe66c8,routed (900 MHz grade),76.4,0.0,10.4,0,0,10322.6,three near spare clusters; flow's final report +76.4 ps; sign-off with --record +80.0 ps setup and +10.3 ps hold; SIGNOFF OPEN (25 passed; bench coverage mutants gatesim open on run test=errors); every own check passed
release-1.3,201eda1,sign-off --release,80.0,0.0,10.3,0,0,10122.7,signoff run of signoff/alkaid_rob_900.toml with --release on the grade-03 layout in the working build; SIGNOFF FAIL with 26 passed and bench coverage mutants gatesim failed on run test=errors (open in tb/pending); record compared; 47 min 13 s
signoff-07,201eda1,sign-off,80.0,0.0,10.3,0,0,10122.7,make signoff from a clean clone with an empty HOME building and signing off three layouts; SIGNOFF PASS alkaid_rob (29 passed) and alkaid_rob_eco (30 passed); SIGNOFF OPEN alkaid_rob_900 (26 passed; bench coverage mutants gatesim open on run test=errors); every own check passed; 1.1 and revision 2 DEFs equal release 1.2's; 2 h 13 min 24 s
bench-01,f2f444c,bench (revision 2),,,,,,,run test=errors with offsets counted from the core_clk edge that first samples the write; crossings 37 36 36 at 1.25 1.111 (reg_clk from 0.313 0.869 1.593 ns) and 1.0 ns; broken counter write fails at all three ratios (36 36 36); phase-scan: test=core_reset fails at 5 of 13 reg_clk phases at 1.111 ns (design fault under a core reset)
release-1.3.1,03040ad,sign-off --release,80.0,0.0,10.3,0,0,10122.7,signoff run of signoff/alkaid_rob_900.toml with --release on the grade-03 layout in the working build; SIGNOFF PASS with 30 passed; mutants 28 of 30; record compared; 50 min 22 s
signoff-08,03040ad,sign-off,80.0,0.0,10.3,0,0,10122.7,make signoff from a clean clone with an empty HOME building and signing off three layouts; SIGNOFF PASS alkaid_rob (29 passed) alkaid_rob_eco (30 passed) and alkaid_rob_900 (30 passed); mutants 28 of 30 on each; every own check passed; the three DEFs equal those of release 1.3; 1 h 54 min 53 s
rev3-tests,01332fe,bench and model (revision 3),,,,,,,run test=core_reset_sweep: revision 2 fails at 1.25 and 1.111 ns; revision 3 passes at 1.25 1.111 and 1.0 ns with two reg_clk phases each (crossings 18 to 22); rev3-phase-scan passes all five runs at 13 phases; bridge model passes revision 3 (396837 states) and fails revision 2 (5044 states)
rev3-01,04ca64c,eco (revision 3 at 800 MHz),136.4,0.0,10.8,0,0,10109,metal-only change on the revision 2 layout: 12 spare gates from clusters 18 24 25; 32 nets rerouted; M1-M5 and V1-V4 changed (M4 M5 V3 V4 by removal); record run SIGNOFF PASS 29 passed
rev3-01,04ca64c,eco (revision 3 at 900 MHz),79.0,0.0,10.3,0,0,10123,metal-only change on the grade's layout: 15 spare gates from clusters 24 25; 34 nets rerouted; M1-M5 and V1-V4 changed (M4 M5 V3 V4 by removal); record run SIGNOFF PASS 29 passed
signoff-09,04ca64c,sign-off,136.4,0.0,10.8,0,0,10109,make signoff from a clean clone with an empty HOME building and signing off five layouts; SIGNOFF PASS alkaid_rob (29) alkaid_rob_eco (30) alkaid_rob_rev3 (30) alkaid_rob_900 (30) alkaid_rob_900_rev3 (30); every own check passed; the three older DEFs equal release 1.3.1's; figures of revision 3 at 800 MHz; 1 h 26 min 39 s
release-1.4,07215a7,sign-off --release,136.4,0.0,10.8,0,0,10109,signoff run of signoff/alkaid_rob_rev3.toml and signoff/alkaid_rob_900_rev3.toml with --release on the rev3-01 layouts in the working build; SIGNOFF PASS 30 passed on each; mutants 48 of 50 on each; record compared; 29 min 48 s and 32 min 42 s
ci-01,dc8268d,ci,,,,,,,CI failed on a full shared disk (7 passed 16 failed after 309 s); build folders removed; .ci/run in a fresh clone: 23 passed 0 failed in 9 min 45 s with 1.8 GB in build/; free-space check added to .ci/run and seen to fail at 100000 GB needed and on unreadable df output; .ci/run at 3a2ded6 in a fresh clone: 23 passed 0 failed in 10 min 4 s
compact-01,05f7528,routed (compact outline),161.8,0.0,11.5,0,0,10272.6,revision 3 at 800 MHz in a 191.16 x 143.37 um core and a 28870.4 um2 die; 5 by 4 spare grid; flow's final report; global route 13 edges over derated capacity and none short of tracks; utilization 65.5%; clock 265.5/27.5 ps; spare reach 65.7 um over 55 (FAIL); placement +126.1 ps
compact-02,05f7528,routed (compact outline),157.8,0.0,11.0,0,0,10315.7,6 by 5 spare grid (942 spares; reach 49.5 um); flow's final report; global route 23 edges over derated capacity and none short of tracks; utilization 65.7%; clock 259.1/23.4 ps; 1920 hold buffers and 1919 port delay cells; same DEF in two build folders
compact-03,8afc9d5,sign-off,160.2,0.0,10.6,0,0,10132.7,signoff run of signoff/alkaid_rob_compact.toml with --record on the compact-02 layout; SIGNOFF PASS with 29 passed; IR drop 1.69%; power 118.7 mW; mutants 28 of 30; every own check passed; final netlist EQUIVALENT to revision 3's RTL
signoff-10,8afc9d5,sign-off,160.2,0.0,10.6,0,0,10132.7,make signoff from a clean clone with an empty HOME building and signing off six layouts; SIGNOFF PASS alkaid_rob (29) alkaid_rob_eco (30) alkaid_rob_rev3 (30) alkaid_rob_900 (30) alkaid_rob_900_rev3 (30) alkaid_rob_compact (30); every own check passed; the five older DEFs equal release 1.4's and the compact DEF the working build's; figures of the compact layout; 1 h 29 min 54 s
release-1.5,173c409,sign-off --release,160.2,0.0,10.6,0,0,10132.7,signoff run of signoff/alkaid_rob_compact.toml with --release on the compact-02 layout in the working build; SIGNOFF PASS 30 passed; mutants 28 of 30; record compared; 28 min 19 s
ci-02,7ddc0f2,ci,,,,,,,.ci/run in a fresh clone with the compact steps: 26 passed 0 failed in 12 min 9 s with nothing beside it (173c409 and ff4344a: 26 passed in 12 min 23 s and 12 min 14 s beside sign-off runs); 2.5 GB in build/
gls-01,d3cf189,timed simulation,,,,,,,timed runs of revision 4 on the compact layout (10 of 16 pass) and revision 3 on the 900 MHz grade (3 of 16 pass) at SS and FF; every cell with timing arcs and every interconnect annotated; scan shift passes on both; failures: core reset assertion at SS; chain 7 lockup latch at rdata_q SI; crossing edges of the sweeps; three cases fail as they must; 10 min 44 s on 14 threads
ci-04,d3cf189,ci,,,,,,,.ci/run in a fresh clone with the timed annotation steps: 29 passed 0 failed in 16 min 26 s beside make signoff of eight threads; 3.1 GB in build/
ci-04,517de8f,ci,,,,,,,.ci/run in a fresh clone of release 1.7 with the connection count: 29 passed 0 failed in 15 min 51 s beside make signoff of eight threads; 3.1 GB in build/
signoff-12,517de8f,sign-off,160.2,0.0,10.6,0,0,10132.7,make signoff from a clean clone with an empty HOME: SIGNOFF PASS on all seven layouts (29 and 30 passed); every own check passed but the timed runs of revision 4 (10 of 16, listed in signoff/pending); the seven DEFs equal signoff-11; 2 h 31 min
shift-01,99400d0,timing,,,,,,,shift mode with scan_en held at the scan flip-flops on the seven released layouts: 33332 to 33350 endpoints with a setup check against 16129 to 16500 with it held at the port; worst setup and hold unchanged; sign-off's shift slacks on release 1.1 unchanged and its timed endpoints 66454 to 66559; scan_en port buffer rule fails on five layouts
reset-01,99400d0,timing,,,,,,,outputs' fall after a reset through the synchronizers' set and clear arcs at SS with late derates: at most 646.5 ps after core_rst_n and 323.5 ps after reg_rst_n on the seven released layouts against 1000 ps; broken cases fail
rev5-tests,a29d542,simulation,,,,,,,stray-copy cases and 32 random index orders fail on revision 4 and pass on revision 5; 400 random orders at 24000 fragments; alternating in-step orders 2 of 8 runs short (21943 and 22421)
ci-05,5faf4ef,ci,,,,,,,.ci/run in a fresh clone: 32 passed 1 failed (compact5-check-floorplan at 70.8% against 65% within 5%) in 28 min 45 s beside make signoff
ci-05,9df93f2,ci,,,,,,,.ci/run in a fresh clone: 33 passed 0 failed in 18 min 53 s beside sign-off runs; 4.0 GB in build/
rev5-01,9df93f2,sign-off,178.1,0.0,10.1,0,0,11995,revision 5 laid out anew in the compact outline: 58372 cells synthesized; 70210 placed at 72.5% routed; every sign-off check but record passed and every own check; mutants 28 of 30 with a new survivor in rob_expected
signoff-13,5faf4ef to 9df93f2,sign-off,178.1,0.0,10.1,0,0,11995,clean clone completed by hand: grade and grade revision 3 SIGNOFF PASS; five layouts SIGNOFF OPEN on the scan_en port buffer rule; revision 5 all but record; six released DEFs and revision 4's equal signoff-12; every own check passed
rev5-02,aa34a34,sign-off,84.3,0.0,11.4,1,0,10377,revision 5 with the release read hold laid out anew in the compact outline: 47839 cells synthesized; 59094 placed at 66.6% routed; every sign-off check but record passed and every own check; mutants 28 of 30
signoff-14,aa34a34 (layout inputs of e568cdb),sign-off,84.3,0.0,11.4,1,0,10377,--record run in the clean clone of signoff-13: revision 5 SIGNOFF PASS 29 passed; DEF 45f9ef02...0236f8d8 unchanged at c26d713
ci-06,e568cdb,ci,,,,,,,.ci/run in a fresh clone with env -i and an empty HOME: 33 passed 0 failed in 26 min 45 s beside a sign-off run; 3.9 GB in build/
ci-07,bc7dc93,ci,,,,,,,.ci/run in a fresh clone with env -i and an empty HOME: 33 passed 0 failed in 24 min 16 s beside a sign-off run; 3.9 GB in build/
rev5-03,d23616c,sign-off,141.8,0.0,11.0,15,0,10954,revision 5 with the held-sequence rule laid out anew in the compact outline: 50066 cells synthesized; 61800 placed at 68.7% routed; same DEF b93cb487...c7ee1c4bb on 8 and 6 threads; every sign-off check and own check passed; mutants 27 of 30 with survivors 15 and 28 proved
signoff-15,3d0ee92 to e428c1a,sign-off,141.8,0.0,11.0,15,0,10954,clean clone: release 1.9's DEF rebuilt byte for byte; first run stopped after it routed the compact layout again with a scan_en buffer (mended in e428c1a); --record run SIGNOFF PASS 28 passed with lock N/A in the clone and PASS in the checkout
ci-07,8274be8,ci,,,,,,,.ci/run in a second fresh clone with env -i and an empty HOME: 33 passed 0 failed in 20 min 57 s
ci-08,5803dca,ci,,,,,,,.ci/run in a fresh clone with env -i and an empty HOME: 33 passed 0 failed in 21 min 24 s; 3.9 GB in build/
