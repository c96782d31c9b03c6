run,rtl,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,runtime_s,memory_gb,record
synth-tile-1,a38e329,synthesis,37243,5136,,-458,-509755,,,,14.2,51,0.17,synth-tile-1.rst
place-tile-1,a38e329,placement,44851,6263,65.0,-497,-571980,,,,8.6,572,0.94,place-tile-1.rst
synth-tile-2,2b15ea1,synthesis,41305,5464,,-188,,,,,7.3,78,0.20,place-tile-2.rst
place-tile-2,2b15ea1,placement,46003,6429,62.7,-14.3,-384,20.2,,,11.3,573,0.97,place-tile-2.rst
place-tile-3,2b15ea1,placement,46227,6447,62.9,-9.7,-1252,16.8,,,6.6,588,0.95,place-tile-2.rst
ci-flow-1,a1c2eb8,global placement,36981,,60.1,-187,-104954,,,,1.8,418,0.88,ci-flow-1.rst
synth-top-1,a1c2eb8,synthesis,68018,9610,,,,,,,7.1,104,0.37,top-synth-1.rst
place-tile-4,a96cea1,placement,37278,5758,60.4,-8.5,-245,18.4,,,3.9,409,0.89,place-tile-4.rst
place-tile-5,a96cea1,placement,37314,5761,60.4,0.8,0,18.3,,,4.0,356,0.90,place-tile-4.rst
place-tile-6,a96cea1,placement,37413,5768,60.0,-5.8,-208,17.4,,,,473,0.90,place-tile-6.rst
ir-top-1,,floorplan static IR,,,,,,,,,,166,1.65,ir-top-1.rst
floorplan-top-1,838c31e,floorplan,55658,9267,54.3,,,,,,,17,0.64,floorplan-top-1.rst
floorplan-top-2,838c31e,floorplan,55658,9284,52.1,,,,,,,28,0.71,floorplan-top-1.rst
place-top-1,7858006,global placement (diverged),,,,,,,,,,98,0.77,place-top-1.rst
place-top-2,838c31e,placement (legalization failed),,,,-205,,,,,,,,place-top-2.rst
place-top-3,838c31e,placement,59179,9874,52.5,-1208,-1957067,,,,2.1,1509,3.05,place-top-3.rst
groute-top-1,838c31e,global route,59179,9874,52.5,-1247,-2572766,,0,,2.1,267,2.33,groute-top-1.rst
ir-top-2,838c31e,placement static IR,59179,9874,52.5,,,,,,,309,2.52,ir-top-2.rst
place-top-4,838c31e,placement,59179,9874,52.5,-1208,-1956747,,,,2.1,1468,3.05,place-top-4.rst
groute-top-2,838c31e,global route,59179,9874,52.5,-1247,-2540335,,0,,2.1,164,2.32,place-top-4.rst
ir-top-3,838c31e,placement static IR,59179,9874,52.5,,,,,,,316,2.53,place-top-4.rst
place-top-5,b1efb11,placement,60449,,,-333,-109592,,,,4.7,1846,3.05,place-top-5.rst
synth-top-2,548508e,synthesis,49738,7811,,-277,-762,,,,6.4,124,0.33,synth-top-2.rst
cts-top-1,b1efb11,clock tree (trial),,,,-539,-262924,-162,,,,,,cts-top-1.rst
place-top-8,99842df,placement,53663,,52.4,-44.3,-53,,,,2.2,1163,3.00,place-top-8.rst
cts-top-2,99842df,clock tree,,,,-248,-12928,-126,,,,3079,4.29,cts-top-2.rst
place-top-9,99842df,placement,53577,,,-8.2,-15,,,,2.2,1085,3.00,place-top-9.rst
groute-top-3,99842df,global route (first pass),,,,,,,10242,,,129,,groute-top-3.rst
route-tile-1,a96cea1,final layout,41408,6255,66,-1.6,-2.5,2.7,0,0,6.6,3553,13.56,route-tile-1.rst
eco-tile-1,a96cea1,ECO (Vt swaps),41408,,,-0.8,-0.8,,,,,100,1.06,eco-tile-1.rst
signoff-tile-2,a96cea1,sign-off (full),41408,6211,,-0.8,-0.8,2.7,,13672,6.6,2765,,signoff-tile-2.rst
signoff-tile-3,a96cea1,sign-off (routing drc lvs slack),41408,6211,,-0.8,-0.8,2.7,,0,6.6,645,,signoff-tile-3.rst
place-top-10,728b5a8,placement,53624,,,-13.6,-15.6,,,,,1080,3.0,place-top-10.rst
cts-top-4,728b5a8,clock tree and repair,,,,-74.1,-9974,-78.3,,,,3275,4.3,cts-top-4.rst
signoff-tile-4,a96cea1,sign-off (full recorded),41408,6211,65.6,-0.8,-0.8,2.7,,0,6.6,4885,,signoff-tile-4.rst
groute-top-4,728b5a8,global route (first pass),,,,,,,14844,,,,,groute-top-4.rst
place-top-11,728b5a8,placement,,,,-13.5,-13.9,,0,,,1516,3.7,place-top-11.rst
cts-top-5,728b5a8,clock tree and repair,,,,-191.9,-27282,-96.6,,,,4462,4.2,cts-top-5.rst
groute-top-5,728b5a8,global route (first pass),,,,,,,13255,,,,,groute-top-5.rst
cts-top-6,728b5a8,clock tree and repair (stopped at its supply check),,,,-80.9,-254,-58.5,,,,,,cts-top-6.rst
eco-tile-2,a96cea1,ECO (Vt swaps with the gate),41408,,,7.96,0,,,,,90,1.06,eco-tile-2.rst
signoff-tile-5,a96cea1,sign-off (full recorded),41408,6211,65.6,7.7,0,2.7,,0,,4860,,signoff-tile-5.rst
place-top-12,728b5a8,placement,,,,-13.5,-19.1,,,,,2024,3.7,place-top-12.rst
cts-top-9,728b5a8,clock tree and repair,,,,-74.5,-4446,-35.8,,,,2541,4.3,cts-top-9.rst
cts-top-10,728b5a8,clock tree and repair (chains by clock),,,,-69.1,-7105,-14.4,,,,2572,4.3,cts-top-10.rst
groute-top-6,728b5a8,global route (50 extra iterations),,,,,,,353,,,3632,3.3,groute-top-6.rst
cts-top-11,728b5a8,clock tree repair (delay buffers for hold; pass inputs spread),68296,,,-76.8,-5932,0.2,5098 (first pass),,,1770,,cts-top-11.rst
groute-top-7,728b5a8,global route and repair (on cts-top-11; detailed route stopped at pin access),,,,-88.4,-3947,-23.9,0,,,2945,4.0,groute-top-7.rst
checks-own-3,9580414,own checks (four-state reset with the tile RTL),,,,,,,,,,,,checks-own-3.rst
bench-top-1,e55ea9a,bench coverage and mutants (collector without res_ready on its gates),,,,,,,,,,1791,,bench-top-1.rst
signoff-tile-6,9580414,sign-off (full recorded),41408,6211,65.6,7.7,0,2.7,,0,,3956,,signoff-tile-6.rst
place-top-13,2d8f0f5,placement (tiles on M5 tracks),,,,-13.6,-17.3,,,,,1673,3.7,place-top-13.rst
cts-top-12,2d8f0f5,clock tree and repair (delay buffers for hold; final tile views),67730,,,-59.2,-2804,-6.4,,,,2365,4.2,cts-top-12.rst
groute-top-8,2d8f0f5,global route and repair,68299,,,-101.9,-12139,,0,,,2589,3.9,groute-top-8.rst
droute-top-1,2d8f0f5,detailed route (stopped after the 1st iteration),,,,,,,,3568 (1st iteration),,5800,24.5,droute-top-1.rst
droute-top-2,2d8f0f5,detailed route (64 iterations),,,,,,,,8,,12740,24.7,droute-top-2.rst
eco-top-1,2d8f0f5,Vt-swap ECO on the routed top (extracted; SS and FF),,,,-42.3,-139.8,-14.7,,8,,651,2.9,eco-top-1.rst
signoff-top-1,2d8f0f5,sign-off checks of the final top in --only parts (no drc),,,,-42.3,-138.6,-15.3,,8,,,12.3,signoff-top-1.rst
checks-own-4,2d8f0f5,"scan shift, four-state reset, flat timing and power ratios on the final top",,,,-42.3,-193.6,-62.2,,,,,,checks-own-4.rst
signoff-top-2,2d8f0f5,complete sign-off run of the final top (eco-top-1 layout),,,,-42.3,-138.6,-15.3,,8,,4260,11.3,signoff-top-2.rst
ir-top-3,2d8f0f5,project IR run on the final top with sign-off's power; grid experiments,,,,,,,,,,592,4.7,ir-top-3.rst
eco-route-top-1,2d8f0f5,repair on the routed top (stopped in detailed route),,,,-6.1 (estimated),-13.1,+0.8 (estimated),,,,,15.7,eco-route-top-1.rst
clean-tile-1,2d8f0f5,tile rebuilt from a clean clone to its views (4 threads),,,,+5.6,0,,,0,,7760,12.3,clean-tile-1.rst
place-top-14,2d8f0f5,placement on the grid and floorplan of f0f6565,,,82,-13.6,-13.9,,,,,1344,3.7,groute-top-9.rst
cts-top-13,2d8f0f5,tree and clock tree on place-top-14,,,,-83.7,,-10.6,,,,1632,4.3,groute-top-9.rst
groute-top-9,2d8f0f5,global route and repair on cts-top-13 (a219b89),,,83,-118.4,-6259.9,-45.9 (scan_en; +7.0 without),0,,,1958,4.0,groute-top-9.rst
cts-top-14,2d8f0f5,tree and balancing (before repair) with the pass-through branch on place-top-14 (2 threads),,,,-302.5,-82808.3,,,,,,,cts-top-14.rst
droute-top-3,2d8f0f5,detailed route on the grid and floorplan of f0f6565 (7 iterations),,,,,,,,0,,9548,25.3,droute-top-3.rst
eco-top-2,2d8f0f5,Vt-swap ECO on the routed top (extracted; SS and FF),,,,-19.8,-21.9,-16.7,,0,,442,3.0,droute-top-3.rst
signoff-top-3,2d8f0f5,complete sign-off run of the final top (eco-top-2 layout),,,,-19.8,-22.0,-16.6,,0,,4151,,droute-top-3.rst
clean-2,2d8f0f5,make signoff from a clean clone at bca2fbf (tile from global route; top to the clock tree),,,,+5.9,0,-0.9,,0,,,,clean-2.rst
checks-own-5,2d8f0f5,flat timing on the final top of eco-top-2 (4 sessions),,,,-26.5,-74.2,-59.6,,,,1200,,checks-own-5.rst
eco-tile-3,2d8f0f5,ECO (Vt swaps and the hold step; SS and FF),41372,,,5.6,0,2.4,,,,97,1.76,eco-tile-3.rst
signoff-tile-7,2d8f0f5,sign-off (full; not a --record run),41372,6205,,5.9,0,2.4,,0,,4073,,signoff-tile-7.rst
clean-3,2d8f0f5,make from a clean clone at 1a7aba4: top global route (detailed route killed for memory),,,83,-111.8,-7242,,0,,,3578,4.09,clean-3.rst
groute-top-10,2d8f0f5,global route and repair on clean-3's clock tree (hold trim and branch pads; 2 threads),,,,-78.4,-6199,-3.8,0,,,5587,4.09,groute-top-10.rst
signoff-tile-8,2d8f0f5,sign-off (full recorded; layout of eco-tile-3),41372,6205,,5.9,0,2.4,,0,,,,signoff-tile-7.rst
bench-top-2,dc50aec,bench coverage and mutants (runs for the top's mutant survivors),,,,,,,,,,1459,,bench-top-2.rst
signoff-tile-9,2d8f0f5,sign-off (full; testbench of bench-top-2; not recorded),41372,6205,,5.9,0,2.4,,0,,2834,,signoff-tile-7.rst
droute-top-4,2d8f0f5,detailed route of groute-top-10's database in the clean clone (5 iterations),,,,,,,,0,,9016,25.0,clean-4.rst
eco-top-3,2d8f0f5,Vt-swap ECO and hold step on the routed top (extracted; SS and FF),,,,-48.6,-80.6,-1.1,,0,,505,3.4,clean-4.rst
signoff-tile-10,2d8f0f5,sign-off (full; the clean clone's tile; 2 cores beside the top's route; not recorded),41372,6205,,5.9,0,2.4,,0,6.6,6372,,clean-4.rst
signoff-top-4,2d8f0f5,complete recorded sign-off run of the final top (eco-top-3 layout),62275,11111,83.4,-47.3,-78.0,-1.1,,0,5.0,3150,14.6,clean-4.rst
checks-own-6,2d8f0f5,"scan shift, reset, utilization, SLVT, gated flops, flat timing and power ratios on the final layouts of clean-4",,,,-90.7,-127.0,-42.9,,,5.0,,,clean-4.rst
clean-4,2d8f0f5,make signoff from a clean clone at 839b52a: both levels to GDS and views; both sign-off runs and the own checks,62275,,,-47.3,-78.0,-1.1,0,0,,,25.0,clean-4.rst
tile-survivors-1,2d8f0f5,tile testbench on the top's five mutant survivors written into the tile RTL (5 of 5 caught),,,,,,,,,,,,tile-survivors-1.rst
grid-rate-1,2d8f0f5,"bench test=gridrate on the RTL: steady grid read rate 2.87 (restriction) and 1.38 (prolongation) words a cycle along y and z, 0.94 and 0.76 along x; read-phase counters of the grid engine",,,,,,,,,,9,0.06,grid-rate-1.rst
cell-count-1,2d8f0f5,"placed cells of clean-4 by class and unit from both final netlists and DEF (scripts/cell_breakdown.py): tile 41372, top 62275, 558739 over both levels",558739,,,,,,,,,18,,cell-count-1.rst
power-table-1,2d8f0f5,"power table of signoff-tile-10, signoff-top-4 and checks-own-6 (scripts/power_table.py): standard cells 130.78, 18.81 and 47.64 mW (14.4% and 36.4%), SRAMs 79.9 mW in each run (estimate), pass-through 3.35 and 2.16 mW",,,,,,,,,,4,,power-table-1.rst
eco-hold-1,2d8f0f5,"hold cells on the routed top (clean-4 route.odb with eco-top-3 swaps): 11 HB1 found for endpoints under 3 ps (-1.1 -> +10.6 ps worst); incremental detailed route took up the whole layout (10% of its first iteration in 6 min 24 s on 6 threads, 13.7 GB) and was stopped",,,,,,-1.1,,,,,13.7,eco-hold-1.rst
est-extract-1,2d8f0f5,"global-route estimate (groute-top-10) against the extracted routes and final layout of clean-4, every top net and endpoint: slew ratio p99 1.415 max 2.059 (1.556 at estimates over 200 ps), FF hold loss p0.1 -37.2 ps, D pins p0.1 -22.1 ps; margins 35% slew, 15/25 ps hold, 15 ps setup",,,,,,,,,,,3.4,est-extract-1.rst
tree-exp-1,3fc3574,"top tree stage at 30, 60 and 90 um buffer spacing on one placement: mean arrival 990.1, 925.9 and 920.1 ps at SS, 11, 163 and 202 clock pins over 60 ps; the flow keeps 30 um",,,,,,,,,,,2.3,tree-exp-1.rst
ci-2,2d8f0f5,CI on a clean clone at 5036874: eight steps in four lanes of 15 threads (tile to global placement),36977,,,-461.1,-319019,,,,1.8,1383,,ci-2.rst
flat-timing-1,2d8f0f5,"flat timing of the final layouts of clean-4, the top's port budgets over the top's registers (script of 1254c6f); func FF hold -15.4 ps on 996 endpoints",,,,-130.4,-319.0,3.6,,,,1834,7.8,flat-timing-1.rst
bench-top-3,f19e951,"bench coverage and mutants (reset checkers after the pin register of 3fc3574)",,,,,,,,,,2240,,bench-top-3.rst
place-top-14,3fc3574,"top placement in clean-5 (pin-register RTL, tile views with slew tables, declared outline): starting utilization 51.86%, ideal-clock WNS -22.4 ps",,137097,82,-22.4,-22.9,,,,,1548,3.7,groute-top-11.rst
cts-top-15,3fc3574,"top tree and CTS in clean-5: port registers -19.0 to +20.6 ps at SS, -12.4 to +20.1 ps at FF; setup after repair -136.9 ps (tile 6's clock pin 100 ps early)",,138621,83,-136.9,-15951.7,-33.5,,,,2146,4.3,groute-top-11.rst
groute-top-11,3fc3574,"top global route in clean-5 with the est-extract-1 margins: overflow 0; setup -151.6 ps after repair (scan_in into tile 6, clock-gate enables, u_csr), port registers +41.0 ps SS and +44.8 ps FF, 74 clock pins over 60 ps (193.0 ps behind the pin register's clock wire); not routed",,138996,83,-151.6,-12459.0,-61.1,0,,,8439,4.2,groute-top-11.rst
cts-top-16,3fc3574,"top tree and CTS in clean-5 on d7c63a1 (delay buffers at early tile clock pins): tiles 611.1 to 653.5 ps at the tree, setup after repair -92.0 ps (axi_clk into u_csr.read_data), 9 clock pins over 60 ps",,,,-92.0,-5538.3,-34.6,,,,2224,4.3,groute-top-11.rst
cts-top-17,3fc3574,"top CTS in clean-5 on 4361845 (pin register on the spine, tile clock buffers): port registers -22.5 to +15.4 ps at SS, -16.1 to +18.8 ps at FF; setup after repair -90.3 ps (axi_clk read address into u_csr.read_data)",,138621,83,-90.3,-5565.8,-33.5,,,,2525,4.3,groute-top-12.rst
groute-top-12,3fc3574,"top global route in clean-5 on 4361845: overflow 0; setup -95.6 ps after repair (pass clock gate enable from u_csr, scan inputs into tiles, u_grid, u_csr crossings, res_ready, east_in), port registers +39.7 ps SS and +48.5 ps FF (u_csr.pairs_high), 59 clock pins over 60 ps; not routed",,138959,83,-95.6,-4352.6,-65.7,0,,,8640,4.2,groute-top-12.rst
tile-views-1,,"tile views from the tile's global route against the final ones (clean-5 tile): clock insertion -28.0 ps, clock-to-output up to -48.6 ps, setup up to +38.2 ps at SS; covered LEF identical",,,,,,,,,,,,tile-views-1.rst
signoff-tile-11,2d8f0f5,"tile sign-off inside the clean-6 rehearsal of make signoff (6 threads): SIGNOFF PASS, 28 passed, the outline goal among them; same layout as clean-5",41372,6205,,5.9,0,2.4,,0,6.6,3277,,clean-6.rst
clean-6,3fc3574,"make signoff in two lanes from an empty clone: tile lane to sign-off in 2 h 54 min (PASS), top placed on the early views, CTS -111.0 ps, stopped in the top's global route",,,,-111.0,-12143.0,,,,,,14.2,clean-6.rst
shift-repair-1,3fc3574,"top CTS on the tile's early views with the shift-mode repair free of exceptions (probe): the shift hold repair padded res_ready at 10 ns and took 174 ps of functional setup; scan_en tree a 4.36 ns chain, shift setup 55.8 ps",,,,-173.7,-48380.2,,,,,,,shift-repair-1.rst
place-flags-1,3fc3574,"top CTS with the register block's flags moved onto the spine after global placement (probe, early views): pass gate enable -104.3 ps against -55.6 ps without the move",,,,-221.8,-30296.0,,,,,,,gate-clones-1.rst
cts-top-18,5fe3cea,"top CTS in clean-7 (four RTL mends, flags on the spine, shift repair on scan_en paths, 8 threads): mean clk arrival 927.3 ps at SS, port registers -13.0 to +26.3 ps SS",,138610,83,-117.8,-19772.5,0.3,,,,887,4.3,gate-clones-1.rst
gate-clones-1,5fe3cea,"top CTS in clean-7 with clock gates cloned by location (39 gates, 63 clones) on cts-top-18's placement: mean 838.3 ps at SS, port registers -18.9 to +42.6 ps SS, shift +401.7/+48.9 ps",,138600,83,-34.3,-329.6,-0.4,,,,887,4.3,gate-clones-1.rst
place-flags-2,5fe3cea,"gate-clones-1 on a placement without the flags' move (probe, 4 threads): port registers -16.5 to +20.5 ps SS, hold -16.8 ps",,138613,83,-30.3,-542.2,-16.8,,,,,,gate-clones-1.rst
bench-top-4,5fe3cea,"four new bench tests fail on the RTL of 3fc3574 and pass on the mended RTL; the block bench passes 16 of 16 (p = 1 and 2 rates 11.81 and 11.99)",,,,,,,,,,1986,,bench-top-4.rst
groute-top-13,5fe3cea,"top global route in clean-7 on 11ee4b6 (clock gate clones, 8 threads): overflow 0; setup -90.1 ps before repair, -55.3 ps after (scan_in[14] into tile 11, res_ready, u_seq.atom_read); shift +59.9 ps after its repair; port registers -39.0 to +33.2 ps SS; not routed",,138921,83,-55.3,-3913.2,-1.9,0,,,7011,4.4,groute-top-13.rst
signoff-tile-12,5fe3cea,"tile sign-off on clean-7's first tile build with the testbench before the new tests (6 threads): FAIL on record alone (32,745 timed endpoints and one exception with scan_en timed in shift, against 26,192 and 2 on record); every timing check passes in both modes",41372,6205,,5.9,0,2.4,,0,,1415,,clean-7.rst
signoff-tile-13,5fe3cea,"tile sign-off on clean-7 with the current RTL, testbench and constraints (6 threads): SIGNOFF PASS, 27 passed, scan_en timed in shift, outline goal met",41372,6205,,5.9,0,2.4,,0,,6797,,clean-7.rst
grid-rate-2,5fe3cea,"bench test=gridrate on the current RTL, now also along y at NX 2: 2.87 and 1.38 words a cycle where a group's lines lie in different banks, 0.94 and 0.76 along x, 0.94 and 0.72 along y at NX 2 where they share a bank",,,,,,,,,,2476,7.5,grid-rate-2.rst
flat-timing-2,5fe3cea,"flat timing on the final layouts of clean-7: func SS setup -49.6 ps (TNS -114.7 ps; scan_in[1] and scan_in[14] into tiles 6 and 11, res_ready), hold +7.4 ps; func FF hold -15.0 ps on 3 endpoints (tile 0 scan output into u_pass_west.stored[287]); shift SS passes",,,,-49.6,-114.7,-15.0,,,,1393,7.7,checks-own-7.rst
place-top-15,5fe3cea,"top placement on the flow of 265de55 (chains begin and end on top flops, 3 threads): worst setup -2.02 ps (fill_valid into u_fill.fill_ready) against -22.76 ps (tile 3's scan_out[7])",,,,-2.0,-2.6,,,,,720,3.7,chain-ends-1.rst
cts-top-19,5fe3cea,"top tree and CTS on place-top-15 (3 threads): -34.26 ps, TNS -0.33 ns; hold -3.49 ps",,,,-34.3,-330.3,-3.5,,,,1879,4.3,chain-ends-1.rst
groute-top-14,5fe3cea,"top global route on the flow of 4a242f6 (hold pads one to a shared pin, 8 threads): overflow 0; -82.0 ps before repair, -69.5 ps after (u_fill.queue_head into u_grid.readout_second), TNS -3.44 ns; hold -22.7 ps after the last slew repair (g_atom[2] pins, estimate); no scan port path among the misses; not routed",,,,-69.5,-3436.6,-22.7,0,,,8253,4.4,chain-ends-1.rst
droute-top-5,5fe3cea,"detailed route of groute-top-13's database as it stood (12 threads, 8 iterations): 0 violations, 1,017,694 um of wire, 799,989 vias",,,,,,,,0,,7128,24.8,clean-7.rst
eco-top-4,5fe3cea,"Vt-swap ECO on the routed top of clean-7 (extracted; SS and FF): setup -80.4 ps on 328 endpoints before 1,553 swaps, -38.7 ps on 5 after; hold -7.4 -> -0.2 ps after 10 hold swaps",,138921,83,-38.7,-109.0,-0.2,,0,,323,3.4,clean-7.rst
checks-own-7,5fe3cea,"own checks on the final layouts of clean-7: scan shift through every chain (tile 6,480 and top 92,276 flops), four-state reset 8 of 8, utilization 58.2% and 52.0%, SLVT 6.6% and 4.0%, gated flops 98.7%, tile pin slew 0 of 1,860 over 320 ps (275.4 ps worst at SS); all pass",,,,,,,,,,615,,checks-own-7.rst
signoff-top-5,5fe3cea,"complete sign-off run of the final top of clean-7 (7 threads): SIGNOFF FAIL, 28 passed; slack fails (setup -37.2 ps at SS on 4 port endpoints, hold -0.2 ps at FF at SRAM 4's wd_in[27], estimate), record fails on timed endpoints and exceptions with scan_en timed; electrical, drc, lvs, ir 2.48%, clocks, goals pass",64517,11291,83.3,-37.2,-101.1,-0.2,,0,4.0,10484,,clean-7.rst
power-table-2,5fe3cea,"power runs on the final layouts of clean-7 (idle and quarter load, 2 threads each) and make power-ratios: standard cells 130.90, 18.93 and 47.56 mW (14.5% and 36.3%), SRAMs 189.36 mW in the top's run (estimate)",,,,,,,,,,3083,,clean-7.rst
gclose-1,5fe3cea,"closing repair on a new global route of chain-ends-1's placement (flow of 3d3b348, 8 threads): -46.3 ps before repair; its setup repair removed 153 hold pads and 16 hold buffers and the hold repair then put an HB4 on a 22-load branch of res_ready: -92.8 ps, TNS -1.12 ns, hold +10.0 ps",,138920,83,-92.8,-1115.8,10.0,0,,,1321,,gclose-1.rst
gclose-3,5fe3cea,"closing repair with buffer removal off and the delay-cell trim after the first setup repair (flow of 383dcfd; gclose-2 stopped with EST-0104): -24.0 ps, TNS -0.19 ns, hold +10.0 ps, 2 pins over the slew limit",,138934,83,-24.0,-187.5,10.0,0,,,1062,,gclose-1.rst
gclose-4,5fe3cea,"closing repair with a slew repair (flow of 5960721): -26.7 ps, TNS -0.19 ns, hold +6.7 ps, shift setup -14.8 ps after the slew repair buffered the scan-enable tree, 1 pin over the slew limit",,138949,83,-26.7,-189.8,6.7,0,,,1944,,gclose-1.rst
gclose-5,5fe3cea,"closing repair with the shift mode after the slew repair and a last slew repair (flow of 5902171): -26.7 ps, TNS -0.19 ns (clock-gate enables, res_ready, fill_data, east_in), hold +6.7 ps, shift +41.3/+6.7 ps, no slew miss; went on to detailed routing",,138951,83,-26.7,-189.8,6.7,0,,,2383,4.3,gclose-1.rst
tb-build-1,5fe3cea,"bench split into one process per test with the 27-cell loops kept rolled: largest generated file 3.9 MB against 122 MB, compile 245-265 s against about 37 min on 3 jobs; the twelve design.json runs give the same logs",,,,,,,,,,,,tb-build-1.rst
ci-3,5fe3cea,"CI on a clean clone of 3e58d38 with an empty HOME, beside the top's closing repair: 8 passed, 0 failed",,,,,,,,,,745,,tb-build-1.rst
signoff-tile-14,5fe3cea,"tile sign-off on clean-7's layout with the bench of 3e58d38 (4 threads): SIGNOFF PASS, 28 passed, coverage 100/100, mutants 93.3% and 95%, setup +5.9 ps, hold +2.4 ps",41372,6205,,5.9,0,2.4,,0,,2458,,tb-build-1.rst
droute-top-6,5fe3cea,"detailed route of gclose-5 (14 threads, 8 iterations): 26,032 violations after the first, 0 after the eighth; 1,017,658 um of wire, 796,577 vias",,,,,,,,0,,7053,25.1,signoff-top-7.rst
eco-top-5,5fe3cea,"Vt-swap ECO on the routed top of droute-top-6 (extracted; SS and FF): setup -46.2 ps on 66 endpoints (TNS -655.3 ps) before 484 swaps, +2.1 ps after; hold -0.9 -> +3.3 ps after 2 hold swaps",,138951,83,2.1,0,3.3,,0,,243,3.4,signoff-top-7.rst
signoff-top-6,5fe3cea,"complete sign-off run of the final top of eco-top-5 from a build folder without the tile's own run (12 threads): SIGNOFF FAIL, 27 passed; levels fails (no run of the tile judged its GDS there); slack, drc, lvs, clocks, ir pass",64830,11322,,2.1,0,3.5,,0,4.5,2004,,signoff-top-7.rst
signoff-top-7,5fe3cea,"complete sign-off run of the final top of eco-top-5 beside signoff-tile-14 (12 threads, --record): SIGNOFF PASS, 29 passed; setup +2.1 ps at SS, hold +3.45 ps at FF (estimate on the SRAM paths), port registers 42.1 ps at SS, IR 2.4991% (estimate), 210.9 mW (estimate)",64830,11322,,2.1,0,3.5,,0,4.5,2160,,signoff-top-7.rst
checks-own-8,5fe3cea,"own checks on the final layouts of signoff-top-7: scan shift through every chain (tile 6,480 and top 92,276 flops), four-state reset 8 of 8, utilization 58.2% and 52.0%, SLVT 6.6% and 4.5%, gated flops 98.7%, tile pin slew 0 of 1,860 over 320 ps (258.3 ps worst at SS), power ratios 14.4% and 36.3%; all pass",,,,,,,,,,,,signoff-top-7.rst
flat-timing-3,5fe3cea,"flat timing on the final layouts of signoff-top-7: func SS setup +2.1 ps, hold +9.4 ps; func FF hold -7.5 ps on 1 endpoint (tile 9 rs_valid into g_col[3].u_col.drain_last[1]), the same in shift FF; shift SS passes",,,,2.1,0,-7.5,,,,1308,,signoff-top-7.rst
power-table-3,5fe3cea,"power runs on the top of signoff-top-7 (idle and quarter load, 4 threads each; the tile runs of clean-7 on the same tile) and make power-ratios: standard cells 131.00, 18.92 and 47.54 mW (14.4% and 36.3%), macros 189.36 mW in the top's workload run (12 tiles at 9.12 mW and the SRAMs' typical 79.9 mW, estimate)",,,,,,,,,,457,,signoff-top-7.rst
view-arcs-1,5fe3cea,"the tile's clock-to-output arcs against hold at the top: each arc was the output's longest path (spread to the shortest 13.5 ps on average, 33.7 ps at most at FF over 144 arcs); views with the shortest path at TT and FF, and the top of signoff-top-7 re-timed on them (signoff --only slack, 343 s): slack passes, hold at g_col[3].u_col.drain_last[1] +3.0 ps against +35.0 ps before and -7.5 ps flat",,,,,,3.0,,,,427,,view-arcs-1.rst
ci-4,5fe3cea,".ci/run on a clean clone of 9a8919a with an empty HOME, beside single-thread timing probes: 8 passed, 0 failed",,,,,,,,,,773,,signoff-top-7.rst
signoff-top-8,5fe3cea,"complete sign-off run of the final top of eco-top-5 on the tile views with the shortest clock-to-output paths at TT and FF (view-arcs-1), beside signoff-tile-14 (12 threads, --record): SIGNOFF PASS, 29 passed; setup +2.1 ps at SS, hold +3.0 ps at FF at g_col[3].u_col.drain_last[1] from tile 9 (estimate on the SRAM paths), IR 2.4991% (estimate), 210.9 mW (estimate)",64830,11322,,2.1,0,3.0,,0,4.5,2085,,view-arcs-1.rst
ci-5,5fe3cea,".ci/run on a clean clone of 97d0ac3 (the tile views with the shortest clock-to-output paths at TT and FF) with an empty HOME: 8 passed, 0 failed",,,,,,,,,,885,,view-arcs-1.rst
bench-top-5,5fe3cea,"block bench with mask_cost in the combined run (bench of b8beec3, 4 threads): 16 of 16 items pass, BUSY_CYCLES 23 after a TILE_EN change against 8; the rank table rebuild one cycle longer fails it (24)",,,,,,,,,,187,,bench-top-5.rst
place-top-16,5fe3cea,"top placement of f26e0d1's flow from an empty build folder, then with each east_out buffer moved beside its u_pass_east flop (6 threads): -2.02 ps, TNS -2.58 ps both",,137105,82,-2.0,-2.6,,,,,1053,3.7,ir-top-4.rst
ir-top-4,5fe3cea,"project IR run (ir.tcl) on the placed top with the sign-off workload's activity, tiles 9.12 mW, SRAMs 3.5 mW, 162 mW: VDD 2.12% at u_pass_east.stored[4] with the east_out buffers at their pins, 1.58% with them beside their flops; VSS 1.15% and 0.86% (estimate)",,,,,,,,,,330,,ir-top-4.rst
ci-6,5fe3cea,".ci/run on a clean clone of 83cb98a (mask_cost, east_out buffers beside their flops) with an empty HOME, beside the top CTS: 8 passed, 0 failed; mutants 96.7% and 90%, coverage 99.75% and 98.69%",,,,,,,,,,813,,bench-top-5.rst
cts-top-20,5fe3cea,"top tree and CTS on place-top-16 (east_out buffers beside their flops, 8 threads beside the CI trial): -34.28 ps, TNS -0.33 ns; port registers -18.9 to +42.6 ps at SS; project IR on it VDD 2.09% at 13 delay buffers in the hub column, east edge 1.73%, VSS 1.50% (estimate)",,138612,83,-34.3,-331.9,,,,,1719,4.3,ir-top-4.rst
groute-top-14,5fe3cea,"top global route on cts-top-20 (14 threads), not finished when recorded: overflow 0 after the first route and after repair (9,089 s); shift setup +1.2 ps, hold +54.7 ps after its repair; final timing not seen",,,,,,,0,,,,,ir-top-4.rst
