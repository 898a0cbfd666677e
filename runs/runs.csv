run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
flow_01,3402602,synth,,,,,,568245,29797,real rtl from the working tree; standard cells without abc buffers
flow_01,3402602,pdn,,,,,,,,floorplan macros scan replace and grid passed; check_power_grid clean on VDD and VSS
flow_01,3402602,place,,,,,,,,failed: out_clk is an unconstrained endpoint in constraints/func.sdc
flow_02,3402602,synth,,,,,,567141,29795,rtl changed in the working tree between the runs
flow_02,3402602,place,-9.637,-107.627,-0.701,0.10,,704290,33450,constraint check downgraded in a scratch copy; worst paths are scan-in and chain paths to SCD under the crossing bounds
flow_02,3402602,detail,-9.682,-107.881,-0.699,,,704290,33450,legal; core_clk group +0.89 ns; utilization 0.555; floorplan check passes
flow_03,4554573,detail,-4.175,-36.439,-0.706,,,703552,33204,SCD false paths in func; core_clk +1.057 ns; out_clk misses only by the forwarded clock's ideal latency; early run failed constrained
flow_04,6b7415b,detail,-4.194,-36.494,-0.709,,,704421,33315,scan-in branches bounded by the shift period; core_clk +0.906 ns pix_clk +3.722 ns spi_sclk +8.103 ns; early run partial with lock constrained exceptions sdc passing
backend_01,4554573,cts,-4.017,-35.628,0.097,,,904671,41965,placement of flow_03; stock tree left gated branches 0.46 ns apart in G0; hold cells 2343 func and 3754 shift; wns is out_clk with both corners loaded
backend_01,4554573,route,,,,795,,904671,41965,failed: global route overflow; scan_en_p2c unbuffered with 7599 pins
backend_02,4554573,cts,-3.854,-33.568,0.050,,,899021,41974,balanced tree with group skew 0.13 ns or less at fast; scan_en tree and split ties; hold cells 730 func and 3667 shift
backend_03,6b7415b,cts,-3.866,-34.219,0.045,,,896733,41969,placement of flow_04; group skew 0.14 ns or less at fast; shift steps 1.36 to 1.43 ns; hold cells 756 func and 3562 shift; utilization 0.640; wns is out_clk with both corners loaded
backend_03,6b7415b,global route,-4.818,-71.604,0.020,0,,,,no overflow with adjustments 0.5 0.35 0.1 0.05; after repair 23 endpoints miss on scan-in branch bounds and linker crossings
backend_03,6b7415b,route,,,,0,71,,,stopped: detailed routing did not converge; 42 to 201 markers from the fifth iteration to the fifty-fourth after 104 min
backend_04,6b7415b,cts tree,,,,,,,,tree stage only; buffers 8x with a 16x root; group skew 0.114 ns or less at fast and 0.316 ns at slow; repair and routing not run
bench_01,4c2aea8,bench,,,,,,,,all bench runs pass; column_cycles 138; mutants 20 of 30 all and 16 of 20 control; coverage 97.97% lines 96.84% branches at 9c496c8
flow_05,794210f,detail,-4.172,-36.450,-0.716,,,705796,33433,frozen rtl; crossings to later groups fixed; scan chains 939 to 940
flow_05,794210f,cts,-3.876,-34.307,0.048,,,860750,41699,only the output bus under 0.3 ns in func after the shift pass; hold cells 3929
backend_05,794210f,route,-3.973,-35.035,-0.125,0,0,861860,41888,no overflow; 0 markers; 0 antenna violations; estimate from global routing
backend_05,794210f,signoff,-3.545,,-3.068,,,861860,41888,part a fails slack clocks electrical routing; part b fails drc (12 rules) and lvs (one short); ir 0.125%; power 37.12 mW
backend_06,1e959eb,route,,,,1,0,,43299,estimates from the extraction rules; soft blockage over the row N channel; one overflowed gcell let through; 0 markers
backend_06,1e959eb,eco,-0.33,,0.049,,0,890469,43941,functional and shift ECO rounds with extracted parasitics; final stage figures with the flow typical extraction, output bus aside
backend_06,1e959eb,signoff,-0.968,,-2.476,,,890469,43941,func setup -0.968 at slow; capture removal from spi_cs_n; shift hold met; ir 0.154% func and 0.217% shift; gatesim passes
backend_07,f7965e1,route,-3.212,-56.591,0.021,0,0,,43141,flow timing per corner at sign-off's parasitics; tree balanced at slow; 41 buffers before global route; 0 markers
backend_07,f7965e1,eco,-0.135,-0.493,0.049,,0,884995,43661,balance func and shift rounds; make timing one mode and corner a session; a last func round was dropped (-1.389)
backend_07,f7965e1,signoff,-0.135,-0.493,0.046,,,884995,43661,part a open on slack (8 pixel inputs) clocks electrical and the routing tool row; shift and capture slack pass; ir 0.154% and 0.217%; lvs and gatesim pass; drc not completed
backend_08,5fb067a,eco,-1.374,-204.779,0.057,,0,,,first try of the multi-mode round 7_3 with repair_design on the backend_07 database: two buf_1 fanout buffers on long wires; dropped
backend_08,170b8fc,eco,0.163,0.000,0.057,,0,885113,43676,ECO rounds 7_0 to 7_3 on the backend_07 route; make timing one mode and corner a session; all modes met at slow and fast
backend_08,170b8fc,signoff,0.163,0.000,0.057,,,885113,43676,part a without drc lvs gatesim mutants: slack and electrical pass; open clocks (shift port skew) and the routing tool row; shift run 54.53 mW 0.217%
release_1.0,4e776fa,signoff,0.163,0.000,0.057,,0,885113,43676,make signoff from a clean clone: SIGNOFF OPEN (25 passed; open mutants routing clocks); drc and lvs pass; shift run 54.53 mW 0.217%; own scripts pass; 1 h 38 min after a 2 h 19 min build
hold_cells_1.0,4e776fa,hold-cells,,,,,,76678,4717,release run final database; 3838 cells for shift at fast, 879 for func at fast; 2060 peak finder G1 to linker G2
backend_11,a597595,cts,,,,,,840162,40647,2167 hold cells after the tree (1.0: 4247); rtl of 4b6eef0; make signoff at 4b6eef0 stopped here on RSZ-3006
backend_11,a597595,grt,0.21,,,0,,,,core clock func slow at global route; extracted on the same route before ECO -0.36
backend_11,a597595,route,,,,,0,,40854,
backend_11,a597595,final,-0.065,-0.160,-0.202,,0,857489,41780,make timing: func slow 4 endpoints; shift and capture hold at slow on 8 pixel inputs; 3138 hold cells 50707 um2
backend_12a,5e5802c,final,-0.221,-2.588,0.059,,0,844944,41787,trim margin 0.08 on backend_11 route; 1324 buf_1 and 397 dlygate4sd1_1 swaps; hold cells 37955 um2 after the trim
backend_12b,00af82d,final,0.043,,0.059,,0,844912,41788,trim margin 0.08 and hold relocation (2 moves); make hold-cells 3144 cells 38162 um2
backend_12c,00af82d,final,0.034,,0.053,,0,843756,41789,trim margin 0.06 and hold relocation (2 moves); make hold-cells 3145 cells 37007 um2
release_1.1_run1,5e5802c,final,0.003,,0.054,,0,843776,41786,make signoff from an empty clone; make hold-cells 3141 cells 36959 um2 (48.2% of 1.0); crossings failed on the spi write word
release_1.1_run2,c82c726,7_1_eco_func,,,,,,,,make signoff from an empty clone stopped in the functional round: 344 clock pins over 0.2 ns on the balance round's delay cells
release_1.1_run3,7da5ef0,final,0.069,,0.050,0,0,838828,41460,make signoff from an empty clone ran through; sign-off failed electrical on 3 pins of one net (2.534 against 2.507 ns slew); earliest g3 shift arrival 13.908 ns
release_1.1,fea9fcb,final,0.116,,0.050,0,0,838852,41461,make signoff from an empty clone in one piece; SIGNOFF OPEN on mutants routing clocks; make hold-cells 2525 cells 29689 um2 (38.7% of 1.0)
release_1.2_run1,72dc55c,signoff,0.116,,0.050,0,0,838852,41461,make signoff from an empty clone stopped in sign-off: sdc read the shift port delays against the group clocks (tool rows added)
release_1.2,390e7b9,final,0.116,,0.050,0,0,838852,41461,make signoff from an empty clone in one piece; SIGNOFF OPEN on mutants routing sdc; final database equal to release_1.1; make hold-cells 2525 cells 29689 um2
release_1.3_run1,c761111,signoff,0.067,,0.046,0,0,835684,40986,make signoff from an empty clone; sign-off failed clocks: pix_clk port skew 0.696 ns at slow (balance cells on the pixel input leaves)
release_1.3,8168de4,final,0.074,,0.050,0,0,835849,41007,make signoff from an empty clone in one piece; SIGNOFF OPEN on mutants routing sdc; make hold-cells 2716 cells 31278 um2; assigner_cycles 53365
release_1.4_run1,363f278,signoff,-0.152,-0.249,0.055,0,0,852062,42561,make signoff from an empty clone; sign-off failed slack only: func and bist setup on u_linker.request_key[13:12] (o21ai_1 driving 280 um to its buffer)
release_1.4_run2,01df250,eco,-0.047,-0.047,-0.149,0,,,,make signoff from an empty clone stopped in make gds: flow timing after 7_5 read shift and capture hold -0.149 ns at slow on the pixel data pads
release_1.4,bea2e1e,final,0.141,,0.055,0,0,852108,42562,make signoff in a clone of bea2e1e on attempt 1's stages through 7_5 (same input hashes); 7_6_setup added one buffer and sized five cells; SIGNOFF OPEN on mutants routing sdc; make hold-cells 2924 cells 34067 um2; assigner_cycles 46928
release_1.5_run1,bec4ab3,eco,0.218,,0.051,0,,,,make signoff from an empty clone stopped in 7_6_setup: the round changed no cell (func setup +0.218 ns at slow on the extracted wires of 7_5_electrical)
release_1.5,6c65b8f,final,0.218,,0.051,0,0,855851,42877,make signoff in a clone of 6c65b8f on attempt 1's stages through 7_5 (same input hashes); 7_6_setup out of the build; SIGNOFF OPEN on mutants routing sdc; make hold-cells 2851 cells 31064 um2; column budget 293 to 449 at PEAKS 12 to 18
layout_enclosure_1,67bd857,synth,,,,,,806107,51218,make signoff from an empty clone on eight threads; 44883 standard cells without buffers
layout_enclosure_1,67bd857,place,-4.312,-74.077,-0.691,,,931577,51858,utilization 59.4%; worst setup on the output bus; inside the core the merge engine no longer leads
layout_enclosure_1,67bd857,grt,-4.886,-96.669,0.042,0,,,,after the global routing repair; worst inside the core -0.535 ns into u_merge_engine.track_link through the pass
layout_enclosure_1,67bd857,route,,,,,9058,,,stopped in detailed routing iteration 3 (26620 10003 9058 violations after iterations 0 to 2; Metal2 shorts and spacing)
layout_enclosure_1,64388b1,place,-4.306,-67.262,-0.681,,,940603,52481,flow through detailed placement in a scratch clone on six threads; synthesis 51714 cells (45421 without buffers); not routed
layout_enclosure_2,f16d6bd,synth,,,,,,809415,51714,make gds of 64388b1 with the flow of 3ec868a and f16d6bd on eight threads; 45421 standard cells without buffers
layout_enclosure_2,f16d6bd,place,-4.306,-67.262,-0.681,,,940603,52481,detailed placement; utilization 59.4%; worst setup on the output bus
layout_enclosure_2,f16d6bd,cts,-5.397,-48.075,0.049,,,1097431,61064,after the tree repair; 2435 hold delay cells 3120 tree buffers 516 balance cells; 65.6%
layout_enclosure_2,f16d6bd,grt,-5.598,-88.388,0.022,0,,,,after the global routing repair; 61 hold endpoints repaired with the hold delay cells free (3ec868a)
layout_enclosure_2,f16d6bd,route,-5.615,-84.539,-0.587,0,0,,61383,detailed routing converged at iteration 11 (26716 10260 9436 328 violations after iterations 0 to 3); inside the core +0.24 ns
layout_enclosure_2,f16d6bd,balance,,,,0,0,,62351,923 delay cells in three rounds (bound 1500 since f16d6bd); group spread at slow 0.367 0.428 0.329 0.356 ns
layout_enclosure_2,f16d6bd,eco_func,-0.604,-99.399,-0.032,0,0,,62871,510 cells added 88 resized (477 hold buffers); worst func setup in u_out_formatter (launch clock 0.6 ns later than capture; cause not traced)
layout_enclosure_2,f16d6bd,eco_shift,0.157,0,0.065,0,0,,63741,shift mode on the extracted wires: 866 cells added; setup +0.157 ns at slow and hold +0.065 ns at fast in shift
layout_enclosure_2,f16d6bd,trim,-1.261,-315.237,-3.222,0,0,,63743,hold trim: 2522 hold cells swapped for smaller ones; figures are those read before it (all scenes): func slow -1.261 ns; capture hold -3.222 ns at slow; scan-in max delay -0.653 ns on pix_data[5]
layout_enclosure_3_base,1e4d948,route,-5.615,-84.539,-0.587,0,0,,61383,make gds of 6f63f4e with the supply link mend; synthesis to detailed routing as layout_enclosure_2 to the last digit
layout_enclosure_3_base,1e4d948,eco_modes,0.003,0,-0.546,0,0,,,last repair round on its estimates: pixel pad hold in shift and capture left at -0.546 ns at slow
layout_enclosure_3_base,1e4d948,final,-0.465,,-0.357,0,0,1116914,63778,signoff --only slack clocks drc goals: rst_n recovery -0.314 ns; pixel pad setup -0.465 and hold -0.357 ns at slow; clock pin slew 186.06 ps at typical; capture port skew 0.857 ns; drc passes (TM2.b mended)
layout_enclosure_3,b03bc40,eco_modes,0.002,0,0.051,0,0,,,from the base run's 7_3_trim; rst_n trunk kept; pixel input registers' func clock behind dlygate4sd3 and dlygate4sd1; every mode meets hold on its estimates
layout_enclosure_3,b03bc40,electrical,-0.541,-1.716,0.051,0,0,,,on the extracted wires of 7_4: pixel pads only; rst_n recovery met; one clock slew buffer
layout_enclosure_3,b03bc40,setup,-0.418,-0.993,0.042,0,0,,,7_6_setup: 32 cells resized (estimates)
layout_enclosure_3,b03bc40,final,-0.479,-0.932,0.042,0,0,1117552,63782,make signoff: SIGNOFF FAIL on slack (func and bist setup -0.479 ns on six pixel pads) and clocks (capture port skew 0.860 ns); open on mutants routing sdc goals (die 6245001 um2); drc lvs ir gatesim pass; make stagger fails G2 to G3 0.802 ns at fast (0.802 in the base run too)
layout_union,e71d58b,synth,,,,,,793893,48990,standard cells without abc buffers; the floorplan sizes the core for 53.4% and keeps the die at 2499 um (52% gave 2522 um in a first start stopped after placement)
layout_union,e71d58b,route,,,,0,0,,,no global route overflow; 30528 router violations after iteration 0 and none at the end; antenna repair clean
layout_union,e71d58b,electrical,-0.062,-0.062,0.050,0,0,,,on the extracted wires of 7_4: u_merge_engine track_link (union logic) only; one clock slew buffer for five pins 1180 um apart
layout_union,e71d58b,setup,0.102,0,0.017,0,0,,,7_6_setup: 2 cells added and 3 resized (estimates)
layout_union,e71d58b,final,0.069,0,0.017,0,0,1157086,67214,make signoff: SIGNOFF FAIL on clocks (clock pin slew 199.17 ps at typical on five u_out_formatter registers) and on three pending rows whose misses are gone (pixel pad setup; capture port skew 0.260 ns); open on mutants routing sdc goals (die 6245001 um2); drc lvs ir gatesim pass
layout_union_eco,f792a82,final,0.034,0,0.027,0,0,1157110,67215,make gds of f792a82 from layout_union's 7_4: a clock slew buffer for each group of slow pins; signoff --only: clock pin slew 129.24 ps at typical; every timing item passes
layout_wide_space,ce339c8,final,0.064,0,0.025,0,0,1156921,67207,make signoff from synthesis: rings and supply link fingers 5.0 um apart on TopMetal2; make check-wide-space 0 markers (8 on the grid stage before the change); SIGNOFF OPEN on mutants routing sdc goals; make stagger FAIL G0->G1 0.958 ns at fast; make clock-groups stops at its stagger step
layout_slew_groups,3824574,final,0.010,0,0.033,0,0,1157103,67213,make signoff on layout_wide_space's stages through 6_route: one clock slew buffer level per group of slow pins; make stagger G0->G1 1.040 ns at fast; make clock-groups passes; SIGNOFF OPEN on mutants routing sdc goals
layout_carry,5c37457,7_1_eco_func,-0.036,-0.036,0.050,0,0,,67778,make signoff from synthesis of the carry; routed with 0 markers (cells without filler at 6_route); figures from the functional ECO round's reports on estimates; stopped later in 7_3_trim; no sign-off
