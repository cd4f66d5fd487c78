closure_7: what the post-route round sees of the nets it changes
================================================================

The ninth attempt at setup at SS, and the third at the slew items. It works
on release_5's routed database (466530d, detailed route at 0 violations),
where the functional round had turned -91.0 ps before repair into
-268.2 ps at sign-off. Each variant below is one functional round, run with
a copy of ``flow/eco.tcl`` in a working folder at 4 to 8 threads from
release_5's detailed route and its extraction, then routed, extracted by
``flow/extract.tcl`` and timed by ``make routed-timing`` (the flow's own
extraction and OpenSTA at SS, not sign-off). The chosen variant was then
committed (4038ff9, then 286e642) and run through both rounds, the final stage and
sign-off in a working copy that holds release_5's stages up to detailed
route (section Sign-off below).

The flow's timer against sign-off's
-----------------------------------

``make routed-timing`` on release_5's own functional round output, with the
flow's extraction of it, reads -268.8 ps, -14.56 ns and 506 setup endpoints;
sign-off read -268.2 ps on the final database (433 endpoints, 13.9 ns).
So the flow's extraction and timer, and not the round's estimate, are what
to judge a round by.

The cause
---------

The round's log has ``[WARNING EST-0027] no estimated parasitics. Using
wire load models.`` at each repair: with the SPEF read and nothing
estimated, every net that the repair made or changed was timed with no wire
(the kit has no wire load model). Release_5's worst path at sign-off passes
three hold buffers that this round inserted (``hold25909`` to
``hold25911``, none of them in the detailed route's database). Hold repair
places a buffer midway between the driver and the load: ``hold25910``, a
``BUFx2``, sits at x = 213.6 um between ``place10906`` (x = 160.1 um) and
``wire25828`` (x = 284.0 um) and drives 33.6 fF at 224 ps of slew. The
round read -17.2 ps after its repair.

The fix in the round: ``estimate_parasitics -placement`` first, then the
SPEF, so that every net keeps its extraction until the repair changes it,
and a changed or new net is estimated from its placement on the calibrated
wire RC. The estimate and the SPEF must come after the tie cells and the
touched nets, or the repair stops with ``EST-0104 inconsistent parasitics
state`` (first try). With the estimate, setup repair's buffer removal stopped
the incremental global route with ``GRT-0703`` (second try), so the variant
with setup repair runs with ``-skip_buffer_removal``.

A third fault showed only in the whole stage. The first start of the
committed round (4038ff9) in the working copy failed at the stage's check on
constraints: read after the tie cells, the SPEF names the tie net and tie
cells that they replaced (``STA-1650 net _46549_ not found`` in the
functional round, ``STA-1648`` on the functional round's tie cells in the
shift round). The probes had not run that check. 286e642 makes the ties
after the SPEF and the repair, and touches their new nets so that the route
gives them guides; the functional round then read the same 37 slew nets,
139 hold buffers and 1,182 changed nets as b, with no such warning (a run
stopped after placement, since its route is b's).

Variants
--------

Before the round: -91.0 ps, -7.21 ns (509 endpoints by the repair's count).
Routed figures are the flow's extraction; each route reached 0 violations.

===  ======================================  ===============  ====================  =====  =========  ==========  =====
run  round                                   estimate after   routed WNS, TNS,      hold   release    hold        nets
                                             (ps, ns)         endpoints             min    loop (ps)  insertions  routed
                                                                                                      (cells)
===  ======================================  ===============  ====================  =====  =========  ==========  =====
a    estimate, setup repair as before        -95.7, -9.14     -175.7, -19.30, 603   5.6    -162.7     136 (491)   1,685
b    estimate, no setup repair               -90.9, -7.22     -94.9, -5.74, 304     5.2    -78.8      139 (491)   1,182
c    estimate, setup repair by sizing only   -84.1, -3.82     -89.6, -8.07, 358     5.3    -89.6      125 (487)   1,861
d    b with ``-slew_margin 20 -cap_margin``  -92.9, -7.17     -102.7, -7.42, 420    5.2    -71.2      138 (490)   1,323
     ``20`` in repair_design
===  ======================================  ===============  ====================  =====  =========  ==========  =====

The hold repair's count (``RSZ-0032 Inserted N hold buffers``) is of
insertions; each is a chain of ``BUFx2`` cells, counted here by the
``hold*`` cells that the routed result has beyond the detailed route's
6,289.

Two more were stopped before their route: a with ``-setup_margin 20`` in
hold repair was identical to a up to the route (the margin turned no buffer
away), and b with ``repair_design -max_wire_length 80`` inserted 1,707
buffers on 1,688 long wires (``RSZ-0065``: below 103 um the kit's repeaters
add delay), which made 4,506 nets to route again, above the 2,000 at which
the round reroutes every signal net.

In a, setup repair inserted 93 buffers, resized 387 cells and cloned 18; its
worst routed path runs from bank 3's next-pointer SRAM through
``rebuffer26052``, one of its buffers, 120 ps on its own. In c, sizing
alone read 5 ps better on the worst path and 2.3 ns worse in total than b.
Setup repair after the route therefore does not hold up on the routed
result in this round, and the committed round (4038ff9) is b: the estimate,
repair_design, and hold repair to 10 ps, with setup settled before the route.

What limits setup in b is the release loop's wiring, as before the round:
bank 3's next-pointer SRAM ``rd_out[9]`` through ``place15867``
(``BUFx12f``) over 45.8 fF to ``_56150_`` takes 174 ps, and ``place10906``
(``BUFx10``) over 46.2 fF through ``wire25828`` to bank 3's ``wd_in[2]``
takes 161 ps more.

Slew
----

On b's routed result the flow's timer finds 15 pins over 320 ps at SS
(worst ``_56150_/A2``, 368 ps; before the round 37 nets, ``_56150_/A2`` at
391 ps). Each is the load of a two-pin net of 45 to 82 um in the middle of
the die (x 160 to 245 um, y 52 to 72 um), driven by a ``BUFx10`` to
``BUFx12f``: ``_66031_/A`` from ``wire25834``, ``_52084_/B2`` from
``wire25910``, ``_56150_/A2`` from ``place15867``, ``_50663_/A2`` from
``wire25885`` (d's database). repair_design fixed them on its estimate and
the route left them over the limit. A 20% slew and capacitance margin (d)
repaired 105 nets with 101 buffers and still left 15 pins over, the worst
at 477 ps. What is missing is these long nets' layers: they were not given
upper layers by rule (runs/calibration.rst), and a margin on the estimate
does not stand in for that. d is the third recorded attempt at the slew
items (with release_2's round and release_5's).

Sign-off
--------

The committed round (286e642) on release_5's detailed route: ``make
flow-gds THREADS=6`` (both rounds, the final stage and GDS) and ``make
signoff-base SIGNOFF_CORES=4`` in a clone of 286e642 whose build folder held
release_5's stages up to detailed route, 05:38 to 06:48. The functional
round repeated b (139 insertions, 1,182 nets, 0 violations); the shift round
routed 272 nets to 0.

``SIGNOFF FAIL``, 24 checks passed; clocks, electrical and record failed,
slack open. Against release_5 on the same detailed route:

=================  ===============================  ===============================
Item               closure_7 (286e642)              release_5 (466530d)
=================  ===============================  ===============================
setup/func/SS      -94.3 ps, 364 of 17,732          -268.2 ps, 433 endpoints,
                   endpoints, 6.63 ns in all;       13.9 ns
                   bank 3's next-pointer SRAM
                   ``rd_out[9]`` to its own
                   ``wd_in[2]``
setup/func/TT      +31.9 ps, met                    -75.9 ps on 2 endpoints
hold, both modes   met at every corner, worst       shift FF -0.02 ps on
                   +0.8 ps (shift, FF)              ``in_data[138]``
slew, signal       13 pins at SS, 1 at TT, 1 at     21 at SS, 2 at TT, 1 at FF
                   FF, worst ``_56150_/A2``
                   368.5 ps
clock slew, TT     137.5 ps at 8 pins (the tree     136.9 ps at 8 pins
                   is release_5's)
record             setup and cell area differ from  as here
                   release_2's recorded figures
=================  ===============================  ===============================

Power 152.4 mW, drop 1.95%, ``clk`` skew 104.0 ps and port window 72.8 ps
(sign-off's figures), DRC, LVS, routing, gate level and equivalence as
release_5. The flow's timer had read -94.9 ps for b's functional round, so
the round now lands within 1 ps of sign-off, where release_5's round read
-17.2 ps against sign-off's -268.2 ps. The setup miss is the release loop's
wiring, the same -91.0 ps that the detailed route began with. Not a clean
checkout and not a release: the stages up to detailed route are release_5's.
