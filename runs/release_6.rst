release_6: the release flow with the post-route round of closure_7
==================================================================

``make SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=6 signoff`` in a clean
clone of 4038ff9, with an empty HOME, started at 04:16. closure_7's
working copy then showed that 4038ff9's round fails the stage's check on
constraints (its SPEF, read after the tie cells, names the tie net and tie
cells that they replace). At 05:30, with this run in detailed route, its
``make`` was paused (SIGSTOP; the router ran on) and its checkout was
fast-forwarded to 286e642, which changes ``flow/eco.tcl`` alone; ``make``
went on at 05:38, before the post-route stage began. No stage before the
post-route stage reads ``flow/eco.tcl``, so their content stamps are the
same under either commit, and the run is the one that a clean clone of
286e642 makes. Nothing was run twice or mended. It ran beside closure_7's
probes and sign-off (4 to 8 threads) until 06:48, and beside a CI run
(07:00 to 07:16).

=====================  ========  ========  ====================================
Stage                  WNS (ps)  TNS (ns)  notes
=====================  ========  ========  ====================================
tree, repaired         -64.3     -19.09    6,289 hold buffers (release_5: the
                                           same count, -19.11 ns)
global route           -42.2     -5.65     release loop -26.4 ps (release_5:
                                           -81.2 ps; release_2: -43.9 ps)
detailed route                             0 violations, 49 minutes, done at
                                           05:45
post-route func        -52.2     -13.13    extracted before repair (release_5:
                                           -91.0 ps; release_2: -44.9 ps);
                                           hold -59.6 ps on 1,459 endpoints;
                                           31 buffers on 47 slew nets; 275
                                           hold insertions, 3,806 ``BUFx2``;
                                           7,579 nets changed, above 2,000, so
                                           all 58,339 signal nets were routed
                                           again from the guides: 24,432
                                           violations after iteration 0, 2 from
                                           iteration 38 to 41, 0 after 44, at
                                           07:16 (88 minutes)
post-route shift       hold -17.2          extracted before repair; 1 buffer
                                           on 13 slew nets; 107 hold
                                           insertions, 311 ``BUFx2``; 833 nets
                                           routed: 1,129, 109, 85, 34, 34 and
                                           0 violations, done at 07:38
=====================  ========  ========  ====================================

The flow's extraction of the functional round's routed result (``make
routed-timing``) read -51.3 ps, -9.98 ns on 635 endpoints, the release loop
-51.3 ps, and hold -6.6 ps with 5 endpoints below 0 (4 of them SRAM pins):
the route of every net from the guides moved hold after the round had
repaired it to 10 ps on its estimate.

Sign-off of the base revision
-----------------------------

``SIGNOFF FAIL``, 25 checks passed; slack and electrical failed. The clocks
check passes (``clk`` skew 99.7 ps and port window 57.8 ps as sign-off
gives them, clock slew 56.3 ps at TT against 60).

=================  ==========================================================
Item               Sign-off's text
=================  ==========================================================
setup/func/SS      -51.4 ps, bank 3's next-pointer SRAM ``rd_out[2]`` to
                   bank 3's payload SRAM ``addr_in[2]``; 380 of 17,732
                   endpoints, 4.92 ns in all (release_2: -57.4 ps, 120,
                   1.23 ns; release_5: -268.2 ps)
setup/func/TT      +56.7 ps, met
hold/func/FF       -0.97 ps, ``slot_limit[18]`` to ``cr_slot[1]/D``; 1 of
                   17,732 endpoints
hold/shift/FF      -0.76 ps, ``scan_en`` to ``u_core_reset.stage_n[0]/SE``;
                   1 of 26,192 endpoints
slew, signal       22 pins at SS, 2 at TT, 2 at FF, both modes; worst
                   ``_50638_/A2`` 486.2 ps at SS, then ``_50677_/A2``
                   403.0 ps (release_2: 13 at SS, 8 at TT)
=================  ==========================================================

Power 152.9 mW, drop 1.89%, routing, DRC, LVS, gate level (24 of 24),
equivalence and the mutants pass. The worst setup path is the release
loop's wire again: ``rd_out[2]`` through ``place15874`` and ``wire25634``
(``BUFx12``) over 48.7 fF to ``_50677_`` takes 198 ps, and ``_50677_/A2``
is the second-worst slew pin. Setup at SS is the best that any run has
signed off (release_2: -57.4 ps), but two hold endpoints miss by under
1 ps where release_2 met hold, and nine more slew pins are over at SS.

Second revision, hand-off and project checks
--------------------------------------------

The ECO stage on this run's routed database added 61 cells, resized and
moved none, and routed 196 nets again, as in release_5. ``wicklow_icb_eco``
ends ``SIGNOFF FAIL`` on the base's items only: setup at SS -51.4 ps on 367
of 17,734 endpoints (4.66 ns), hold at FF -1.2 ps (functional) and -0.2 ps
(shift) on the base's two endpoints, and the base's slew pins; frozen,
equivalence and goals pass.

The hand-off views of both revisions (11 each) were written. The project's
checks, each with its bad input caught:

=============================  ================================================
Check                          Result
=============================  ================================================
check-power-sources            pass
check-floorplan, chains        pass: 53.0% at the floorplan, 16 chains of 489
                               to 490 flops
scan-shift                     pass: 16 chains shift 980 bits each
four-state                     pass: 430 cycles, no control output unknown
check-vt                       pass: SLVT 2.96%
check-clocks                   **fail**: ``csr_clk`` mean 54.3 ps before
                               ``clk``'s at FF against 50 (44.7 at TT);
                               ``clk`` skew 99.7 ps at SS passes against 100
compare-original               pass, 12 of 12 runs
eco-bench                      pass, 21 of 21 runs
check-liberty                  pass on both revisions at SS, TT and FF, 32
                               paths a corner within 0.9 ps
=============================  ================================================

``make signoff`` therefore exited with an error (``signoff-checks:
failed: check-clocks``) at 08:45, 4 hours 29 minutes after it started, the
post-route functional round's full route taking 88 minutes of it.

Outcome
-------

release_6 has the best setup figure that any run has signed off (-51.4 ps
against release_2's -57.4 ps), setup at TT met and the clocks check of
sign-off passed. It is not better on every item: 380 setup endpoints
against 120, two hold endpoints that miss by under 1 ps where release_2
met hold, 22 slew pins at SS against 13, and the project's clock check
misses by 4.3 ps where release_2 missed by 1.2. Release 1.0 therefore stays
on release_2's database. The new hold misses come from the functional
round's full route: 1,459 hold endpoints on this tree (release_5's: 390)
made 7,579 changed nets, above the 2,000 at which every signal net is
routed again, and the round times hold before that route, not after it.
