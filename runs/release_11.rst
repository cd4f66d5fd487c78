release_11: release 1.1's make signoff with the tree of release_8's size
========================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
b65c4a0 with an empty HOME, started at 00:36. b65c4a0 takes the CTS stage's
leaf balance target from leaves with a functional sink (spares_1), on the
repeatable flow of release_10. The base reached sign-off. The metal-fix
and late-change revisions failed on the way and were built and signed off
again from release_11's base in a second clone.

=================================  =========  ==========  ==========
Stage report                       release_8  release_10  release_11
=================================  =========  ==========  ==========
CTS, balance target (ps)           474.4      536.9       470.4
CTS, balance buffers               883        1,633       830
CTS, setup after repair (ps)       -64.3      -51.1       -60.8
CTS, hold after repair (ps)        -4.1       -14.4       -5.1
global route, setup (ps)           0.0        0.0         0.0
global route, hold (ps)            -25.5      -43.0       -36.7
global route, release loop (ps)    +56.1      +67.7       +62.6
detailed route, iterations to 0    19         18          9
first round, hold endpoints        450        733         623
first round, worst hold (ps)       -16.7      -52.4       -38.8
first round, nets to route         1,398      3,514       2,251
first round, route from guides     no         23 it.,     0 left
                                              451 left    after 7 it.
second round, nets to route        279                    410
=================================  =========  ==========  ==========

Synthesis to restitch wrote the same databases as release_10, byte for byte,
and the CTS and global route databases equal those of the probe in spares_1
(runs/repeat_1.rst).

The first post-route round again touched more than 2,000 nets, so every
signal net was routed again from the guides, but this time the route
converged in 7 iterations (about 20 minutes). A probe of the same round with
the limit at 4,000 nets, routing only the 2,251 touched nets from the same
database, stood at 306 violations after 4 iterations when the whole-design
route had finished, and was stopped, so the limit of 2,000 stays.

The rest of the base
--------------------

The second round touched 410 nets, the shift round 291, and the threshold
swaps took 81 cells to SLVT, after which the flow's timer read setup +14.1 ps
and hold +10.0 ps. Fill, the GDS and the pictures followed, and the three
revisions' part began at 02:08.

Sign-off of ``wicklow_icb`` (``build/signoff/run.log``, 02:16 to 02:35)
ended ``SIGNOFF FAIL`` with 26 checks passed and one failed, slack, on hold in
the shift mode at FF::

  fail hold/shift/FF: -0.00147 ns (at least 0), axil_wdata[1] to u_csr.write_data[1]$_DFF_P_/D;
       8 of 26338 endpoints miss, by 0.005605 ns in all

==============================  ============  ============
Figure                          release_8     release_11
==============================  ============  ============
setup at SS (ps)                +10.0         +10.7
setup at TT (ps)                +119.9        +117.8
setup at FF (ps)                +172.5        +170.1
hold, func, worst (ps)          +10.1 (FF)    +10.0 (FF)
hold, shift, worst (ps)         +9.0 (FF)     -1.47 (FF)
port window at SS (ps)          26.3          27.4
clock-pin slew at TT (ps)       51.1          51.6
slew, capacitance, fanout       met           met
drop VDD (%)                    1.79          1.77
drop VSS (%)                    1.94          1.80
power (mW)                      152.4         152.3
cell area (um2)                 8,215.8       8,319.4
DRC, LVS, routing, equivalence  pass          pass
release loop, routed (ps)       +34.9         +44.1
==============================  ============  ============

The routed release loop is ``make routed-timing`` on sign-off's SS
extraction. The 8 hold endpoints are the capture flops of ``axil_wdata`` in
the CSR block. Why sign-off reads them 11.5 ps below the round's margin,
where release_8 read 1 ps below, was not read.

The metal-fix revision's first sign-off failed on three items of its own:
``design`` (its bench list held 13 runs, sign-off takes 12), and ``lvs`` and
``parasitics`` on the fix's two new nets, which had no wire. The metal stage
had made them before starting the incremental route, so they got no guide,
and the router reported 0 violations with them open. The late-change
revision's ECO stage was killed by the kernel for memory (15 GB) while both
sign-off runs were going, so it never reached sign-off. The metal sign-off
was stopped at 02:30. fe0128b starts the incremental route before the
rewiring and fails the stage on a touched net without a wire or guide,
d8808c4 builds the late-change revision before the sign-off runs, 737a764
cuts both benches to 12 runs, and 17b2d19 keeps check-vt-bad's bad case off
the ``dont_touch`` spares, where it had stopped with ODB-0368.

The two later revisions were then built again from release_11's base in a
clean clone of d8808c4 with a copy of release_11's flow folder, and signed
off there (below).

Project checks on the base
--------------------------

The project's checks ran in the same ``make signoff`` after the base's
sign-off, each with its bad input. On the base they all passed but one bad
case:

=====================================  ======================================
Check                                  Result
=====================================  ======================================
check-power-sources                    pass
check-floorplan                        pass, 53.3% with the spares
check-floorplan-chains, -bad           pass, the cut chain caught
check-spares, -bad                     pass, 895 spares, chains of 494; the
                                       four planted faults caught
scan-shift, -bad                       pass, 16 chains of 494 flops shift
                                       988 bits each; crossed chains caught
four-state, -bad                       pass, the unknown outputs caught
check-vt                               pass, SLVT 2.17%
check-vt-bad                           failed to make its bad input (ODB-0368
                                       on a ``dont_touch`` spare); with
                                       17b2d19 it caught 34.30% on this
                                       run's final database
check-clocks, -bad                     pass: ``clk`` skew 53.4 ps at SS,
                                       ``csr_clk`` mean +8.4 / -4.7 / -16.0 ps
                                       from ``clk``'s at SS / TT / FF; bad
                                       inputs caught
compare-original, -bad                 pass, 12 of 12; the planted difference
                                       caught
eco-rtl-bad, eco-tb-bad                stale and moved patches caught
eco-bench                              22 of 22
metal-bench, metal-bench-bad           14 of 14; ``reset_write`` fails on
                                       the base as it must
handoff, check-liberty, -bad           base: 11 views, every model within
                                       0.8 ps; the scaled arc caught. The
                                       late-change revision's views failed
                                       for want of its database
=====================================  ======================================

``check-spares-metal``, ``metal-timing`` and the metal-fix revision's views
ran on the first metal database, which had the two open nets, so they are
not counted. ``check-spares-metal`` passed on the rebuilt one (895 spares,
2 in use).

Metal-fix and late-change revisions
-----------------------------------

A clean clone of d8808c4 with a copy of release_11's flow folder ran
``make flow-metal``, ``make flow-eco-revision eco-tb`` and the two sign-off
runs side by side (02:31 to 03:13)::

  metal: 2 spares used, 1 loads moved, 5 nets to route
  metal: 0 violations left
  metal: 5 nets routed again, wires of 0 other nets changed by the router
  metal: every cell of the base in place
  eco: 61 cells added, 0 resized, 0 moved; new cells within 2.1 um of their targets
  SIGNOFF FAIL wicklow_icb_metal (not signed off): 27 passed; failed: slack
  SIGNOFF PASS wicklow_icb_eco: 28 passed

=================================  ==============  ==============
Figure                             metal fix       late change
=================================  ==============  ==============
setup at SS (ps)                   +10.7           +10.8
hold, shift, FF (ps)               -1.48 (7)       +0.49
hold, func, FF (ps)                +10.0           +9.9
cells added, removed, resized,     0, 0, 0, 0      61, 0, 0, 0
moved
nets routed again (sign-off)       5               198
frozen check                       pass (base      pass
                                   layers kept)
equivalence                        pass, patched   pass, both
                                   RTL             patches
LVS, DRC, parasitics               pass            pass
drop VDD / VSS (%)                 1.77 / 1.80     1.77 / 1.80
=================================  ==============  ==============

The metal-fix revision misses only the base's hold item, at the same
endpoints, which a metal-only change cannot repair with new cells. The late
change's route moved those paths by 2 ps, enough for a pass with 0.49 ps to
spare. Its worst functional hold at FF is the scan input of its new
``slot_reserve`` flop behind ``spare_53_flop`` (+9.9 ps).

Not checked
-----------

The hold item of the base and the metal-fix revision was not repaired. The
metal-fix and late-change revisions were signed off from a second clone
rather than in release_11's own ``make signoff``, and ``metal-timing`` has
no before-and-after figures from sign-off's parasitics (metal_1 has the
flow's). The hand-off views of the two later revisions were not written.
