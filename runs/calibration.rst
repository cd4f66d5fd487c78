calibration: placement estimate against sign-off's extraction
===============================================================

On signoff_1 the tree stage saw -23 ps and global route -285 ps on the same
database (groute_3), and sign-off's extracted timing ended at -174 ps. So
placement and tree repair had worked on delays far kinder than the routed
ones. We took the routed signoff_1 database, timed it at the slow corner with
sign-off's own SS parasitics, and timed the same database again with the
placement estimate under several wire settings. The comparison covers the
worst path to each of the 60 worst setup endpoints, plus the release loop
(next-pointer SRAM read to a bank address).

The platform's figures (setRC.tcl) give signal wires 0.0323 kohm/um and
0.173 fF/um, and clock wires 0.0514 kohm/um and 0.145 fF/um. The flow had
already replaced the clock figure with M5's (``set_wire_rc -clock -layer
M5``). Routed signal nets carry vias (17.2 ohm a cut on V1 to V3) and
detours that a per-um figure on Steiner length leaves out, so the
resistance is the one to raise.

Slack difference, estimate less extracted, over the 60 endpoints (positive
means the estimate is kinder):

=========================  =======  =======  =======  =======  =============
Signal wire setting        mean     median   10%      90%      release loop
=========================  =======  =======  =======  =======  =============
platform (r 1.0, c 1.0)    +74.8    +71.4    -0.5     +133.8   +6.3 ps
r x1.5, c x1.15            +42.3    +35.4    -4.7     +91.2    -101.0 ps
r x1.6, c x1.25            +26.5    +31.4    -7.4     +77.9    -148.8 ps
**r x1.75, c x1.2**        +24.2    +30.4    -7.1     +71.8    -160.9 ps
r x1.75, c x1.3            +11.9    +12.1    -36.6    +64.0    -192.1 ps
r x2.0, c x1.25            +3.1     +2.0     -59.7    +53.0    -223.7 ps
=========================  =======  =======  =======  =======  =============

The release loop is -78.8 ps extracted. Its long nets run on M6 and M7 in
the routed database, so a higher per-um resistance makes the estimate
pessimistic there while it is still kind on the short paths. We took
r x1.75 and c x1.2 (0.0566 kohm/um, 0.208 fF/um): the median gap falls from
71 ps to 30 ps, and the release loop is overstated, which makes placement
work harder on the block's main risk rather than less. The flow keeps a
setup margin of 10 ps on top.

For the clock, the arrival at every one of the 7,625 register and SRAM clock
pins was compared the same way:

=========================  ==============  ===========
Clock wire setting         mean gap        std
=========================  ==============  ===========
M5 (0.0193, 0.172)         -34.4 ps        18.7 ps
**M5 x1.15**               -13.0 ps        19.6 ps
M5 x1.3                    +25.7 ps        19.9 ps
=========================  ==============  ===========

The flow now uses M5 x1.15 (0.0222 kohm/um, 0.197 fF/um). The spread of
about 20 ps from pin to pin is what the tree's leaf balance can't see before
routing.

The long nets named in the review (the 256-bit read mux, ingress to egress,
the bank select) were not given layers by rule in this pass. The estimate
charges them the same per-um figures, which the release loop row shows to be
pessimistic for them.

Settings: ``SIGNAL_WIRE_R``, ``SIGNAL_WIRE_C``, ``CLOCK_WIRE_R`` and
``CLOCK_WIRE_C`` in flow/flow.mk, used by ``load_parasitics`` in
flow/common.tcl. The before-and-after of the closure run's own paths is in
its record.
