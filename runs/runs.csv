run,commit,siso_count,stage,cells,registers,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
R001,36ca641,4,synthesis,199985,34049,4864475,-1.79,-761.4,,,,first full synthesis; estimate misses 8 ns by 1.56 ns in the combiner
R001,36ca641,2,synthesis,156113,25753,4140953,,,,,,estimate meets 8 ns with 0.34 ns to spare
R001,36ca641,1,synthesis,134216,21786,3789441,,,,,,estimate meets 8 ns with 0.26 ns to spare; chosen
R002,bea2c2a,1,global_route,,,,0.03,0.0,0.10,0,,estimate on global routes; no overflow
R002,bea2c2a,1,routed_extracted,,,,0.162,0.0,-0.013,0,0,five hold misses at SRAM pins after extraction
R002,bea2c2a,1,eco,,,,0.162,0.0,0.092,0,0,203 hold buffers on the routed design; clock OCV share missed (clk 0.152 ns)
R003,bea2c2a,1,global_route,,,,0.30,0.0,0.10,0,,clock slew aim 0.15 ns
R003,bea2c2a,1,final,153547,21743,4225912,0.219,0.0,0.067,0,0,route check passes; clock OCV share missed at slow (clk 0.110 ns and axil_clk 0.120 ns)
R004,ace67e8,1,global_route,,,,0.18,0.0,0.10,0,,rebuild after the combine-word RTL change
R004,ace67e8,1,final,152776,21743,4223606,0.219,0.0,0.096,0,0,route check passes; clk OCV share 0.150 ns at slow; axil_clk 0.099 ns
R005,ace67e8,1,signoff,152776,21743,4223606,0.178,0.0,0.071,0,0,"first whole sign-off run: 27 pass; structure (constant rresp), crossings (clock relation) and record fail"
R006,b651db7,1,signoff,152776,21743,4223606,0.178,0.0,0.071,0,0,whole sign-off run with --record: SIGNOFF PASS; own clock-tree OCV share still open
R007,039afad,1,final,152138,21743,,0.179,0.0,0.098,0,0,clock trunk to the sinks' centroid (run 6 of 6): clk OCV share 0.133 ns against 0.150; larger spread and skew with OCV; not kept
R008,380e286,1,eco1,152816,21743,4223911,0.178,0.0,0.071,0,0,"ECO 1 (11/16 scaling): 101 added, 61 removed, 0 resized, 0 moved; SIGNOFF PASS in R011"
R009,a77f447,1,eco2,152920,21753,,0.178,0.0,0.070,0,0,"ECO 2 (integrator hold): 104 added, 0 resized, 0 moved; chain 15 1398 flops; sign-off in R011"
R010,246afc1,1,kit_drc,152776,21743,4223606,,,,,9357,"kit deck with extra and density rules: 9216 off-grid and 6 M2.c1 markers inside kit SRAMs, 135 density markers (no fill)"
R011,a77f447,1,signoff,152776,21743,4223606,0.178,0.0,0.071,0,0,"clean run: SIGNOFF PASS on base (28), eco1 (29) and eco2 (29) with --record; every own check passes on each"
R011,a77f447,1,release,152920,21753,,0.178,0.0,0.070,0,0,"signoff run --release on base (29 passed), eco1 (30) and eco2 (30): SIGNOFF PASS each, nothing open"
R012,9b01e2f,1,final,152375,21743,,0.002,0.0,0.084,0,0,1.1 base before the repair margin: gates per entry and designed static trees; route check setup +0.002 ns at slow
R013,bc791df,1,eco2,,21753,,0.102,0.0,0.082,0,0,late changes on the 1.1 base: ECO 1 102 added 60 removed; ECO 2 99 added; 0 resized 0 moved
R014,bc791df,1,signoff,153168,21743,2558571,0.186,0.0,0.078,0,0,clean run: base SIGNOFF PASS (29) at 26.46 mW with --record; own clock-tree check fails (clk skew 0.613 ns); ECO checks not run
R015,dc11487,1,final,153509,21743,,0.102,0.0,0.084,0,0,clock trim of the routed clk tree: 129 buffers; leaf spread 0.302 to 0.200 ns and skew with OCV 0.613 to 0.467 ns at slow
R016,dc11487,1,signoff,153509,21743,2561432,0.186,0.0,0.074,0,0,"clean run: SIGNOFF PASS with --record and --release on base (29/30) eco1 (30/31) eco2 (30/31); every own check passes; 26.60 mW; kit DRC (all rules, both steppings) marks only SRAM views and missing fill"
R017,1ab84b1,1,synthesis,101452,21743,3490043,0.33,,,,,first 1.2 synthesis: load conditions behind gates taken out (1.1 129411 cells)
R017,1ab84b1,2,synthesis,115377,25805,3782650,0.19,,,,,SISO_COUNT judged again: 2 is 12% over 103000 cells
R017,1ab84b1,4,synthesis,143423,34291,4391858,-1.21,,,,,SISO_COUNT 4 misses 8 ns at the estimate
R017,1ab84b1,1,global_route,,,,-0.39,-1.05,0.072,0,,combine banks in one column: worse than the 1.1 arrangement; not routed
R017,1ab84b1,1,global_route,,,,,,,1,,column with combiner and register-file regions: -1.23 ns after the tree; overflow
R017,1ab84b1,1,global_route,,,,,,,1,,register-file region at the south pins: 5014 nets across 3940 tracks; overflow
R017,1ab84b1,1,global_route,,,,,,,1,,combiner region around its banks: -0.79 ns after the tree; overflow
R017,1ab84b1,1,global_route,,,,0.48,0.0,0.10,0,,1.1 arrangement on the derived outline: kept
R017,5c50236,1,final,124515,21743,,0.172,0.0,0.087,0,0,frozen outline with nested gates at their sinks: clk insertion 3.120 to 2.533 ns; trim 1258 buffers; ECO1 166 added and ECO2 100 added
R017,5c50236+trial,1,final,,21743,,,,,0,,trial: AND of each SISO store entry's D pins with its write enable: 108463 cells synthesized; 27.25 mW; clk OCV share 0.208 ns (2862 and 2341 trim buffers); not kept
R017,5c50236+trial,1,final,,21743,,,,,0,,trial: AND for each group of four SISO store entries: 102762 cells synthesized; -0.068 ns at global route; clk OCV share 0.217 ns; not kept
R018,5c50236,1,signoff,124502,21743,2329084,0.217,0.0,0.058,0,0,first clean run with --record: base SIGNOFF PASS (29) and eco1 (30); eco2 failed its frozen check on the copied leaf buffer; every own check passes; 31.62 mW
R018,dddb977,1,signoff,124502,21743,2329084,0.217,0.0,0.058,0,0,clean run: make -j 2 signoff SIGNOFF_FLAGS=--record exit 0 on all six steps (SIGNOFF PASS 29/30/30); make release SIGNOFF PASS 30/31/31; die 6912111 um2; 31.62 mW; kit DRC not finished (memory)
R019,dddb977,1,kit_drc,124502,21743,2329084,,,,,9366,kit decks with every rule on the base GDS of R018: 9216 off-grid SRAM pins; 140 density (no fill); 10 M2.c1 in the two-port SRAM row decoder; none in the block's cells or wires
R019,dddb977,1,kit_drc,124702,21753,,,,,,9366,kit decks with every rule on the stepping-B GDS of R018: the same 9366 markers as the base
R019,dddb977,1,signoff,124502,21743,2329084,0.217,0.0,0.058,0,0,make record on the build of R018: SIGNOFF PASS 29/30/30; runs/signoff.csv byte for byte that of R018
R020,dd7a3b1,1,synthesis,102862,21743,3499352,0.30,,,,,1.3 RTL: an AND per group of four entries of the SISO window stores; 102849 standard cells; proved against the RTL and the 1.2 synthesis
R020,ba5ffa9,1,route,128569,21743,2368799,0.264,0.0,0.073,0,0,1.3 base on the frozen outline with 192 spare clusters; clk tree as built: leaf spread 0.459 ns; touch-up of 228 buffers: 0.198/0.088/0.176 ns; 26.31 mW (--only power)
R021,b37eca2,1,signoff,128572,21743,2368823,0.262,0.0,0.046,0,0,first clean run of 1.3: base SIGNOFF PASS (29) and eco1 (30); eco2 failed its frozen check on an exception for a leaf copy that no longer happens; every own check passes; 26.31 mW
R021,43ef319,1,signoff,128572,21743,2368823,0.262,0.0,0.046,0,0,clean run: make -j 2 signoff SIGNOFF_FLAGS=--record exit 0 on all six steps (SIGNOFF PASS 29/30/30); die 6999765 um2; 26.31 mW base and 26.36 mW stepping B; kit DRC and make record/release not run
R022,6bfeb42,1,signoff,128572,21743,2368823,0.262,0.0,0.046,0,0,make record on the build of R021 (runs/signoff.csv byte for byte that of R021) and make release exit 0: SIGNOFF PASS 29/30/30 and 30/31/31; kit decks with every rule on both steppings: 9216 off-grid SRAM pins and 137 density (no fill); 10 M2.c1 in the two-port SRAM row decoder
R023,b632d06,1,eco,,,,-2.013,,0.058,,0,"first metal-only stage on a 1.4 base: scaler cone mapped at 3.5 ns runs 2.4 times its estimate on spare wires, read-back 1.387 ns short"
R023,b3aea75,1,eco,129711,21753,2388565,0.203,0.0,0.073,0,0,"1.4 fabric (grid XOR, four fields, loop field hung on the register file's tree after the tree is built): 263 spares bound, no cell added, moved or resized; router extraction"
R024,b3aea75,1,signoff,129711,21743,2388565,0.319,0.0,0.050,0,0,"clean run of 1.4: make -j 2 signoff SIGNOFF_FLAGS=--record exit 0, SIGNOFF PASS 29/30/30/30 on base, eco1, metal and eco2; metal-only stepping B 25.90 mW, 8 masks changed"
R025,b3aea75,1,signoff,129711,21753,2388565,0.319,0.0,0.050,0,0,"kit decks on the 1.4 GDS: main and density rules on base and metal-only stepping B alike, 9216 off-grid SRAM pins and 140 density (no fill); extra rules on tiles of stepping B running"
R025,b3aea75,1,signoff,129711,21753,2388565,0.319,0.0,0.050,0,0,"extra rules on 4x2 tiles of both 1.4 steppings: 9 M2.c1 in the two-port SRAM row decoder on each, nothing in the block's own cells; make record alone exit 0 (SIGNOFF PASS 29/30/30/30), record byte for byte that of R024"
R026,c41d4c2,1,signoff,135019,22044,2446519,0.141,0.0,0.038,0,0,"1.5 repairs, layout D: SIGNOFF FAIL on the base, 28 of 29 checks, goals fail on 27.58 mW against 27.0; clk insertion 2.867 ns, leaf spread 0.273 and OCV share 0.219 over the plan's split; late-change configurations not signed off"
R026,b59e6e2,1,route,,22044,,,,,0,0,"1.5 layout E (repeater chain sized only): metal stage +0.908 ns, clk insertion 2.963 ns, skew 0.495, leaf spread 0.259, OCV 0.229; signoff --only power 27.056 mW against 27.0"
R026,304cbec,1,signoff,134581,22044,2440740,0.219,0.0,0.030,0,0,"1.5 layout H (touch-up allowance after routing): base SIGNOFF FAIL on the record item alone (compared with the 1.4 record, no --record), 29 checks pass, 26.77 mW; clk insertion 2.862, spread 0.230, OCV 0.219 over 0.2, skew 0.501"
R026,304cbec,1,signoff,,22044,,,,,0,0,"npusch_rx-eco1 on layout H: SIGNOFF FAIL, 29 checks pass, record (no --record) and mutants 83.3% against 85% fail; survivors in the new last-RE logic; eco2 and metal not run"
R026,ce331aa,1,tests,,,,,,,,,"tone_chains case: signoff --only bench passes on the head, fails on the RTL before ac736b9 (20 errors), on mutant 6 (20 errors) and on mutant 93 (DESC_COUNT of descriptor 8)"
R026,ce331aa,1,signoff,134581,22044,2440740,0.219,0.0,0.030,0,0,"clean clone, make -j 2 signoff --record: eco1 and metal SIGNOFF PASS 30; base drc stopped from outside (SIGTERM), eco2 frozen failed on an unmatched exception; only check_clock_tree failed of the own checks (OCV 0.219)"
R026,ce331aa,1,signoff,134581,22044,2440740,0.219,0.0,0.030,0,0,"npusch_rx again alone with --record (make signoff_base): SIGNOFF PASS 29; mutants 93.3%, 90%; 26.77 mW"
R026,ce331aa,1,kit_drc,134581,22044,,,,,,9,"kit extra rules on 4x2 tiles of the 1.5 base: 8 tiles exit 0, 9 M2.c1 in the two-port SRAM row decoder, as on 1.4"
R026,ce331aa,1,kit_drc,134581,22054,,,,,,9,"kit extra rules on 4x2 tiles of 1.5 stepping B (metal): 8 tiles exit 0, the same 9 M2.c1 as the base, line for line"
R026,ce331aa,1,signoff,134581,22044,2440740,0.219,0.0,0.030,0,0,"make crossing_slack on the four 1.5 sign-off folders of the clean clone: clk may arrive 0.103 ns after axil_clk and axil_clk 0.279 ns after clk on both steppings (1.4: 0.052 and 0.321); integration notes take the 1.5 figures"
R027,453baa7,1,final,134581,22044,2440740,0.219,0.0,0.030,0,0,"clean clone on a newly installed machine, base and late changes rebuilt: final DEFs of base and stepping B equal R026; check_clock_tree with the shared tree taken back at the last shared cell's output (bf7c7eb): clk OCV share 0.191 ns (0.219 at its input), skew with OCV 0.473 ns; taken-back values equal the timer's CRPR on 40 setup paths; before the touch-up leaf spread 0.485 and skew 0.789 fail"
R027,bf7c7eb,1,signoff,134581,22044,2440740,0.219,0.0,0.030,0,0,"clean clone, make -j 2 signoff: checks_base exit 0; checks_eco1 exit 2 at No module named pytest (no pytest on the machine); stopped"
R027,1c40468,1,signoff,134581,22044,2440740,0.219,0.0,0.030,0,0,"clean clone on a newly installed machine without pytest, make -j 2 signoff exit 0 in 3 h 32 min: SIGNOFF PASS on all four (29, 30, 30, 30), every own check exit 0; clk OCV share 0.191 ns and skew with OCV 0.471 to 0.473 ns on all four; pytest 9.2.0 installed by make into build/pytest"
