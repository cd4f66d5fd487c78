release_5: release 1.0's flow with the 10 ps round margin, one uninterrupted run
================================================================================

``make SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=6 signoff`` in a clean
clone of 466530d (release 1.0's code with the post-route rounds' hold margin
at 10 ps, the tree stage's margin), with an empty HOME, started at 23:14
and ended at 02:17 with no stop. It ran at 8 threads beside closure_6 (8
threads) until 01:13 and alone after.

=====================  ========  ========  ====================================
Stage                  WNS (ps)  TNS (ns)  notes
=====================  ========  ========  ====================================
placement              -171.5    -15.6     release loop -38.6 ps, as release_2
tree, repaired         -64.3     -19.11    6,289 hold buffers, leaves and CSR
                                           balance as release_2 (release_4:
                                           -19.12 ns)
global route           -81.2     -6.91     no overflow (M6 39.6%, M2 37.9%);
                                           release loop -81.2 ps (release_2
                                           -43.9, release_4 -30.8)
detailed route                             0 violations in 36 minutes,
                                           734,034 um, done at 00:31
post-route func        -91.0     -7.21     extracted before repair; 28
                                           buffers on 37 slew nets, 183
                                           resized, 10 cloned, estimate
                                           after -17.2 ps; 394 hold endpoints
                                           under 10 ps, 565 hold buffers;
                                           1,615 nets changed and routed,
                                           the rest kept: 4,678, 248, 160,
                                           20, 14, 14 and 0 violations
post-route shift       hold +4.5           extracted before repair; 2 buffers
                                           on 19 slew nets, 14 hold buffers
                                           for 13 endpoints; 241 nets routed:
                                           314, 22, 2, 1, 1 and 0
                                           violations, done at 01:10
=====================  ========  ========  ====================================

Global route came out 37 ps worse than release_2's on the same placement and
tree figures, and the functional round began 46 ps further behind than
release_2's (-44.9 ps on the same extraction). The round's route, the point
where release_3 and release_4 stopped, finished in 7 iterations.

Sign-off of the base revision
-----------------------------

``SIGNOFF FAIL``, 24 checks passed; slack, clocks and electrical failed.
Every item that failed, as sign-off gives it:

=================  ==========================================================
Item               Sign-off's text
=================  ==========================================================
setup/func/SS      -268.2 ps, ``bank_block[0]`` to bank 3's next-pointer SRAM
                   ``wd_in[2]``; 433 of 17,732 endpoints, 13.9 ns in all
                   (release_2: -57.4 ps, 120, 1.23 ns)
setup/func/TT      -75.9 ps, bank 3's next-pointer SRAM ``rd_out[9]`` to its
                   own ``wd_in[2]``; 2 endpoints
hold/shift/FF      -0.023 ps, ``in_data[138]`` to
                   ``u_writer.in_data_q[138]/D``; 1 of 26,192 endpoints
clock slew, TT     136.9 ps against 60 at 8 of 7,831 clock pins, worst
                   ``u_scheduler.pick_onehot_q[2]/CLK``, both modes
slew, signal       21 pins at SS (worst 374.7 ps at ``_50638_/A2``), 2 at
                   TT, 1 at FF, both modes (release_2: 13 at SS, 8 at TT)
=================  ==========================================================

The drop (1.95%), power (152.4 mW), DRC, LVS, routing, gate level (24 of
24) and equivalence pass. The worst setup path ends in three hold buffers
in a row ahead of ``wd_in[2]`` (``hold25909`` to ``hold25911``), the middle
one a ``BUFx2`` driving 33.6 fF at 224 ps of slew for 124 ps; with the two
repeaters between them the five cells take 328 ps. Which round put them there,
and why the 8 clock pins lost their slew, was not read. This run's figures
are all worse than release_2's, so release 1.0 stays on release_2's
database.

Second revision, hand-off and project checks
--------------------------------------------

The ECO stage on this run's routed database added 61 cells, resized and
moved none, and routed 196 nets again to 0 violations. ``wicklow_icb_eco``
ends ``SIGNOFF FAIL`` on the base's items only (setup at SS and TT, clock
slew at TT, signal slew); frozen, equiv and goals pass, and its shift-mode
hold passes.

=============================  ==============================================
Check                          Result
=============================  ==============================================
check-power-sources            pass
check-floorplan, -chains, bad  pass, 53.0% at the floorplan, aspect 3.924;
                               the cut chain caught
scan-shift, -bad               pass, 16 chains of 489 to 490 flops, 980
                               bits each; the crossed chains caught
four-state, -bad               pass, 430 cycles; the missing CSR reset caught
check-vt, -bad                 pass, SLVT 3.16%; 35.39% caught
check-clocks                   fails: ``clk`` skew 103.6 ps at SS against
                               100 ps (97.1 at TT, 95.0 at FF); ``csr_clk``
                               mean 15.1, 26.8 and 37.8 ps before ``clk``'s,
                               within 50 ps
compare-original, -bad         pass, 12 of 12
eco-bench                      pass, 21 of 21
handoff                        11 views for each revision
check-liberty, -bad            pass for both revisions at SS, TT and FF,
                               0.8 ps at most on 32 paths a corner; the
                               scaled arc caught (8.0 ps)
=============================  ==============================================

``make signoff`` ended at 02:17 with ``signoff-checks: failed:
check-clocks``, three hours from its start, with no step mended or run
again.
