run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
pnr-01,2026-12-21,10cc8d3,floorplan,,,,,,,stopped: synthesis removed the scan_en and scan_in pads
pnr-02,2026-12-21,10cc8d3,floorplan,,,,,,,stopped on an unconstrained endpoint: bist_en into its synchronizer has no input delay
pnr-03,2026-12-21,a2914d3,place,0.276,0.00,-0.476,0,,1381031,front-end region 230 um wide; scan pads kept and input delays added by hand
pnr-04,2026-12-21,10cc8d3,place,0.627,0.00,-0.459,0,,1380222,front-end region 75 um wide; scan pads kept and input delays added by hand
pnr-05,2026-12-21,10cc8d3,place,0.305,0.00,-0.485,0,,1379948,as pnr-04 with the capture flops left free: five lie 248 to 730 um from their pads
pnr-06,2026-12-21,60dce51,place,0.438,0.00,-0.468,0,,1379458,committed RTL and constraints unchanged; floorplan check passes
synth-01,2026-12-21,e257242,synthesis,-22.73,,,,,,estimate; spi_cs_n into the core synchronizer bounded with its own 68 ns arrival; scan pads dropped
synth-02,2026-12-21,d445a66,synthesis,-1.427,-87.42,,,,1253501,8 decoders; 43550 cells without buffers and ties; worst in clk_adc (CIC comb); clk_core -1.007
logic-01,2026-12-21,d445a66,equivalence,,,,,,,placed netlist equal to the RTL with the scan pads taken off a copy; crossings pass only with a multiplexer cell as reset bypass
logic-02,2026-12-21,1cad797,gatesim,,,,,,,testbench passes on the synthesized and placed netlists from three random starts and all ones
synth-03,2026-12-21,fa7ed45,synthesis,-1.590,-76.48,,,,2047163,4 decoders; 38967 cells without buffers and ties; estimate before layout
pnr-07,2026-12-21,fa7ed45,place,0.546,0.00,-0.473,0,,1296088,4 decoders; clean clone; utilization 49.3%; SPI clear removal -26.7 ns open
scan-01,2026-12-21,68b92a3,scan shift,,,,,,,every chain fails once a one reaches soft_reset_adc or dsp_hold; passes with the reset requests taken from the pins in test mode
pnr-08,2026-12-21,151578e,cts,0.728,0.00,0.101,,,1324523,three trees and hold repair at slow and fast; SPI clear removal -29.7 ns open
pnr-08,2026-12-21,151578e,global_route,0.692,0.00,0.101,0,,1328871,derates 0.5 on Metal2 and 0.3 on Metal3; one antenna diode
pnr-08,2026-12-21,151578e,route,0.633,0.00,0.053,,0,1328876,extracted; clock report passes at slow and fast; GDS with fill and seal ring
pnr-09,2026-12-21,d6ddf2d,cts,0.866,0.00,0.101,,,1327807,functional and shift modes at slow and fast; tree built in the functional mode alone
pnr-09,2026-12-21,d6ddf2d,global_route,0.908,0.00,0.101,0,,1335268,hold repair in all four scenes
pnr-09,2026-12-21,d6ddf2d,route,0.921,0.00,0.064,,0,1335274,sign-off crossings and slack pass; shift hold 0.176 slow and 0.059 fast; 1001 hold cells
fill-01,2026-12-21,041ea08,gds,,,,,13,,density deck on the GDS as written: 13 rules fail; the DEF's wires were off the kit's layers
fill-01,2026-12-21,041ea08,gds,,,,,6,,density deck with the layer map applied: AFil.g; GFil.g; M1.j; M2.j and 26 Metal2 and Metal3 windows fail
fill-01,2026-12-21,be56722,gds,,,,,0,,density deck passes with fill: Activ 38.08%; GatPoly 17.11%; Metal1 51.11%; Metal2 54.94%
signoff-01,2026-12-21,2b6a3eb,signoff,0.709,0.00,-1.243,0,see record,1328660,whole sign-off in three modes at three corners: 22 checks pass; crossings slack routing drc lvs fail; mutants open
gds-01,2026-12-21,ea05d72,lvs,,,,,,,GDS layers through the platform's layer map: every layer and datatype matches the DEF; lvs passes 26 of 26 items
signoff-02,2026-12-21,a8eea61,signoff partial,,,,0,,,"crossings 12 of 12, slack 60 of 60 and lvs 26 of 26 pass on the layout with the shift repair, the corrected merge and the front-end fill; routing top_layer as before"
fill-01,2026-12-21,7ed0051,gds,,,,,0,,density deck and the kit's filler tables pass on the layout of ea05d72: Activ 38.10%; GatPoly 17.08%; Metal2 54.92%
pnr-10,2026-12-21,3b37ec8,global_route,0.517,0.00,0.101,0,,1330250,frozen outline 1598.40 x 1598.94 um; first try overflowed by one track beside u_fstore3 with the column centred and again with it on its margin; Metal2 derated by 40%
pnr-10,2026-12-21,3b37ec8,route,0.554,0.00,0.059,,0,1333708,routing from Metal2; utilization 52.18%; clk_core skew 0.163 ns; hold cells 1.81%
signoff-03,2026-12-21,4cf54d3,signoff,0.449,0.00,0.052,0,5 rules,1333724,whole run: 25 checks pass; record failed on its stale pending row; drc fill rules; routing top_layer and mutants open
signoff-04,2026-12-21,370d1e2,signoff partial,,,,,0,,lock design bench coverage gatesim and drc pass apart from the stale drc pending row; mutants 25 of 30
signoff-05,2026-12-21,aa2d75c,signoff,0.449,0.00,0.052,0,0,1333724,whole run: 27 checks pass; open only mutants (25 of 30) and routing top_layer (tool); drc clean; project checks pass
pnr-11,2026-12-21,70cbc88,route,0.524,0.00,0.069,0,0,1342237,hold margin 0.15 ns in a scratch copy: routed fast hold +0.010 ns for 360 more hold cells; not kept
antenna-01,2026-12-21,70cbc88,gds,,,,,18,,kit antenna deck: 18 markers (Ant.e and Ant.f) on three decap cells of the router's refill round its diodes; stricter reading 0; pad inputs at most 27.45 of 200
antenna-01,2026-12-21,5bf1d71,gds,,,,,0,,decap refill turned into plain fillers: kit antenna deck and stricter reading 0 markers
signoff-06,2026-12-21,5bf1d71,signoff,0.449,0.00,0.052,0,0,1333724,whole run from a clean clone: 27 checks pass; open only routing top_layer (tool); mutants 26 of 30; project checks pass; 82 min
handoff-01,2026-12-21,5bf1d71,handoff,0.449,,0.052,,,,17 views built and read back in 308 s; read-back func setup 0.4493 ns against 0.4493 ns at sign-off
release-1.0,2026-12-21,5bf1d71,signoff release,0.449,0.00,0.052,0,0,1333724,release bars on the build of signoff-06: FAIL on routing top_layer alone (tool row); 29 checks pass with lock and record; 38 min
routing-retry,2026-12-21,5bf1d71,signoff routing,,,,,0,,routing check alone on the working build: top_layer still counts the 34 port pins on the TopMetal2 bond pads; no wire on TopMetal1 or TopMetal2
bist-fault-01,2026-12-21,b8be293,project check,,,,,,,stuck bit in each of the ten memories: bist_fail at the predicted edge (266 to 1288) and bist_done at 5129 on RTL and synthesized and final netlists; blind BIST refused
signoff-07,2026-12-21,ffe98f0,signoff,0.449,0.00,0.052,0,0,1333724,whole run from a clean clone: 29 checks pass with lock and faults; open only routing top_layer (tool); figures as signoff-06; project checks with bist-fault pass; 80 min
handoff-02,2026-12-21,8854d17,handoff,0.449,,0.052,,,,17 views built and read back in 270 s on the build of signoff-07; test-handoff refuses a fast model with slow delays
signoff-08,2026-12-22,56fc84b,signoff,0.449,0.00,0.052,0,0,1333724,whole run from a clean clone: 29 checks pass with lock and faults; open only routing top_layer (tool); constraints from the interface manual; spi_miso hold +1.408 ns (fast) against its falling edge; DEF as signoff-07; project checks pass; 81 min
handoff-03,2026-12-22,56fc84b,handoff,0.449,,0.052,,,,17 views in 243 s; timing models with the 5% derates within 3.8 ps (slow) and 3.2 ps (fast) of flat timing with the derates at 16 ports; test-handoff refuses a model without derates
correlation-01,2026-12-22,8fffb60,correlation,0.449,,0.052,,,,on the build of signoff-08: worst setup at slow 0.554 in the flow against 0.449; kit Liberty -0.188 ns (pin capacitance ranges); flow's nominal parasitics +0.292 ns; worst hold at fast 0.059 against 0.052
release-1.0.1,2026-12-22,56fc84b,signoff release,0.449,0.00,0.052,0,0,1333724,release bars on the build of signoff-08: FAIL on routing top_layer alone (tool row); 30 checks pass with lock and record; 40 min
eco-01,2026-12-22,3b97212,eco,0.449,,0.052,,0,,overrange interrupt on 1.0.1's routed layout: 14 cells added, 8 swept, none moved, 66 nets routed again, router markers 0; setup and hold at both corners no worse than the start; 72 s
signoff-09,2026-12-22,3b97212,signoff,0.449,0.00,0.052,0,0,,whole run of 1.0.1 and 1.1 from one clean clone: each 29 checks pass and only routing top_layer (tool) open; 1.1 frozen and goals pass; project checks pass on both layouts; 139 min
handoff-04,2026-12-22,3b97212,handoff,0.449,,0.052,,,,17 views of 1.1 from the ECO database built and read back in 270 s; test-handoff passes
release-1.1,2026-12-22,3b97212,signoff release,0.449,0.00,0.052,0,0,,release bars on the ECO's build of signoff-09: FAIL on routing top_layer alone (tool row); 30 checks pass with lock and record; 43 min
irq-delay-01,2026-12-22,beece5a,timing,,,,,,,rst_n to host_irq low at the pads on 1.1's final layout: 8.326 to 9.264 ns slow and 3.242 to 3.613 ns fast with 10 pF; each corner in its own session
spares-01,2026-12-22,6821bf2,spares,0.449,,0.052,,0,778648,35 spare clusters on 1.1's routed layout: 385 cells added (7748 um2) and none moved; only the 105 tie nets routed; router markers 0; reach at most 243.0 um; utilization 52.49%; first try with the grid alone failed reach at 274.7 um and moved 75 other nets; 92 s
signoff-10,2026-12-22,6821bf2,signoff,0.449,0.00,0.052,0,0,778648,whole run of 1.0.1 and 1.1 and 1.2 from one clean clone: each 29 checks pass and only routing top_layer (tool) open; frozen and goals of 1.1 and 1.2 pass; spare reach at most 243.0 um; project checks pass on all three layouts; 1.1 and 1.2 judged side by side; 89 min
handoff-05,2026-12-22,a96dc1b,handoff,0.449,,0.052,,,,18 views of 1.2 with the spare list built and read back in 166 s; test-handoff passes
release-1.2,2026-12-22,a96dc1b,signoff release,0.449,0.00,0.052,0,0,778648,release bars on the spares' build of signoff-10: FAIL on routing top_layer alone (tool row); 30 checks pass with lock and record; 26 min
review-01,2026-12-22,b3be9fd,review,,,,,,,review of the metal-only plan of 1.3 against the requirements and the plan: six faults P1 to P6 (one serious: the unscanned bit and 1.2's scan patterns); mapping net count goals and fanouts found sound
metal-eco-01,2026-12-22,f642d73,metal_eco,0.449,,0.052,,0,778648,metal-only ECO of 1.3 on 1.2's routed layout: 5 spares used; 17 nets rerouted and no other; no cell changed; antennas 0; router markers 0; worst slacks as the start at every corner and mode; 2869 endpoints moved over 0.5 ps; first try with clknet_6_20 and net5519 moved reset pins beyond rebuffer5520; 60 s
equiv-01,2026-12-22,2fce117,equivalence,,,,,,,RTL points on random cycles classed: 283 multiplier product bits and 172 of sine table accumulator and correlator in signoff-10; the check's solver step ran out of time; with patience 3 it leaves 241 product bits of 20131 in 1.3; final netlists of 1.0.1 1.1 1.2 proved at outputs and memory pins
signoff-11,2026-12-22,2fce117,signoff,0.449,0.00,0.052,0,0,778675,whole run of 1.0.1 1.1 1.2 and 1.3 from one clean clone at one commit: 1.0.1 1.1 1.2 each 29 pass with only routing top_layer (tool) open; 1.3 28 pass with routing and exceptions (tool rows) open; frozen and goals of 1.1 1.2 1.3 pass (1.3: 0 added removed resized moved and 18 rerouted); antenna decks 0 markers on 1.1 1.2 1.3; masks Via1 to Metal5 changed and no base layer; project checks pass on all four layouts; 142 min
irq-delay-02,2026-12-23,2fce117,timing,,,,,,,rst_n to host_irq low at the pads on 1.3's final layout against the 14.284 ns limit: 8.330 to 9.268 ns slow 4.941 to 5.501 ns typical 3.243 to 3.614 ns fast with 10 pF; each corner in its own session
handoff-06,2026-12-23,68258ac,handoff,0.449,,0.052,,,,19 views of 1.3 with the marked spare list and the mask list built and read back in 154 s; test-handoff passes; first try at 2fce117 failed on the read-back pattern of the spare list
release-1.3,2026-12-23,68258ac,signoff release,0.449,0.00,0.052,0,0,778675,release bars on the metal-only build of signoff-11: FAIL on routing top_layer and exceptions alone (tool rows); 29 checks pass with lock and record; 34 min
power-01,2026-12-23,2fce117,power,,,,,,,release 1.3 on the workload (signoff-11): 66.518 mW; clock 11.494 sequential 30.298 combinational 6.847 macro 13.383 pad 4.496; 4047 flops with load enables draw 19.108 mW and 3375 of them toggle on under one edge in twenty; scan_out pads 3.944 mW switching
review-02,2026-12-23,,review,,,,,,,power plan of 2.0 reviewed against the requirements by a reviewer with no part in it: L1 to L11 (2 serious 6 moderate 3 minor); L1 L4 L11 fixed in the plan; L2 answered by compare-releases and gate-idle; L7 and part of L2 and L10 open
pnr-12,2026-12-23,33c968e,gds,0.718,0.00,0.062,0,0,,release 2.0 from synthesis: 37351 cells with 79 clock gates; power estimate at the clock tree 43.87 mW (68.33 for 1.0.1 by the same estimate); one Metal2 track of overflow at the fstore3 corner mended by a placement blockage over the pocket above it; spares on the lattice of 1.2 (33 clusters)
signoff-12,2026-12-23,a1cc614,signoff,0.736,0.00,0.053,0,1,757040,first sign-off of 2.0 (working checkout): FAIL on mutants 25 of 30 and DRC M1Fil.h and exceptions (two stale scan_out lines) besides the routing tool row and no record; power 42.47 mW against the goal of 56.5; 38 min
power-02,2026-12-23,a1cc614,power,,,,,,,2.0 against 1.3 on the workload: 42.470 against 66.518 mW (36.2% less); gates save 19.37 mW against 19.88 estimated and the scan outputs 4.47 mW; memories unchanged
signoff-13,2026-12-23,b4ada4d,signoff,0.736,0.00,0.053,0,0,757038,whole sign-off of 2.0 from a clean clone with --record: SIGNOFF OPEN on the routing and exceptions tool rows alone; 27 passed; power 42.47 mW (goal 56.5); mutants 26 of 30 with the extra bench (25 with the locked bench alone); project checks and antenna decks pass; 49 min
handoff-07,2026-12-23,b4ada4d,handoff,0.736,,0.068,,,,18 views of 2.0 built and read back in 167 s on the build of signoff-13; models within 3.8 ps of flat timing; test-handoff passes
release-2.0,2026-12-23,b4ada4d,signoff release,0.736,0.00,0.053,0,0,757038,release bars on the build of signoff-13: FAIL on mutants (25 of 30 with the locked bench alone) and the two tool rows; 27 checks pass with lock and record 20 of 20; 29.5 min
mends-01,2026-12-24,9c146d9,rtl,,,,,,,four faults of 2.0 mended (onset restart of the offset estimate; owner-first decision; soft_reset_adc synchronized into clk_adc; scan_en timed in the shift mode); each test fails on d360098 and passes after
pnr-13,2026-12-24,dd6ed6d,route,0.921,0.00,0.061,0,0,,layout of the mends on 8 threads; shift mode times scan_en and the clock-tree repair meets it (clk_spi setup +0.469 ns slow); no overflow, no router marker
signoff-14,2026-12-24,dd6ed6d,signoff,0.503,0.00,0.053,0,0,765717,whole sign-off of the mends from a clean clone: FAIL on mutants (24 of 30) besides the routing and exceptions tool rows; project checks scan-shift, check-chains and power-units failed on limits of the checks and of the stitch; 83 min
signoff-15,2026-12-24,e12c8cc,signoff,0.495,0.00,0.070,0,0,766118,whole sign-off of 2.0 with the mends from a clean clone with --record: SIGNOFF OPEN on the routing and exceptions tool rows alone; 27 passed; scan_en timed (setup +0.495 ns slow, hold +0.261 ns fast); power 43.77 mW (goal 56.5); mutants 26 of 30 with the extra bench (23 with the locked bench alone); project checks and antenna decks pass; 97 min
handoff-08,2026-12-24,e12c8cc,handoff,0.978,,0.070,,,,18 views of 2.0 with the mends built on the build of signoff-15 in 299 s; read-back FAIL: timing models of spi_cs_n and spi_miso up to 42 ps from flat timing on the hold side (limit 10 ps); test-handoff not run
mends-02,2026-12-24,9fbaf10,rtl,,,,,,,offset estimate bounded to 50 kHz with a time constant of 32 samples; a T meter with the shortest preamble beside a sending meter 10 dB stronger lost 21 of 24 times in the model before and none after; extra-bench case overlap fails on c19dd75 and passes now
pnr-14,2026-12-24,0950744,route,0.891,0.00,0.073,0,0,,layout of the offset bound on 8 threads; the spare stage first refused 31 lattice points (a hold buffer at the core's right edge) and passes with SPARES_CLUSTERS=31; no overflow or router marker
signoff-16,2026-12-24,0950744,signoff,0.884,0.00,0.073,0,0,766497,whole sign-off of the offset bound from a clean clone: FAIL on mutants (24 of 30; the r2 edge meter's two catches survive) besides the two tool rows; lock not run (clone beside no locked limits); project checks and antenna decks pass; power 43.50 mW; 82 min
signoff-17,2026-12-24,bd19e51,signoff,0.884,0.00,0.073,0,0,766497,whole sign-off of 2.0 with the five mends from a clean clone beside the locked limits with --record: SIGNOFF OPEN on the routing and exceptions tool rows alone; 27 passed; mutants 26 of 30 with the extra bench (21 locked alone); power 43.50 mW; project checks and antenna decks pass; 100 min
handoff-09,2026-12-24,bd19e51,handoff,0.961,,0.073,,,,18 views of 2.0 with the five mends built on signoff-17's build and read back in 225 s: PASS; timing models within 0.1 ps of flat timing; test-handoff passes
scores-01,2026-12-24,e2a1034,model,,,,,,,scores of clean frames and of noise alone in the 2.0 model for the Thresholds part of the correlator section: clean best scores 215 to 224 on the channel centre and 201 to 223 at 50 kHz offset (208 on the better channel); noise alone at 4 LSB highest 153 in 20.4 million scores; no RTL, test or layout run
pnr-15,2026-12-25,c220c2a,route,0.890,0.00,0.067,0,0,,layout of 2.0 with the core ring's two nets 5 um apart on TopMetal2 (kit rule TM2.bR; the layout of 427e6da broke it twice at 3 um); 9 hold buffers placed differently; the spare stage needs 7 gap clusters (SPARES_GAP_CLUSTERS=7); top-metal-spacing passes
signoff-18,2026-12-25,c220c2a,signoff,0.882,0.00,0.069,0,0,766940,whole sign-off of 2.0 with the 5 um ring from a clean clone beside the locked limits with --record: SIGNOFF OPEN on the routing and exceptions tool rows alone; 27 passed; mutants 26 of 30 with the extra bench (21 locked alone); power 43.50 mW; project checks with top-metal-spacing and antenna decks pass; 60 min
handoff-10,2026-12-25,c220c2a,handoff,0.965,,0.069,,,,18 views of 2.0 with the 5 um ring built on signoff-18's build and read back in 181 s: PASS; timing models within 0.1 ps of flat timing
scores-02,2026-12-26,a58f2b9,model,,,,,,,best scores of clean frames as the chip runs (decoders raise flags and hold the offset estimate) in the 2.0 model for the Thresholds part of the correlator section: C-A 213 to 218 and C-B 214 to 219 on the channel centre (scores-01 without flags: 217 to 223 and 215 to 222); lowest at 50 kHz 195; S and T as scores-01; every clean meter received at the reset thresholds; no RTL, test or layout run
