run,commit,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth_1,6a4d748,2026-12-25,synthesis,,,,,,6164.4,49368,"work-tree RTL (all rtl/*.sv); 8016 DFFHQNx1, 190 ICG, 4052 buffers, all LVT; macro area 14396 not included"
floorplan_1,6a4d748,2026-12-25,floorplan,,,,,,20560.3,49368,"core 397.93 x 99.36 um, 52.0% utilization, 22 macros placed by query, 908 taps"
global_1,6a4d748,2026-12-25,global placement,-0.122,-4.348,,0.10,,20863,49368,"timing driven, ideal clocks, slow corner, placement parasitics; release loop about -0.045 before repair"
place_1,6a4d748,2026-12-25,detailed placement,-0.037,-0.106,-0.023,,,6390.7,51150,"after repair_design and repair_timing; SLVT 205 cells (0.4%); release loop +0.0146; hold at ideal clocks, before the tree"
ir_1,6a4d748,2026-12-25,power grid drop,,,,,,,,"static drop before placement at TT 0.7 V: VDD 1.79%, VSS 1.39% (limit 3%); 83.4 mW with 60.5 mW of macros; 16 bumps per rail"
early_1,6a4d748,2026-12-25,signoff early,,,,,,,51150,"signoff run --early on the placed database: SIGNOFF PARTIAL, lock placement exceptions constrained sdc all passed"
synth_2,da0327d+wt,2026-12-25,synthesis,,,,,,,47837,"TRACKER_DEPTH 24 by -G override (depth_1.rst); 7792 flops, 182 ICG; 24 chosen as nearest 48,000"
place_2,da0327d+wt,2026-12-25,detailed placement,-0.0145,-0.1465,-0.0191,,,7058.4,51975,"first run with scan flops (8016 SDFHx1 swapped before the floorplan, chains stitched after global placement); core 400.30 x 101.52 um; release loop -0.0087; global placement diverged (GPL-0324) and kept overflow 0.195"
global_2,57b16e5+wt,2026-12-25,global placement,-0.0496,-3.4707,,0.10,,21239,,"scan flops in; core 405.27 x 99.36 um; ci-place passed, floorplan check at 52.4%"
place_3,57b16e5+wt,2026-12-25,detailed placement,0.000,0.000,-0.0186,,,6768.1,49465,"scan flops, 16 chains of 487; ideal clocks; release loop +0.0463"
scan_1,57b16e5+wt,2026-12-25,scan stitching,,,,,,,,"16 chains of 487 flops by horizontal bands, west to east; scan_out inverted on every chain (odd length); later runs add a 876-buffer scan_en tree"
cts_1a,57b16e5+wt,2026-12-25,clock tree,-0.0905,-12.5589,-0.0069,,,,,"trunk of 4 BUFx12f to the tap, -clk_nets on 184 nets; 15485 hold buffers, 57% utilization; SRAM clock slew 425 ps at TT; port registers spread 159 ps at SS; scan_en unbuffered (7976 pins), global route stopped in overflow iterations"
cts_1b,57b16e5+wt,2026-12-25,clock tree,-0.0858,-3.2581,-0.0426,,,,,"scan_en tree (876 BUFx4) and SRAM clock buffers; ungated registers delayed to the gated mean by 3 BUFx4; hold repair stopped at 17146 buffers (RSZ-0060); balancing dropped"
cts_1c,57b16e5+wt,2026-12-25,clock tree,-0.0726,-2.8142,-0.0042,,,,,"as cts_1b without the balancing; 11819 hold buffers, 56% utilization; release loop +0.0060; clk port registers 308.5 to 484.3 ps at SS (mean 452.6); clock-pin slew 68.3 ps at TT"
groute_1,57b16e5+wt,2026-12-25,global route,-0.1854,-95.5962,-0.0389,0,,,,"layer adjustment 0.10 (0.25 still in overflow after 18 extra iterations); usage 21.6%, M6 39%, M7 1.7%; release loop -0.1006; no repair after global route"
droute_1,57b16e5+wt,2026-12-25,detailed route,,,,,5018,,,"stopped in iteration 7 (24767, 8959, 8424, 5728, 5479, 5217, 5018 violations after iterations 0 to 6); no routed database, no fill, GDS or sign-off run"
place_4,8aa0717,2026-12-25,detailed placement,-0.0441,-0.8687,-0.0188,,,6966.8,51589,"RTL of 9e434b4 (credit judgement and free-map reset fixed); scan flops; ideal clocks; worst endpoints u_scheduler.pick_slot_q; release loop -0.0022; SLVT 447 (0.9%)"
synth_3,8aa0717,2026-12-25,synthesis,,,,,,,48830,"RTL of 9e434b4 at TRACKER_DEPTH 24; 7800 flops; cell count of the flow's own synthesis"
synth_4,bf88c46,2026-12-25,synthesis,,,,,,,48894,"group-credit cap of one; 7800 flops; counted by the flow's synthesis"
place_5,44f05e0,2026-12-25,detailed placement,-0.0825,-16.3184,-0.0182,,,6977.8,51713,"RTL of bf88c46 (group-credit cap of one); scan flops; ideal clocks; worst endpoints in the bank 0 free map (word clock-gate enables and word_q); release loop +0.0044; SLVT 200 (0.4%)"
place_6,1bd6a24,2026-12-26,detailed placement,-0.0099,-0.0177,-0.0189,,,6932.5,51206,"free map: one-hot word select and registered hit (cycle-exact, compare-original 12 of 12); scan flops; ideal clocks; worst endpoints u_scheduler.pick_record_q; release loop +0.0177; SLVT 226 (0.4%)"
synth_5,1bd6a24,2026-12-26,synthesis,,,,,,6063.3,48845,"free map restructured; 7831 flops, 182 ICG; counted by the flow's synthesis"
cts_2,0c8ed0c,2026-12-26,clock tree,-0.0209,-0.0736,0.0018,,,22653,,"builder's own balanced tree from the clk pin (98 delay buffers), chains restitched along 728 leaves; 6654 hold buffers; placement parasitics; port registers spread 103.4 ps at SS; clock-pin slew 109.2 ps at TT"
cts_3,5b5ac53+wt,2026-12-26,clock tree,-0.0234,-0.1086,0.0046,,,22685,,"99 buffers for flops beyond 30 um of their leaf; SRAM clock buffers beside their leaf buffer on the net above it; 11746 hold buffers; clock-pin slew 43.3 ps at TT; port registers spread 144.8 ps at SS; port-register trim tried and dropped (11221 hold buffers, WNS -0.0533)"
groute_2,0c8ed0c,2026-12-26,global route,,,,1105,,,,"flat 0.25 adjustment on the cts_2 database: overflow on M2, M4, M6 at x 260 to 300 um; 0 with 0.25 on M2 and M3, 0.15 on M4, 0.10 on M5 to M7; density 0.50 with routability mode gave 1110 before the tree"
groute_3,6b8e84c,2026-12-26,global route,-0.1453,-70.988,-0.0824,0,,,,"per-layer adjustment; setup repair on global-route parasitics (-0.2852 before); hold repair left to the ECO stage after it ran 25 minutes without a pass; release loop -0.0851"
droute_2,6b8e84c,2026-12-26,detailed route,,,,,0,,,"0 violations after 22 min at 8 threads (22027 after pass 0); 735244 um of wire, 713171 vias"
eco_1,642dd25+wt,2026-12-26,ECO,,,,,0,,,"95 tie cells for the constant net with 4 ns slew, repair_design in the shift mode (5 buffers on scan_en), 217 nets routed again; timing repair on the routed database failed three ways (RSZ-0074, EST-0104, signal 8)"
signoff_1,0b412b5,2026-12-26,sign-off,-0.1741,-27.49,-0.505,,0,8244.1,,"whole run, both modes, three corners: SIGNOFF FAIL, 24 passed; ir (VDD 7.53%, VSS 4.96%), slack, clocks (port window 120 ps at SS), electrical (161 slew pins) fail; gate-level, DRC, LVS, routing pass; 147.6 mW"
eco_rev_1,27afb9e,2026-12-26,ECO (second revision),-0.1741,-27.47,-0.505,,0,8250.5,,"slot reserve on the base1 routed database before fill: 61 cells added (57 for the change, 4 hold buffers), 0 resized or moved, 204 nets rerouted, 0 router violations; equiv and frozen pass against the patched synthesis of the signoff_1 RTL; release loop -79.0 ps (-78.8 before), grant to cr_slot +391.8 ps (+406.1); DRC deck not finished"
closure_1,790fa3f,2026-12-26,global route,-0.1203,-16.8,-0.0846,0,,,,"cloned gates, balanced leaves, calibrated estimate, new grid, on the frozen RTL; detailed route 0 violations; the post-route shift round stopped on DRT-1231 (runs/closure_1.rst)"
release_1,951c42b,2026-12-26,sign-off,-0.0812,,-0.0025,0,,,,"clean clone, restructured RTL; SIGNOFF FAIL on slack (setup -81.2 ps, fast-corner hold -2.4 and -2.5 ps), 32 slew pins and one open tie net; the machine stopped before the rest was read (runs/release_1.rst)"
release_2,547be88,2026-12-26,sign-off,-0.0574,-1.226,0.0117,0,0,8519.1,66890,"release 1.0: SIGNOFF FAIL on setup at SS (-57.4 ps, 120 endpoints, the release loop) and 13 slew pins at SS; hold, port window, drop (1.87%, 2.01%), DRC, LVS and gate level pass (runs/release_2.rst)"
eco_rev_2,84eb5a5,2026-12-26,ECO (second revision),-0.0574,-1.26,0.0117,,0,8525.5,66951,"slot reserve on release_2's routed database: 61 cells added (57 for the rule, 4 delay buffers), 0 resized or moved, 196 nets routed again; SIGNOFF FAIL on the base's setup and slew items only; equiv, frozen and goals pass; release loop -57.4 ps before and after, credit path +184.0 and +184.2 ps (runs/release_2.rst)"
release_3,a704011,2026-12-26,post-route (stopped),-0.098,-1.88,-0.0686,0,,,,"release 1.0's code, clean clone, 6 threads; global route -59.4 ps (release_2 -43.9 at 8 threads); the functional round's incremental global route ran 70 minutes without finishing and was stopped; no sign-off (runs/release_3.rst)"
closure_2,5874044,2026-12-26,post-route (stopped),-0.0378,-0.360,-0.0738,0,2746,,,"bank SRAMs on one clock branch: tree -62.9 ps and 3,589 hold buffers, global route -11.6 ps, routed and extracted -37.8 ps on 22 endpoints; 6,996 hold buffers after routing and the route from the guides stalled at 2,746 violations; stopped, no sign-off (runs/closure_2.rst)"
closure_3,26305fd,2026-12-26,post-route (stopped),-0.0282,-0.302,-0.0368,0,2227,,,"bank SRAM branch 30 ps early: tree -62.9 ps and 3,239 hold buffers, global route -16.0 ps, routed and extracted -28.2 ps on 32 endpoints with 188 hold endpoints below 0; the post-route route from the guides held at 2,227 violations; stopped, no sign-off (runs/closure_3.rst)"
release_4,7a4d67c,2026-12-26,post-route (stopped),-0.0352,-0.980,-0.0432,0,561,,,"release 1.0's code, clean clone, 8 threads; global route -30.8 ps; the functional round at 15 ps inserted 3,970 hold buffers and its route from the guides cycled between about 500 and 3,600 violations to iteration 27; stopped; at 10 ps the same round routed clean in 6 iterations (runs/release_4.rst)"
closure_4,a251505,2026-12-26,post-route (stopped),,,,0,1373,,,"post-route round on closure_3's routed database with the kit's hold buffers: 2,646 for 2,566 endpoints; route from the guides held at 1,373; stopped (runs/closure_4.rst)"
closure_5,0788496,2026-12-26,post-route (stopped),,,,0,1856,,,"as closure_4, unchanged wires kept; 1,856 violations after iteration 4; stopped (runs/closure_5.rst)"
closure_6,369bcba,2026-12-27,post-route (stopped),,,,0,2,,,"rounds at the tree stage's 10 ps hold margin on closure_3's routed database: 605 hold buffers, the changed nets' route held at 2 violations; stopped (runs/closure_6.rst)"
release_5,466530d,2026-12-27,sign-off,-0.2682,-13.9,-0.00002,0,0,8243.5,62886,"clean clone, 8 threads, no stop; rounds at 10 ps routed clean; base SIGNOFF FAIL: setup -268.2 ps on 433 endpoints, shift FF hold -0.02 ps on 1, clock slew at 8 pins, 21 slew pins at SS (runs/release_5.rst)"
closure_7,286e642,2026-12-27,sign-off,-0.0943,-6.63,0.0008,0,0,8239.1,62817,"post-route round probes on release_5's routed database (a to d) and the committed round to sign-off: setup -94.3 ps on 364 endpoints (release_5: -268.2 ps on 433), TT setup and all hold met, 13 slew pins at SS; stages up to detailed route are release_5's (runs/closure_7.rst)"
release_6,286e642,2026-12-27,sign-off,-0.0514,-4.92,-0.00097,0,0,8512.0,66463,"make signoff in a clean clone, paused 05:30 to 05:38 and fast-forwarded to 286e642 before the post-route stage; base SIGNOFF FAIL: setup -51.4 ps on 380 endpoints (the best signed-off figure), hold -0.97 and -0.76 ps at FF on one endpoint a mode, 22 slew pins at SS; check-clocks fails (csr_clk 54.3 ps at FF); release 1.0 stays on release_2 (runs/release_6.rst)"
closure_8,c9fa73f,2026-12-27,global route,-0.0,0.0,-0.0297,0,,,,"global route stage on release_6's tree-stage database with -critical_nets_percentage 10 and -resistance_aware (probe b2): -21.8 ps before repair, 0.0 ps after, release loop +46.3 ps (release_6: -149.9, -42.2, -26.4 ps); without -resistance_aware (b1) identical to release_6 (runs/closure_8.rst)"
release_7,7020c5a,2026-12-27,sign-off,-0.0054,-0.0187,0.0085,0,0,8233.3,63060,"make signoff in a clean clone of c9fa73f, make stopped during detailed route and started again after a fast-forward to 7020c5a (post-route stage only); base SIGNOFF FAIL on setup at SS only: -5.4 ps on 11 endpoints; hold met, no slew item, all project checks pass (check-clocks for the first time); release 1.0 (runs/release_7.rst)"
release_8,5628f10,2026-12-27,sign-off,0.01,0.0,0.009,0,0,8215.8,62824,"make signoff in a clean clone of c09d44c (the flow of 54f6ee3 without the CSR offset), fast-forwarded to 5628f10 (documents and the emptied pending list) during detailed route; SIGNOFF PASS for both revisions; release 1.0 (runs/release_8.rst)"
rebuild_1,e3126e5,2026-12-27,sign-off,0.0102,0.0,0.0084,,,,,"one plain make signoff (8 threads) in a clean clone of e3126e5, which changes no flow file against release_8's c09d44c; SIGNOFF PASS for both revisions (28 and 29 checks, record check within its bounds); release loop +14.2 ps at global route (release_8: +56.1 ps); second revision +10.2 ps setup, +5.9 ps hold; no logs kept (runs/rebuild_1.rst)"
spares_1,a060f54,2026-12-27,spares,,,,,,,,"spare stage on release_8's global placement database: 73 islands (50 grid, 8 credit, 15 CSR), 895 cells, 104.5 um2; check-floorplan 53.0% to 53.3%; first form 64 islands with 752 spares unpowered (runs/spares_1.rst)"
repeat_1,c09d44c,2026-12-27,repeat,,,,,,,,"release_7's and release_8's builds equal through the tree stage; restitch differs in free lists (nets destroyed in handle order), CTS differs at optimize_mirroring; mirroring after read_db of the next stage repeats through global route (runs/repeat_1.rst)"
release_9,236785f,2026-12-27,detail route,,,,,,,,"make signoff in clean clones of efd1ff8, a060f54 (fast-forwarded to a483d20) and 236785f, stopped three times: unpowered spares, spare leaves raising the balance target to 528.3 ps, and one M2 short from detailed route's 19th to 49th iteration; no sign-off (runs/release_9.rst)"
metal_1,3f080ad,2026-12-28,metal fix,,,,,0,,,"metal stage on release_10's detailed route database: 2 spares, 5 nets routed, 0 other wires moved, frozen check with base_layers and equivalence pass; late-change ECO on it: 61 cells, frozen and equivalence pass; fix's paths +415.9 ps setup at SS, +61.8 ps hold at FF on the flow's extraction (runs/metal_1.rst)"
release_10,867c7b5,2026-12-28,post-route,,,,,,,,"make signoff in a clean clone of 867c7b5 (repeatable flow), fast-forwarded to 3f080ad in the post-route stage; spare-only leaves set the balance target at 536.9 ps (1,633 buffers); first round touched 3,514 nets and its route from the guides stood at 451 violations after 23 iterations; stopped, no sign-off (runs/release_10.rst)"
release_11,b65c4a0,2026-12-28,sign-off,0.0107,0.0,-0.00147,0,0,8319.4,,"make signoff in a clean clone of b65c4a0, fast-forwarded to 737a764 (documents and bench lists) at 02:20; base SIGNOFF FAIL on hold/shift/FF only (-1.47 ps, 8 endpoints); metal-fix revision (second clone of d8808c4 on this base) SIGNOFF FAIL on the same item only, late-change revision SIGNOFF PASS (+10.8 ps setup, +0.49 ps hold); checks pass but check-vt-bad's bad case (fixed in 17b2d19) (runs/release_11.rst)"
hold_1,783a769,2026-12-28,post-route,0.0134,0.0,0.0089,0,0,,,"release_11's 11.5 ps hold gap at FF traced to the port delays' reference pin, chosen from the SDC read before the SPEF with two corners; with the SPEF first and the shift round at FF alone, a probe on release_11's route read hold/shift/FF +8.9 ps and the late change +9.6 ps in sign-off's timing checks (runs/hold_1.rst)"
release_12,e7eec2b,2026-12-28,sign-off,0.011069,0.0,0.008986,0,0,8320.7,,"make signoff in a clean clone of e7eec2b, 8 threads, 04:17 to 07:14: SIGNOFF PASS for wicklow_icb (27 checks), wicklow_icb_metal (28, 0 cells changed, 5 nets) and wicklow_icb_eco (28, 61 cells, hold +9.4 ps); views of all three written, signoff-checks all passed; detailed route equal to release_11's byte for byte (runs/release_12.rst)"
power_1,e7eec2b,2026-12-28,sign-off,,,,,,,,"release 1.1's power at the workload by part from sign-off's per-instance power: 152.3 mW, of which SRAM clock edges without ce 34.1 mW and with ce 25.0 mW; idle power 74.2 mW; 7,112 hold buffers by endpoint class (runs/power_1.rst)"
power_2,6261107,2026-12-28,tree,-0.0335,-4.75,-0.0010,,,,,"gate enables with the lead modelled: straight from the units -108.1 ps at the tree, selected by the read bank last -33.5 ps; a 40 ps SRAM offset cut SRAM data hold buffers 3,685 to 1,514 but raised register ones 1,228 to 2,870 and cost the enables 9.7 ps, not adopted (runs/power_2.rst)"
release_13,848ce02,2026-12-28,sign-off,0.010924,0.0,0.010022,0,0,8406.3,,"release 1.2's first make signoff, clean clone, 8 threads, 16:46 to 19:25: power 117.59 mW on all three revisions (goal 125), setup +10.9 ps, hold +10.0 ps; SIGNOFF FAIL on all three: a gate clone dropped by the tree builder left three tracker flops unclocked, and clock slew 73.3 ps at TT; scan-shift lacked the SLVT gate model and check-clocks-bad failed for two reasons (runs/release_13.rst)"
slew_1,c41e467,2026-12-28,tree,-0.0729,-2.15,0.0026,,,,,"three changes for release_13's west-leaf clock slew at the timing stage: reach 45 um below the leaf (target 548.2 ps, 92 leaves early), reach 45 um beside it (loop -55.7 ps), wide leaves centred (target 458.9 ps, estimated slew -24%, worst enable -72.9 ps); release_14 (1e9d694) stopped at its timing stage (runs/slew_1.rst)"
release_14,1e9d694,2026-12-28,tree,,,,,,,,"clean clone with the dropped-sink guard and a 45 um leaf reach, fast-forwarded to 8debeca (checks and documents) at 19:19, stopped at 19:21 in its timing stage after the working copy's run of that stage raised the balance target to 548.2 ps (runs/slew_1.rst)"
release_15,c41e467,2026-12-28,sign-off,0.011629,0.0,0.009825,0,0,8324.8,,"make signoff in a clean clone, 8 threads, from 19:55: 116.26 mW on all three revisions, setup +11.6 ps, hold +9.8 ps; SIGNOFF FAIL on clocks only: port window 67.8 ps at SS (20 port registers, new with the centred leaves) and clock slew 60.2 ps at TT; gatesim, equiv and the rest pass (runs/release_15.rst)"
clocks_2,0b31ee2,2026-12-29,cts,-0.0477,-1.3046,0.0008,,,,,"release_15's port window traced to seven clock buffers swapped to SLVT by the timing stage's repair_timing (leaf spread 444.1-534.0 ps before it, 414.9-520.0 after) and its slew to spare flops 46-60 um from their leaf driver; clock buffers dont_touch after the balance and spare reach 40 um; the timing stage rerun on release_15's restitched database: target 453.5 ps, 652 balance buffers, 935 buffers guarded, WNS -47.7 ps; check-clocks gains the gate-per-SRAM rule and its bad case (runs/clocks_2.rst)"
release_16,0b31ee2,2026-12-29,sign-off,0.011951,0.0,0.008539,0,0,8385.2,,"make signoff in a clean clone, 8 threads, 04:11 to 06:46: 115.87 mW on all three revisions, setup +12.0 ps, hold +8.5 ps, port window 29.3 ps and clock-pin slew 50.7 ps (both failed in release_15); SIGNOFF FAIL on grid and ir only: the 935 guarded clock buffers were dont_touch when the final stage's global_connect ran, and their 1870 supply pins were left on no net; project checks all pass (runs/release_16.rst)"
release_17,2a287e3,2026-12-29,sign-off,0.011951,0.0,0.008539,0,0,8385.2,,"make signoff in a clean clone, 8 threads, 14:31 to 17:09: SIGNOFF PASS for wicklow_icb, wicklow_icb_metal and wicklow_icb_eco at 115.87 mW (goal 125), setup +12.0 ps, hold +8.5 ps, port window 29.3 ps, clock-pin slew 50.7 ps, drop 2.32%; every project check passed; same databases as release_16 up to the final stage; four SRAMs later than in release 1.1 at FF by 4.5 to 6.6 ps (runs/release_17.rst)"
p3_1,0f9ebe9,2026-12-29,cts,,,,,,,,"timing stage on release_17's restitched database with a fast-corner cap on the SRAMs (an SRAM later than the clk register mean at FF on the placement estimate loses its balance buffer or is tapped one level higher): did not converge in 6 passes (18, 12, 9, 7, 9, 11 SRAMs later; register mean 247.8 to 254.6 ps), 30 balance buffers removed and 36 taps raised, SRAMs up to 158 ps early at SS; stopped, not committed (runs/p3_1.rst)"
release_18a,478af19,2026-12-30,cts,-0.2014,-32.1144,-0.0083,,,,,"make signoff in a clean clone, 8 threads, from 14:36, stopped at 15:40 in global route: the entry test for a group without credit reached the writer's store enable through the round-robin grant (-201.4 ps at u_writer.u_data_gate from credit_priority_q); moved onto registers in 2c3cd54 (runs/release_18.rst)"
release_18,2c3cd54,2026-12-30,groute,-0.0031,-0.0104,-0.0445,,,,,"make signoff in a clean clone, 8 threads, from 15:42, stopped at 17:05 in detailed route: timing stage -103.5 ps, leaf balance target 555.0 ps (1559 buffers, 71 leaves still early) from a trunk clock buffer moved 47.3 um, mended in 1c1ffe5; detailed route resumed at 6 threads as a fallback and stopped at 18:38 with 359 violations after 9 iterations (runs/release_18.rst)"
release_19,1c1ffe5,2026-12-30,groute,-0.0075,-0.0233,-0.0397,,,,,"make signoff in a clean clone from 17:11 with synthesis to restitch copied from release_18 (same inputs): leaf balance target 501.2 ps, 1034 buffers, every leaf balanced; timing stage -115.0 ps, global route -7.5 ps after repair; detailed route at 3,518 violations after 3 iterations when the session ended; not signed off (runs/release_19.rst)"
release_20,9d0e0b7,2026-12-30,eco,-0.0089,-0.0655,0.0100,,0,,,"make signoff in a clean clone from 20:16 with synthesis to global route copied from release_19 (same inputs); detailed route at 14 threads, 0 violations after 23 reports; post-route rounds clean; threshold swaps ran out of data cells at -8.9 ps (flow's timer), all 19 misses from u_writer.in_valid_q to the tracker's entry gates; a probe swapping that flop read +4.4 ps (83555f2); sign-off ended by running out of memory at 00:52 beside release_21, no timing level reported (runs/release_20.rst)"
release_21,83555f2,2026-12-30,sign-off,0.007544,0.0,0.007516,,0,,,"release_20's stages to the shift round copied; threshold swaps with the launching-flop phase: 128 cells, 3 of them flops, +7.5 ps on the flow's timer; first sign-off ended by running out of memory at 00:52, second from 01:37 alone: SIGNOFF FAIL for all three revisions on the static drop on VSS only (3.19% against 3%, VDD 2.55%), setup +7.5 ps, hold +7.5 ps, 119.03 mW (runs/release_21.rst)"
release_22,16afcc1,2026-12-31,eco,0.0072,0.0,-0.0268,,0,,,"release_21's stages to the shift round copied; the static drop round moved 12 clock tree cells off the rail stubs (worst stub estimate 17.7 to 7.8 mV) and routed 23 nets again; after the threshold swaps the flow's timer read hold -26.8 ps (161 endpoints at bank 0's next-pointer SRAM) and a clock slew of 330.7 ps against 320, from the moved trunk buffer's rerouted net; stopped at 07:00 before sign-off (runs/release_22.rst)"
release_23,304dd36,2026-12-31,sign-off,0.007552,0.0,0.007516,,0,,,"release_21's stages to the shift round copied; the static drop round tied 8 of 19 rail stubs over 8 mV to the halo's strap, no cell moved; threshold swaps 128 cells, +7.6 ps on the flow's timer; SIGNOFF PASS for the base and the late change; the metal fix's sign-off was ended by running out of memory beside a CI run and passed when run again alone; setup +7.6 ps, hold +7.5 ps, 119.03 mW, static drop VDD 2.37% VSS 2.03%; project checks pass (runs/release_23.rst)"
