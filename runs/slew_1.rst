slew_1: the west leaf's clock slew, three changes judged at the tree stage
==========================================================================

Release_13 missed the clock-pin slew limit (60 ps at TT) on four pins of
``clknet_leaf_3_clk_regs``, worst 73.3 ps at ``spare_01_flop/CLK``
(runs/release_13.rst). The leaf's buffer sits at (50.1, 48.3) um, and the
builder gave it the core reset flops at the west edge and three spare flops,
up to 82 um away. The timing stage's reach buffers serve flops over 60 um
from their leaf driver, so these stayed on the long wire. We tried three
changes, each on the same restitched database at the flow's timing stage
(``flow/cts.tcl``). The slews below are the stage's own estimate at TT on
placement parasitics, which read release_13's 73.3 ps pin at 212.7 ps, so
they only rank the changes.

=================================  ==========  ==========  ==========  ==========
Timing stage, SS                   release_13  reach 45    reach 45,   wide leaf
                                   (60 um)     below leaf  beside      centred
=================================  ==========  ==========  ==========  ==========
commit                             848ce02     1e9d694     working     c41e467
                                                           copy
leaf balance target (ps)           473.3       548.2       513.2       458.9
balance buffers                    864         1,715       1,335       702
leaves still early                 0           92          9           0
SRAM balance buffers               56          147         81          40
WNS (ps)                           -33.5       -30.3       -80.9       -72.9
release loop (ps)                  -28.4       -30.3       -55.7       -22.4
worst enable (ps)                  -33.5       -23.3       -41.1       -72.9
worst clock slew, TT estimate      212.7       not read    not read    162.5
=================================  ==========  ==========  ==========  ==========

A 45 um reach gave ordinary leaves reach buffers one level below their leaf
buffer. Those flops came out up to 75 ps after the other leaves, the balance
target rose with them, and 92 leaves were still early after ten passes. The
clock report put the port registers at 448.8 to 517.0 ps at SS against a
mean of 502.7 ps, which would break the 50 ps port window. With the reach
buffers moved up beside their leaf buffer, on its input net, the target rose
less, but the long input wires cost the release loop 27 ps. Moving a leaf
buffer whose farthest flop lies over 40 um away to the centre of its flops
(15 leaves) lowered the target and the buffer count and cut the worst
estimated slew by a quarter, but the worst enable fell to -72.9 ps, at bank
0's quarter-0 gate. Release_13 gained 44 ps or more between this stage and
sign-off on its enables, so the centred build may or may not close.

Release_14 was 1e9d694's ``make signoff`` from a clean clone, started at
19:02. At 19:19 it was fast-forwarded to 8debeca, which changes only the
scan-shift cell models, ``check-clocks-bad`` and documents, and at 19:21 it
was stopped in its timing stage once the working copy's run of the same
stage showed the 548.2 ps target. Release_15 is c41e467 from a clean clone,
started at 19:56 (runs/release_15.rst).

Nothing here was routed, and no change was tried on the enables of the
centred build.
