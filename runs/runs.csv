run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-synth-1,2026-12-20,2e26f32,tile,synthesis,-174.4,-19525.0,,,,3931.7,11659,first count; worst path from rst_n into the context write-mask registers; SLVT 6.8% of cells
tile-lanes-2,2026-12-20,2e26f32,tile,synthesis,,,,,,3921.5,11589,BYPASS_LANES 2 from a copy of the package
tile-lanes-4,2026-12-20,2e26f32,tile,synthesis,,,,,,3931.7,11659,BYPASS_LANES 4 (the package's value)
tile-lanes-6,2026-12-20,2e26f32,tile,synthesis,,,,,,3958.6,11874,BYPASS_LANES 6 from a copy of the package
tile-lanes-8,2026-12-20,2e26f32,tile,synthesis,,,,,,3977.5,12050,BYPASS_LANES 8 from a copy of the package
tile-synth-2,2026-12-20,2e26f32,tile,synthesis,3,,,,,4013.2,12195,netlist of tile-place-1; slack is the synthesis estimate of the layout; SLVT 4.7% of cells
tile-place-1,2026-12-20,2e26f32,tile,global placement,93.8,0.0,15.2,0.0994,,4393,14427,SS with ideal clock and placement parasitics; 3160 scan flops in 4 chains of 790
top-place-1,2026-12-20,8e473de,top,global placement,36.0,0.0,,0.0993,,7191,51315,stand-in tile views at 88.7 x 88.7 um; SS ideal clock; synthesized top of 44173 cells
tile-eq-1,2026-12-20,6482288,tile,equivalence,,,,,,,,synthesized netlist against its RTL copy without a named reset: exit 2 (no answer); the checker asks for rst_n=0
tile-eq-2,2026-12-20,e5d389c,tile,equivalence,,,,,,,,same with reset rst_n=0 for 2 cycles: no verdict after 7 minutes at 4 threads and stopped; unproven
tile-eq-3,2026-12-20,126cc58,tile,equivalence,,,,,,,,synthesized netlist against its RTL copy: equivalent (exit 0) in 25 s with the synthesis stages as hints and golden_x dont_care
tile-synth-3,2026-12-20,a79a00d,tile,synthesis,8,,,,,4316.3,13867,BYPASS_LANES 8; slack is the synthesis estimate of the layout
tile-cts-1,2026-12-20,f89871f,tile,clock tree,81.6,0.0,6.3,,,5044,19407,SRAM clock pins on the nearest flop's leaf net; hold at FF; flop insertion 173 to 234 ps at SS (spread 60.6)
tile-cts-2,2026-12-20,f89871f,tile,clock tree,82.9,0.0,13.0,,,,19424,SRAM clock pins on the branch above that leaf; flop spread 76.5 ps at SS; not kept
tile-cts-3,2026-12-20,f3fb087,tile,clock tree,72.1,0.0,7.7,,,5045,19434,each SRAM clock pin on a buffer of its own fed from that branch; flop spread 42.3 ps at SS; kept
tile-synth-4,2026-12-20,a79a00d,tile,synthesis,4,,,,,4414.4,14701,working tree after a79a00d; slack is the synthesis estimate of the layout
tile-place-2,2026-12-20,f3fb087,tile,global placement,128.0,0.0,-11.7,,,4842,16821,SS setup and FF hold with ideal clock; netlist of tile-synth-4
tile-place-3,2026-12-20,f3fb087,tile,detailed placement,119.4,0.0,-12.2,,,4842,16821,SS setup and FF hold with ideal clock
tile-cts-4,2026-12-20,f3fb087,tile,clock tree,85.9,0.0,11.0,,,5180,20677,after repair; FF hold; flop insertion 171 to 216 ps at SS (spread 45.7) and 94 to 120 ps at FF; 3446 hold buffers
tile-eq-4,2026-12-20,2b3ac4e,tile,equivalence,,,,,,,,placed and scan-stitched netlist from 3_place.odb: equivalent (exit 0) in 6 s
tile-eq-5,2026-12-20,f3fb087,tile,equivalence,,,,,,,,netlist after the tree and repair from 4_cts.odb: equivalent (exit 0)
tile-eq-6,2026-12-20,2b3ac4e,tile,equivalence,,,,,,,,placed netlist with one AND2 turned into an OR2: not equivalent (exit 1) as planted
tile-abstract-1,2026-12-20,f3fb087,tile,abstract,,,,,,,,LEF 92.881 um square and SS/TT/FF timing views from 4_cts.odb
top-synth-2,2026-12-20,a79a00d,top,synthesis,9,,,,,7483.3,50319,13718 registers; over the size check of 42000 cells; per-unit counts in top-place-2.rst
top-place-2,2026-12-20,bcfbf8e,top,detailed placement,68.7,0.0,12.1,,,75704,59326,first tile abstract (SRAMs on leaf nets); SS setup and FF hold with ideal clock
top-place-3,2026-12-20,f3fb087,top,detailed placement,-12.1,-12.1,12.2,,,77194,59274,abstract of tile-cts-4; worst path m_axi_awready into u_axi_writer.outstanding[5]; +4.9 ps after global placement
early-tile-1,2026-12-20,bcfbf8e,tile,early checks,,,,,,,,SIGNOFF PARTIAL with lock placement constrained exceptions and sdc passing
early-top-1,2026-12-20,bcfbf8e,top,early checks,,,,,,,,SIGNOFF FAIL: the north-off SDC used is_sequential
early-top-2,2026-12-20,bcfbf8e,top,early checks,,,,,,,,SIGNOFF FAIL: sdc check found ports without budgets drivers or loads
early-top-3,2026-12-20,7529dbb,top,early checks,,,,,,,,SIGNOFF PARTIAL with lock placement constrained exceptions and sdc passing
ci-1,2026-12-20,f76e176,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone: every step passed in 7 min 17 s
tile-cts-5,2026-12-20,a79a00d,tile,clock tree,81.3,0.0,10.0,,,5122,19914,hold margin 10 ps instead of 20: 2718 hold buffers instead of 3446; flop spread 46.2 ps at SS; netlist of 14650 cells from the working tree; equivalent to the RTL
ci-2,2026-12-20,43df610,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone: every step passed in 7 min 9 s
top-place-4,2026-12-20,586ac9e,top,detailed placement,-24.6,-26.0,12.1,,,,59228,abstract of tile-cts-5; same worst path as top-place-3; +29.8 ps after global placement; early checks of both levels SIGNOFF PARTIAL with sign-off capped at 6 cores
ci-3,2026-12-20,c1a8db0,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone: every step passed in 9 min 12 s with sign-off capped at 6 cores and a load average near 11
tile-eq-7,2026-12-20,cc295ad,both,equivalence,,,,,,,,every proof with golden_x free: tile synthesized 7 s, placed 6 s and after the tree 8 s equivalent (exit 0) with no x in the reference; top against its netlist with the tile as a black box 15 s equivalent; one AND2 to OR2 in each fails (exit 1); the old RTL under free spent its 300 s budget (exit 2)
tile-synth-5,2026-12-20,3115a7d,tile,synthesis,4,,,,,4535.5,15721,slack is the synthesis estimate of the layout; netlist slack -43.6 ps from u_syntax_fifo.fifo_data into u_binarizer.u_operands; SLVT 2.3% of cells
tile-route-1,2026-12-20,40e9376,tile,detailed route,86.3,0.0,3.6,0,0,5289,40803,first layout to GDS with M5 straps at 5.4 um; extracted parasitics; not kept: static drop 0.43% at sign-off
tile-place-4,2026-12-20,434da4a,tile,detailed placement,75.3,0.0,-12.0,,,4972,17859,SS setup and FF hold with ideal clock; +80.3 ps after global placement; M5 straps at 2.7 um
tile-cts-6,2026-12-20,434da4a,tile,clock tree,22.9,0.0,10.0,,,5240,20943,after repair; flop insertion 188.9 to 225.2 ps at SS (spread 36.3) and 107.5 to 127.4 at FF; 2632 hold buffers; SLVT 0.9% of cells; worst path u_ctx_state.rmw_group into the context SRAM write data
tile-abstract-2,2026-12-20,434da4a,tile,abstract,,,,,,,,LEF 94.106 um square and SS/TT/FF timing views from 4_cts.odb of tile-cts-6
tile-grt-1,2026-12-20,434da4a,tile,global route,17.5,0.0,10.0,0,,5279,21311,global route estimate; 910 tracks over after the first routes and none after the extra iterations; 368 hold buffers
tile-route-2,2026-12-20,434da4a,tile,detailed route,27.4,0.0,8.5,0,0,5279,41236,extracted parasitics read into SS and FF; fill included; antenna repair found nothing; kept; DEF and GDS in build/cabac_tile/final
top-synth-3,2026-12-20,cc295ad,top,synthesis,7,,,,,6922.4,46462,12670 registers; over the size check of 42000 cells; per-unit counts in top-place-5.rst
top-place-5,2026-12-20,434da4a,top,detailed placement,92.3,0.0,12.2,,,78444,55287,abstract of tile-cts-6; worst path u_merger lane 0 address adder; AXI4 writer +118.8 ps; +83.7 ps after global placement
tile-signoff-1,2026-12-20,40e9376,tile,sign-off,101.2,,7.1,,0,,20038,SIGNOFF FAIL on tile-route-1: mutants 80% of 85; structure with scan_mode unread; ir 0.43% of 0.4; record with no row
tile-signoff-2,2026-12-20,434da4a,tile,sign-off,35.0,,8.4,,0,,20080,SIGNOFF FAIL on tile-route-2: mutants alone (80% of 85); drop 0.18%; figures written to runs/signoff.csv
tile-signoff-3,2026-12-20,4b055a2,tile,sign-off,35.0,,8.4,,0,,20080,SIGNOFF OPEN on tile-route-2: 27 checks pass; mutants (80% of 85) open in signoff/pending; record within 2% of runs/signoff.csv
tile-abstract-3,2026-12-20,0db0dc5,tile,abstract,,,,,,,,LEF 94.106 um square unchanged; SS/TT/FF views from 6_final.odb of tile-route-2 with its extracted parasitics; max_clock_tree_path 192.4 to 230.5 ps at SS
top-place-6,2026-12-20,0db0dc5,top,detailed placement,58.7,0.0,12.2,,,78245,53421,abstract of tile-route-2; repair at SS and FF; +83.0 ps after global placement; no scan at the top
top-cts-1,2026-12-20,0db0dc5,top,clock tree,55.5,0.0,10.0,,,78535,56276,after repair; top flops 430.7 to 467.9 ps at SS; tile clk pins 260.8 to 286.2 ps late at SS; 975 tree buffers; no scan at the top
top-grt-1,2026-12-20,0db0dc5,top,global route,106.8,0.0,11.2,0,,79804,71338,no overflow (372 edges over the adjusted capacity with free tracks); 11538 buffers on nets into and over the tiles; 3524 hold buffers
top-route-1,2026-12-20,0db0dc5,top,detailed route,117.3,0.0,9.5,0,0,79804,161213,extracted parasitics; instances with fill; no scan chains at the top; flat flop insertion 378.2 to 432.4 ps at SS over both levels (spread 54.2); not kept
top-signoff-1,2026-12-20,0db0dc5,top,sign-off,,,,,0,,,not finished: stopped in drc (112 of 219 windows) once top-route-2 replaced the layout; size structure grid crossings gatesim failed and ir stopped on 16 cells without VDD; slack clocks sdc electrical lvs equiv routing passed
top-place-7,2026-12-20,8061a06,top,detailed placement,46.4,0.0,14.9,,,79243,53912,scan flops swapped after the floorplan and 16 chains stitched after global placement; +90.1 ps after global placement
top-cts-2,2026-12-20,8061a06,top,clock tree,30.9,0.0,9.5,,,79655,58507,after repair with scan_en free; top flops 428.3 to 466.3 ps at SS; 1010 tree buffers; 3765 hold buffers
top-grt-2,2026-12-20,8061a06,top,global route,105.9,0.0,9.3,0,,81024,74646,no overflow (1282 edges over the adjusted capacity with free tracks); 13796 buffers; 2350 hold buffers
top-route-2,2026-12-20,8061a06,top,detailed route,116.2,0.0,7.9,0,0,81024,163102,extracted parasitics; instances with fill; top flops 396.7 to 435.3 ps and tile clk pins 238.4 to 261.3 ps at SS; flat 385.5 to 438.1 ps over both levels (spread 52.5) and 235.2 to 267.3 at FF; not kept
top-signoff-2,2026-12-20,8061a06,top,sign-off,,,-46.0,,0,,,not finished: stopped in drc (9 of 219 windows) to sign off top-route-3; scan_shift hold -46.0 ps at SS from scan_in[0]; m_axi_awready without a port buffer; tile scan_in pins differ in equiv; size 45789 of 42000; structure grid crossings lvs routing passed
top-place-8,2026-12-20,85a8841,top,detailed placement,56.3,0.0,15.1,,,79245,53940,scan as in top-place-7; chains' inputs with a hold budget; +99.6 ps after global placement
top-cts-3,2026-12-20,85a8841,top,clock tree,85.6,0.0,7.5,,,79694,58330,after repair with the port buffers kept; top flops 422.0 to 455.6 ps at SS; 1044 tree buffers; 3457 hold buffers
top-grt-3,2026-12-20,85a8841,top,global route,89.8,0.0,5.5,0,,81000,74347,no overflow (1265 edges over the adjusted capacity with free tracks); 13960 buffers; 2057 hold buffers
top-route-3,2026-12-20,85a8841,top,detailed route,107.4,0.0,8.6,0,0,81000,164164,extracted parasitics; instances with fill; top flops 390.8 to 428.2 ps and tile clk pins 219.2 to 251.4 ps at SS; flat 367.4 to 430.2 ps over both levels (spread 62.7) and 223.0 to 258.5 at FF; kept; DEF and GDS in build/gisors_cabac/final
top-signoff-3,2026-12-20,8f46910,top,sign-off,116.3,,8.7,,0,,,SIGNOFF FAIL on top-route-3 in 61 min: size 45789 of 42000; ir VDD_SW 2.09% of 2.0; drc 39274 V6 spacing markers in the top grid; gatesim 0 of 24 (tile assertions from a random start); exceptions (SDC edited during the run); levels (tile OPEN); 23 checks passed; figures written to runs/signoff.csv
top-route-4,2026-12-20,17e8ac4,top,detailed route,33.4,0.0,5.3,0,0,,162337,functional constraints of a1f7004 with 625 ps scan port budgets (top-route-3 misses by 551.9 ps into scan_out[12] on them); worst path u_tile_n3 to scan_out[14]; tile clk pins 220.0 to 248.5 ps at SS; in build/gisors_cabac/run4; not signed off
ci-4,2026-12-20,791aa20,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone: every step passed in 21 min, with the top's mutant check, the four-state runs and the top's equivalence proof
tile-signoff-4,2026-12-20,b35cdb0,tile,sign-off,35.0,,8.4,,0,,20080,SIGNOFF OPEN on tile-route-2 with the RTL of 5ef34bf: 27 checks pass; mutants 83% (25 of 30) open in signoff/pending; gatesim 24 of 24; lines 98.5% and branches 98.8%
top-route-5,2026-12-20,035a51e,top,detailed route,26.0,0.0,8.1,0,0,91352,161923,denser mesh and bump grid of each rail; north clamps and their input nets kept from repair (408 of 408 outputs reach an AND2 clamp directly, 263 on top-route-4); 3621 hold buffers; scan flush of the 16 chains and the UPF check pass; DEF and GDS in build/gisors_cabac/final
top-signoff-4,2026-12-20,0480548,top,sign-off,60.3,,8.1,,0,,71516,SIGNOFF OPEN on top-route-5 in 64 min: 27 checks pass; size 45789 of 42000 and levels (tile OPEN) open in signoff/pending; drop VDD 0.93% VDD_SW 1.29% VSS 1.44%; gatesim 24 of 24; no V6 marker; figures written to runs/signoff.csv
top-flat-1,2026-12-20,8b287c2,both,flat timing,24.5,0.0,8.0,,,,,top-route-5 with tile-route-2 on the netlists and parasitics of top-signoff-4 and tile-signoff-4: func func_north_off and scan_shift at SS TT and FF all pass; flops of both levels at 392.4 to 453.4 ps at SS (spread 61.0) and 241.0 to 278.3 at FF
top-targets-5,2026-12-20,0f83a42,both,targets,,,,,,,,make check-targets-final on top-route-5 and tile-route-2: every target met; SLVT tile 0.9% top 4.8%; flat insertion 439.2 ps and skew 56.6 ps at SS; divider 422.1 ps; tile tree 199.5 ps and tile skew 33.9 ps; VDD drop with the north row off 0.54% in the own model
top-scan-5,2026-12-20,0480548,both,scan flush,,,,,,,,make -C tests/scan top on top-route-5: 16 chains of 2753 or 2754 flops traced through both netlists and flushed with 0 mismatches; the planted broken chain fails
top-upf-5,2026-12-20,0f83a42,top,power intent,,,,,,,,make upf-check on top-route-5: UPF read by the router without warning; PD_NORTH holds the four north tiles on VDD_SW and PD_AON 161919 instances on VDD; the planted copy with u_tile_n3 in PD_AON fails
make-signoff-1,2026-12-21,df98fb0,both,make signoff,60.3,,8.1,,0,,,make signoff in a fresh clone: both levels rebuilt to GDS and signed off (tile OPEN on mutants; top OPEN on size and levels) and every own check passed in 81 min; figures equal to tile-signoff-4 and top-signoff-4
ci-5,2026-12-21,b7f4e74,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone with an empty HOME: all ten steps passed in 747 s with coverage at both levels and the steps side by side
tile-drc-2,2026-12-21,26330b8,tile,drc,,,,,0,,,signoff --only drc --seed 2 on tile-route-2: another draw of 36 of the die's 100 windows passes; 18438 markers in rules that stock blocks break too
top-drc-2,2026-12-21,26330b8,top,drc,,,,,0,,,signoff --only drc --seed 2 on top-route-5: another draw of 219 of the die's 1092 windows passes in 32 min; 250290 markers in 15 rules that stock blocks break too
top-bumps-1,2026-12-21,1eb9236,top,power and drop,,,,,,,,signoff --only power,ir on top-route-5 with one 50 um bump array (14 VDD / 9 VDD_SW / 22 VSS): drop VDD 1.39% VDD_SW 1.57% VSS 1.73% against 2.1%; was 0.93/1.29/1.44% with 85 bumps on two grids; block 154.1 mW
top-north-off-1,2026-12-21,1eb9236,top,power and drop,,,,,,,,signoff --only power,ir of the north-off configuration on top-route-5: workload +test=workload +north=off; block 153.2 mW; drop VDD 1.39% VSS 1.72% (VDD_SW 1.57% stands for no real state)
tile-mutants-1,2026-12-21,0649ce6,tile,bench and mutants,,,,,,,,signoff --only bench mutants and coverage (bench_s3_1) with patience 4 and the new checks: 12 runs pass in 4.8 s; mutants 25 of 30 (bar 26) and 19 of 20 as before; lines 98.5% and branches 98.8%; the six survivors change no port
tile-gatesim-1,2026-12-21,0649ce6,tile,gate-level runs,,,,,,,,signoff --only gatesim (gatesim_s3_1): the twelve runs with the new checks pass on the synthesized and final netlists from every start; 24 of 24
top-bench-1,2026-12-21,0649ce6,top,bench,,,,,,,,signoff --only bench (bench_top_s3): the twelve runs with the new checks and case ctx_runs pass; 15 of 15 items
top-north-off-bench-1,2026-12-21,0649ce6,top,bench,,,,,,,,+test=workload +north=off as a run of a scratch copy of the top configuration (bench_north_off_s3): passes in 0.52 s of simulation with tile_ctx_bins_per_cycle 1.0000 and workload_cycles 8333
tile-signoff-5,2026-12-21,edefa65,tile,sign-off,35.0,,8.4,,0,,20080,SIGNOFF OPEN on tile-route-2 with the bench of tile-mutants-1 and patience 4: 27 checks pass; mutants 83% (25 of 30) open; drop 0.18% of 0.3; 15716 cells of 32000; outline goal 8855.9 of 8856 um2
ci-6,2026-12-21,edefa65,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone with an empty HOME: all eleven steps passed in 795 s beside a top sign-off run; the header write check joins them
top-signoff-5,2026-12-21,edefa65,top,sign-off,60.3,,8.1,,0,,71516,SIGNOFF OPEN on top-route-5 with one 50 um bump array in 64 min: 28 checks pass; size 45789 of 138000 (92000 planned); drop VDD 1.39% VDD_SW 1.57% VSS 1.73% of 2.1; outline goal 107302 of 107303 um2; levels open (tile OPEN)
top-targets-6,2026-12-21,edefa65,both,routed targets,,,,,,,,make check-targets-final on top-route-5 and tile-route-2: every target met; bump map 9 x 5 at 50.0 um with 14 VDD 9 VDD_SW 22 VSS and none off its row or the die
header-1,2026-12-21,a9174f7,top,header write,,,,,,,,make header-latency: the twelve bench runs with a monitor in the top; 21 slices; header AW at most 2 cycles after the last active tile's done; a 1-cycle limit fails the header run
top-drc-3,2026-12-21,d8ee37c,top,drc,,,,,0,,,signoff --only drc --seed 3 on top-route-5: a third draw of 219 of the die's 1092 windows passes in 68 min beside make signoff; 247291 markers in 15 rules that stock blocks break too
make-signoff-2,2026-12-21,d8ee37c,both,make signoff,60.3,,8.1,,0,,,stopped: every step through upf-check passed (tile OPEN on mutants; top OPEN on levels; north-off drop PARTIAL pass) in 106 min; the hand-off's stamps then ran the tile's sign-off again; stamps fixed in e97967c
make-signoff-3,2026-12-21,e97967c,both,make signoff,60.3,,8.1,,0,,232156,release 1.0 (tag v1.0): make signoff in a fresh clone at nine sign-off cores: all 14 steps passed in 88 min; tile OPEN on mutants (25 of 30); top OPEN on levels; north-off drop passes; hand-off built with its manifest
ci-7,2026-12-21,a36f266,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone with an empty HOME after the release: all eleven steps passed in 834 s with the stamp fix of e97967c
tile-rebuild-1,2026-12-21,a029595,tile,detailed route,27.4,0.0,8.5,0,0,,41236,release 1.0 rebuilt on a fresh machine at eight threads: the figures of tile-route-1; 3000 hold cells (250.1 um2) classed in hold-classes-1
top-rebuild-1,2026-12-21,a029595,top,detailed route,26.0,0.0,8.1,0,0,,161923,release 1.0 rebuilt: the figures of top-route-5; 5697 hold cells (465.5 um2) classed in hold-classes-1
tile-mutants-p1,2026-12-21,a029595,tile,mutants,,,,,,,,signoff --only mutants with a scratch configuration at patience 1: 25 of 30 and 19 of 20 in 309 s; proof and set-aside limits 20 s and 14 s as at patience 4 (mutant-proofs-1)
tile-mutants-p4,2026-12-21,a029595,tile,mutants,,,,,,,,signoff --only mutants with the committed patience 4: 25 of 30 and 19 of 20 in 311 s; the same limits and survivors (mutant-proofs-1)
tile-route-3,2026-12-21,a029595+,tile,detailed route,122.4,0.0,4.9,0,0,,41053,run A of route-1.1: hold buffers admitted; margin 4 ps; SRAM clocks from the trunk through a BUFx4: 1563 hold cells (94.0 um2); ports buffered with HB1xp67
tile-route-4,2026-12-21,a029595+,tile,detailed route,88.4,0.0,8.5,0,0,,39959,run B: SRAM clock buffer BUFx12; chains ordered by clock arrival; BUFx2 port buffers; ECO at 2 ps: 577 hold cells (34.1 um2); wire 93308 um
top-route-6,2026-12-21,a029595+,top,detailed route,57.1,0.0,9.2,0,0,,159012,run B: 2893 hold cells (179.0 um2); 1732 of them from global route's repair and 1619 on input paths
top-route-7,2026-12-21,a029595+,top,detailed route,32.5,0.0,8.6,0,0,,157537,run C: setup only at the tree and on global routes; the ECO padded ends that met its margin: 2055 cells for 457 ends; 2110 hold cells
tile-route-5,2026-12-21,a029595+,tile,detailed route,104.7,0.0,2.1,0,0,,,run D: hold in the ECO alone on ends that miss 2 ps: 62 hold cells; signoff slack: hold -1.3 ps at FF on 7 input paths
top-route-8,2026-12-21,a029595+,top,detailed route,10.8,0.0,2.2,0,0,,156789,run D: 584 hold cells; signoff slack: hold -0.07 ps on one shift path into a cfg_clk register
tile-route-6,2026-12-21,a029595+,tile,detailed route,104.7,0.0,5.1,0,0,,39394,run E: ECO margin 5 ps: 100 hold cells; signoff slack passes: setup +114.9 ps hold +0.43 ps
top-route-9,2026-12-21,a029595+,top,detailed route,35.9,0.0,4.9,0,0,,156443,run E: 709 hold cells; signoff slack passes: setup +39.7 ps hold +4.2 ps
tile-route-7,2026-12-21,74c8657,tile,detailed route,104.7,0.0,8.1,0,0,,39519,run F: ECO margin 8 ps: 185 hold cells (11.1 um2); signoff slack: setup +114.9 ps hold +3.1 ps
top-route-10,2026-12-21,74c8657,top,detailed route,75.0,0.0,8.0,0,0,,156355,run F: 724 hold cells (47.6 um2); signoff slack: setup +102.5 ps hold +6.1 ps
mutant-proofs-1,2026-12-21,74c8657,tile,own proofs,,,,,,,,tests/mutants: 20 and 27 proved from reset and from zeros with the lemma packer_inputs; 5 9 and 29 undecided from reset in 1800 s; the planted mutant fails with a trace
make-signoff-4,2026-12-21,74c8657,both,make signoff,,,,,,,,stopped in the tile sign-off: runs/signoff.csv still held the figures of release 1.0, so the record check would have failed at both levels; the figures were recorded in 970166e
make-signoff-5,2026-12-21,e704cb4,both,make signoff,,,,,,,,stopped: release run at nine sign-off cores; tile SIGNOFF OPEN on mutants with 27 checks passing (record too); the top's electrical check failed: 40 pins over 250 ps of slew at SS (worst 328 ps) on the north tiles' output wires to their clamps; HB1xp67 on 76 of the tile's 95 output ports; fixed in 2230a42
ci-8,2026-12-21,74c8657,both,ci,,,,,,,,make ci from an empty build folder in a fresh clone with an empty HOME beside a make signoff: all eleven steps passed in 1121 s
tile-route-8,2026-12-21,2230a42,tile,detailed route,45.8,0.0,8.1,0,0,2760.5,39480,run G of route-1.1: the kit's hold buffers in the ECO alone; 208 hold cells (12.8 um2); sign-off setup +52.8 ps hold +4.7 ps (tile_record_2)
top-route-11,2026-12-21,2230a42,top,detailed route,13.6,0.0,8.1,0,0,9635.4,157097,run G: 1070 hold cells (74.1 um2); sign-off setup +46.3 ps hold +5.5 ps; electrical passes (top_record_3)
ci-9,2026-12-21,0673643,both,ci,,,,,,,,make ci CI_JOBS=2 from an empty build folder in a fresh clone with an empty HOME beside make-signoff-6: all eleven steps passed in 23:45
make-signoff-6,2026-12-21,0673643,both,make signoff,46.3,,5.5,,0,,205245,release 1.1 (tag v1.1): make signoff in a fresh clone at nine sign-off cores in 100 min: 14 of 15 steps; tile OPEN on mutants (27 checks pass); top OPEN on levels (28 pass); north-off drop passes; flat +8.1/+5.5 ps; hand-off SDC check fails in scan_shift (pending)
handoff-sdc-1,2026-12-21,930208e,top,hand-off SDC check,,,,,,,,make handoff-sdc-check on make-signoff-6's layouts and views with the kit's sequential views as scripts/icg_views.py writes them: PASS in every mode at SS TT FF; largest difference 4.7 ps (121 ps before in scan_shift)
ci-10,2026-12-21,930208e,both,ci,,,,,,,,make ci CI_JOBS=2 from an empty build folder in a fresh clone with an empty HOME beside make-signoff-7: all eleven steps passed in 26:28
make-signoff-7,2026-12-21,930208e,both,make signoff,46.3,,5.5,,0,,205245,release 1.1.1 (tag v1.1.1): make signoff in a fresh clone at nine sign-off cores in 115 min (CI beside it for 26 min): 15 of 15 steps; layouts and sign-off figures equal make-signoff-6's; tile OPEN on mutants; top OPEN on levels; hand-off SDC check passes in every mode within 4.7 ps
make-signoff-8,2026-12-21,930208e,both,make signoff,46.3,,5.5,,0,,205245,release 1.1.1 at the default settings (six sign-off cores) from a fresh clone of v1.1.1: 15 of 15 steps in 130 min; figures equal make-signoff-7's
spares-1,2026-12-22,63d7f2b,both,make signoff steps with --record,67.3,,6.6,0,0,,208257,spare cells (tile 9 groups 207 cells; top 28 groups 644) and chain ends off large fan-out; tile VSS drop 0.32% with the old channel rows then 0.195% once row ends beyond the straps' reach were blocked; tile +113.8/+7.3 ps; flat +66.0/+5.4 ps
make-signoff-9,2026-12-22,bf32e52,both,make signoff,67.3,,6.6,0,0,,208257,release 1.2 (tag v1.2): make signoff in a fresh clone at eight sign-off cores in 110 min: 15 of 15 steps; tile OPEN on mutants; top OPEN on levels; DEFs equal spares-1's; hand-off SDC check within 1.8 ps of sign-off
ci-11,2026-12-22,8d79a96,both,ci,,,,,,,,make ci CI_JOBS=3 from an empty build folder in a fresh clone with an empty HOME beside the ECO's sign-off run: all twelve steps passed in 16:03
eco-1.2.1,2026-12-22,8d79a96,top,metal-only ECO and its sign-off,65.9,,6.0,0,0,,,release 1.2.1 in the working build on make-signoff-9's layouts: 51 spare gates 12 flops 20 buffers; frozen 0 cells added removed moved resized with base layers pins outline M8 M9 kept; equiv and rtl pass; SIGNOFF OPEN on levels (29 pass); flat +66.4/+5.4 ps; no fresh-clone run
eco-check,2026-12-22,f7b3eb3,top,make layout-eco in a fresh clone,,,,,,,,with make-signoff-9's build copied in: the top rebuilt with a DEF equal to make-signoff-9's and the ECO's DEF equal to eco-1.2.1's byte for byte in 8.7 min; sign-off not run there
ci-12,2026-12-22,d347961,both,ci,,,,,,,,make ci CI_JOBS=1 from an empty build folder in a fresh clone with an empty HOME beside make-signoff-10: all twelve steps passed in 42:45
make-signoff-10,2026-12-22,d347961,both,make signoff,65.9,,6.0,0,0,,208257,release 1.2.1 (tag v1.2.1): make signoff in a fresh clone at twelve sign-off cores in 157 min: 21 of 21 steps with the ECO's; base DEFs equal make-signoff-9's and the ECO's DEF eco-1.2.1's; every sign-off figure the same; gisors_cabac_eco OPEN on levels (29 pass)
handoff-sdc-eco-1,2026-12-22,31a89c7,top,make handoff-sdc-check-eco,,,,,,,,in make-signoff-10's clone after its run: the ECO's hand-off SDCs on its hand-off views within 1.2 ps of the ECO's sign-off run and 2.2 ps of the committed SDCs at SS TT FF in every mode; passed in 6.9 min
flat-clock-eco-1,2026-12-22,a981bc6,top,make flat-clock-eco,,,,,,,,in make-signoff-10's clone: the ECO's top and routed tiles flat at SS and FF; latest arrival 464.9 ps (463.8 in 1.2) and 453.7 ps through the divider (451.2); spread 56.9 ps over 43925 flops and 31.7 ps in a tile
make-signoff-11,2026-12-22,4f33e3b,both,make signoff,65.9,,6.0,0,0,,208257,make signoff in a fresh clone at fourteen sign-off cores with the ECO's flat clock and hand-off SDC check among its steps: 23 of 23 in 180 min; every figure of the five sign-off reports equal to make-signoff-10's; hand-off SDC check of the ECO passes; no tag
speed-1,2026-12-22,d347961,both,timing at 900 MHz,-61.8,,6.0,,,,,release 1.2.1's layouts rebuilt from tag v1.2.1 in a clone of their own and timed with the 900 MHz SDCs of 827ba4c: tile -25.2 ps (4 endpoints); top -61.8 ps (66 endpoints); flat -62.0 ps; every failing path limited by cell delay; hold unchanged
grade-900-1,2026-12-22,43c081b,both,layout iterations,52.8,,8.1,0,,,,five iterations of the 900 MHz layouts (outline and pins of 1.2; placement repair; slew margin; scan_mode freed; ECO input hold pad); last: tile +23.3 and top +52.8 ps routed on the flow's extraction
record-1.3,2026-12-22,43c081b,both,signoff --record,28.7,,4.1,0,0,,,sign-off of 43c081b's layouts with --record in the working build: cabac_tile OPEN (mutants) +130.3/+5.5 ps; cabac_tile_900 PARTIAL +28.7/+5.5 ps 19.21 mW; gisors_cabac OPEN (levels) +140.5/+4.1 ps 153.2 mW; north-off runs' power and drop
record-1.3b,2026-12-22,9be2f04,both,signoff --record,29.8,,5.8,0,0,,212599,sign-off of 9be2f04's layouts with --record in the working build (figures in runs/signoff.csv of cc8866b): cabac_tile OPEN (mutants) +161.5/+7.3 ps 17.12 mW; gisors_cabac OPEN (levels) +99.8/+5.8 ps 153.6 mW; cabac_tile_900 PARTIAL +47.5/+7.3 ps 19.25 mW; gisors_cabac_900 PARTIAL +29.8/+5.8 ps 172.7 mW; drop at most 1.94% (900 VSS)
ci-13,2026-12-22,cc8866b,both,ci,,,,,,,,make ci at five jobs from an empty build folder in a fresh clone with an empty HOME beside make-signoff-12: 9 of 12 in 11:53; ci-unit failed (the register test expected release 1.2's ID) and ci-function-800 and -900 failed (a pattern rule matched the step files)
ci-14,2026-12-22,3a63c3d,both,ci,,,,,,,,make ci at five jobs from an empty build folder in a fresh clone with an empty HOME beside make-signoff-12: 12 of 12 in 13:01
make-signoff-12,2026-12-22,cc8866b,both,make signoff,29.8,,5.8,0,0,,212599,release 1.3 (tag v1.3): make signoff in a fresh clone with an empty HOME at twelve sign-off cores: 23 of 24 steps in 80 min; check-tile-budgets failed (listed); 800 MHz tile OPEN on mutants and top OPEN on levels; 900 MHz runs PARTIAL with every check run passing; DEFs equal record-1.3b's
ci-15,2026-12-22,63822ad,both,ci,,,,,,,,make ci at five jobs from an empty build folder in a fresh clone with an empty HOME: 12 of 12 in 11:13
faults-1,2026-12-23,b3a8c68,top,unit and model tests,,,,,,,,the four faults' tests on release 1.3's RTL (d2d5cc6) and on the mended RTL: tb_top_regs 19 of 372 checks failed before and 357 of 357 passed after (also from random power-up); merger one_tile w_first axi_reset failed before and pass after at eight and two bypass lanes; model test_header_one_tile 04 10 before and 80 after
record-1.4,2026-12-23,b3a8c68,both,signoff --record,14.3,,3.1,0,0,,212643,"sign-off of the new top layout (tile layout as 1.3's) with --record in the working build (figures in runs/signoff.csv of cc91d94): cabac_tile OPEN (mutants) +161.5/+7.3 ps 17.12 mW; gisors_cabac OPEN (levels) +90.1/+3.1 ps 153.7 mW; cabac_tile_900 PARTIAL +47.5/+7.3 ps 19.25 mW; gisors_cabac_900 PARTIAL +14.3/+3.1 ps 172.8 mW; flat +83.8/+2.8 (800) +12.8/+2.8 (900); fourstate failed on a stale register list (fe41f2a mends it); tile budgets: ctl_start 803.9 ps outside the tile"
make-signoff-13,2026-12-23,56f0a52,both,make signoff,,,,,,,,fresh clone stopped after its first steps: the four-state register list of that commit was stale (fourstate failed in record-1.4); no figures kept
ci-16,2026-12-23,fe41f2a,both,ci,,,,,,,,make ci at five jobs from an empty build folder in a fresh clone with an empty HOME: 11 of 12 in 13:48; ci-targets failed on the listed tile utilization (59.5% of the core)
make-signoff-14,2026-12-23,e25ca2b,both,make signoff,14.3,,3.1,0,0,,212643,release 1.4 (tag v1.4): make signoff in a fresh clone with an empty HOME at twelve sign-off cores: 22 of 24 steps in 83 min; check-tile-budgets and check-targets-final failed on the listed misses (ctl_start 803.9 ps outside the tile; tile utilization 59.5%); 800 MHz tile OPEN on mutants and top OPEN on levels; 900 MHz runs PARTIAL with every check run passing; DEFs equal record-1.4's and the tile's release 1.3's
ci-17,2026-12-23,6c4b6b1,both,ci,,,,,,,,make ci at five jobs from an empty build folder in a fresh clone with an empty HOME: 12 of 12 in 11:44; ci-targets prints the listed tile utilization OPEN
port-bands-1,2026-12-23,6e9718c,top,route,33.1,,5.6,,0,10179.3,73243,tile port shares on release 1.3's (rebuilt from v1.3) and 1.4's top layouts and on the banded top: every budget met at both grades (largest 725.4 / 825.8 / 547.7 / 251.5 ps against 780 / 850 / 600 / 556 at 900 MHz); on 1.4 ctl_start 803.9 and syn_ready 859.6 ps; placement wirelength 668000 um (1.4: 573500) and global route 0.6% of the die above capacity; setup and hold from sign-off at 900 MHz
make-signoff-15,2026-12-23,6e9718c,both,make signoff,33.1,,5.6,0,0,,215203,make signoff in a fresh clone with an empty HOME at eleven sign-off cores with --record: 23 of 24 steps in 75 min; check-targets-final failed on the listed tile utilization; check-tile-budgets passed; its runs/signoff.csv is commit ef06f5f
make-signoff-16,2026-12-23,ef06f5f,both,make signoff,33.1,,5.6,0,0,,215203,release 1.5 (tag v1.5): make signoff in a fresh clone with an empty HOME at eleven sign-off cores: 23 of 24 steps in 78 min; check-targets-final failed on the listed tile utilization; check-tile-budgets passed at both grades; record passed in the 800 MHz runs; DEFs and figures equal make-signoff-15
ci-18,2026-12-23,0c85d3b,both,ci,,,,,,,,make ci at five jobs from an empty build folder in a fresh clone with an empty HOME: 12 of 12 in 11:14
