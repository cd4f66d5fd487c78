closure_3: the bank SRAM branch set 30 ps early
===============================================

The fifth attempt at setup at SS. Its commit is 26305fd on the branch
``closure`` (closure_2's 5874044 and one change), run at 8 threads in a
working copy whose stages before the tree were release_2's, by their content
stamps. It is not a clean-checkout run, and it has no sign-off result.

The change
----------

In closure_2 the twenty bank SRAMs on their own clock branch shared only the
root with the registers that feed them, and with the SRAMs' 50 ps hold time
the post-route round inserted 6,996 hold buffers, mostly on payload
write-data pins, where its route stalled. ``SRAM_EARLY_PS`` (30 ps) now sets
the branch that much ahead of the leaves' target. Hold into the SRAMs gains
what the register-to-SRAM setup paths lose, and the SRAM-to-register paths,
which start 240 ps into the cycle after the SRAM's clock-to-output, gain
setup. Paths from one bank SRAM to another, the release loop among them, do
not move.

Stages
------

All figures before the post-route round are the flow's; the routed ones are
``make routed-timing`` on the detailed-route database and the functional
round's extraction, as for closure_2 and release_2.

=========================  ========  ========  =================================
Stage                      WNS (ps)  TNS (ns)  notes
=========================  ========  ========  =================================
tree, repaired             -62.9     -1.94     no delay buffers in front of the
                                               branch, pins 415.1 to 423.2 ps
                                               (closure_2: 448.6 to 456.6);
                                               3,239 hold buffers (3,589);
                                               release loop -21.9 ps (-27.8);
                                               hold -38.9 ps
global route               -16.0     -0.021    no overflow (M6 39.6%, M2
                                               37.5%); release loop -16.0 ps;
                                               hold -35.7 ps (closure_2
                                               -79.5)
detailed route                                 0 violations in 51 minutes,
                                               729,754 um
routed, extracted          -28.2     -0.30     32 endpoints; release loop
                                               -16.6 ps; hold -36.8 ps at FF,
                                               188 endpoints below 0 and 2,566
                                               below 15 ps, 144 and 372 of
                                               them SRAM pins
post-route func, repair                        19 buffers on 25 slew nets, 58
                                               resized, 3,340 hold buffers
                                               (closure_2: 6,996; release_2:
                                               2,752); 6,448 nets changed, so
                                               every signal net (57,454) was
                                               routed again from the guides
=========================  ========  ========  =================================

The routed and extracted figures beside the other runs:

=====================  ===========  ===========  ===========
Figure                 release_2    closure_2    closure_3
=====================  ===========  ===========  ===========
WNS (ps)               -44.9        -37.8        -28.2
TNS (ns)               -1.52        -0.36        -0.30
setup endpoints < 0    103          22           32
release loop (ps)      -32.9        -4.2         -16.6
hold WNS at FF (ps)    -36.6        -73.8        -36.8
hold endpoints < 0     297          897          188
hold endpoints < 15    3,154        3,727        2,566
post-route hold bufs   2,752        6,996        3,340
=====================  ===========  ===========  ===========

The early branch gave back hold at the SRAMs (188 endpoints below 0 against
897, and fewer than release_2's 297) and kept most of the setup gain. The
loop lost 12 ps against closure_2 although its two ends moved together;
global route and the router do not repeat exactly between runs, and the
loop's data path was not compared.

Route of the functional round
-----------------------------

The route of every signal net from the guides read 26,857, 4,833, 3,713,
2,297 and 2,227 violations after iterations 0 to 4 (the first 12.5
minutes, the others about 5), and was stopped at 19:27. closure_2's read
29,691, 6,025, 4,262, 2,907 and 2,761, then held at about 2,750. After
iteration 4 the violations were again local to the lower layers: shorts
(374 on M2, 192 on M3, 135 on M4), ``eolKeepOut`` (264, 245, 341) and cut
spacing on V3 and V4. With half of closure_2's hold buffers the route
stalls in the same way, so the hold buffers along the macro edges are not
the whole cause. What differs from release_2, whose post-route round routed
every net from the guides to 0 violations, is the branch's placement
(the bank and side buffers in the channel between the macro rows) and the
round's second ``repair_design``; neither was separated from the other.

Next step
---------

Run the post-route round of closure_3 without the second ``repair_design``
and with the branch's buffers kept out of the channel where the route
stalls, after reading where the violations lie; then sign-off on the routed
result.
