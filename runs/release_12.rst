release_12: release 1.1's make signoff with the port delays timed as sign-off times them
========================================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
e7eec2b with an empty HOME, started at 04:17 and finished at 07:14. e7eec2b
is release_11's flow with 783a769 (the post-route sessions read the SPEF
before the SDC, and the shift round times the fast corner alone,
runs/hold_1.rst) and an empty pending list. Nothing was stopped, mended or
fast-forwarded: the three revisions were built and signed off, their
hand-off views written and every project check run by the one command.

Stages
------

Synthesis through detailed route wrote the same databases as release_11,
byte for byte (synthesis netlist ``e2fc6da82f80``, restitch ``44ce4b786c7f``,
CTS ``baf7a64a46b9``, global route ``b1fc7f36276f``, detailed route
``0ec69dc304cf``), so the stage figures up to the route are release_11's. A
third detailed route from the same global route database wrote
``0ec69dc304cf`` again (runs/repeat_1.rst). The post-route rounds differ
from release_11's by design:

=================================  ==========  ==========
Post-route round                   release_11  release_12
=================================  ==========  ==========
first round, worst hold (ps)       -38.8       -35.3
first round, hold endpoints        623         602
first round, hold buffers          70          65
first round, nets to route         2,251       2,211
first round, route from guides     7 it.       10 it.
second round, worst hold (ps)      -14.7       -10.5
second round, hold buffers         38          92
second round, nets to route        410         391
shift round, corners               slow, fast  fast
shift round, worst hold (ps)       -2.6        -8.2
shift round, hold buffers          42          89
shift round, nets to route         291         385
threshold swaps to SLVT            81          194
after the swaps, setup (ps)        +14.1       +12.4
after the swaps, hold (ps)         +10.0       +10.0
=================================  ==========  ==========

Each round routed to 0 violations. The times: detailed route done at 05:03,
first round 05:32, second 05:48, shift round 06:00, the base's GDS at 06:02,
the metal fix's at 06:13, the late change's at 06:25, the three sign-off
runs side by side from 06:25 to 06:46, and the project's checks after them.

Sign-off
--------

::

  SIGNOFF PASS wicklow_icb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wicklow_icb_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wicklow_icb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because a clone has no locked copy beside it to
compare with; ``record`` wrote the figures to ``runs/signoff.csv`` (14 for
the base, 15 for each later revision), which is committed from this run.

======================================  ===============  ===============  ===============  ===============
Figure                                  release_11       base             metal fix        late change
                                        base
======================================  ===============  ===============  ===============  ===============
setup at SS (ps)                        +10.7            +11.1            +11.1            +11.1
setup at TT (ps)                        +117.8           +115.9           +115.9           +115.7
setup at FF (ps)                        +170.1           +167.7           +167.7           +167.7
hold, func, FF (ps)                     +10.0            +10.0            +10.0            +9.4
hold, func, TT / SS (ps)                +12.8 / +17.0    +13.6 / +17.9    +13.6 / +17.9    +13.6 / +17.9
hold, shift, FF (ps)                    -1.47            +9.0             +9.0             +9.4
hold, shift, TT / SS (ps)               +8.1 / +17.0     +11.5 / +17.9    +11.5 / +17.9    +12.6 / +17.9
port window at SS (ps)                  27.4             27.1             27.1             27.1
clock-pin slew at TT (ps)               51.6             52.0             52.0             52.0
drop VDD / VSS (%)                      1.77 / 1.80      1.77 / 1.81      1.77 / 1.81      1.77 / 1.81
power (mW)                              152.3            152.3            152.3            152.3
cell area (um2)                         8,319.4          8,320.7          8,320.7          8,327.1
cells added, removed, resized, moved                                      0, 0, 0, 0       61, 0, 0, 0
nets routed again (sign-off)                                              5                202
DRC, LVS, routing, equivalence          pass             pass             pass             pass
======================================  ===============  ===============  ===============  ===============

The worst shift-mode hold at FF on the base is now an internal path
(``u_containment.log_free_level_q[0]`` to ``log_free[1]``), no longer a
port. ``make routed-timing`` on the base's final database with sign-off's
SS extraction read setup +12.4 ps, hold +10.0 ps, no hold endpoint below
10 ps of any kind, and the release loop at +45.5 ps (release_11 +44.1 ps).

The metal fix used island spare_72's inverter and NAND2, 7.9 um from
``write_pending``'s one load, and routed 5 nets, with the wires of no other
net changed and every base cell in place. Sign-off's frozen check passed
with ``base_layers``, ports, pins, pin order, outline and clock tree kept,
and ``metal_cells_changed`` = 0. ``make metal-timing`` on sign-off's
parasitics (functional constraints):

=================================  ==============  ==============
Path                               base            metal fix
=================================  ==============  ==============
from ``write_pending``, hold FF    +13.4 ps        +17.7 ps
through the fix, hold FF                           +67.7 ps
from ``write_pending``, setup SS   +1,564.0 ps     +1,513.9 ps
through the fix, setup SS                          +417.6 ps
design, hold FF                    +10.0 ps        +10.0 ps
design, setup SS                   +11.1 ps        +11.1 ps
=================================  ==============  ==============

The late change added 61 cells within 2.1 um of their targets and routed
196 nets in its stage (sign-off counts 202 nets with changed wires), with
``slot_reserve`` on a CSR leaf and chain 4 after ``spare_53_flop``.

Project checks
--------------

Every project check ran after the three sign-off runs, each with its bad
input, and ``signoff-checks: all passed``:

=====================================  ======================================
Check                                  Result
=====================================  ======================================
check-power-sources                    pass, the feed points match the grid
check-floorplan                        pass, 53.3% with the spares
check-floorplan-chains, -bad           pass, 16 chains of 494; the cut chain
                                       caught
check-spares, -bad                     pass, 895 spares, 0 in use, chains of
                                       494; the resized, freed and unpowered
                                       spare and the gated spare flop caught
check-spares-metal                     pass, 895 spares, 2 in use
scan-shift, -bad                       pass, 16 chains of 494 flops shift
                                       988 bits each; crossed chains caught
four-state, -bad                       pass, 430 cycles after reset; the
                                       unknown outputs caught
check-vt, -bad                         pass, SLVT 2.35%; 34.42% caught
check-clocks, -bad                     pass: ``clk`` skew 50.7 / 41.3 /
                                       44.8 ps at SS / TT / FF against 100,
                                       ``csr_clk`` mean +1.6 / -9.2 / -19.6 ps
                                       from ``clk``'s against 50; the ideal
                                       clocks and the 1 ps bound caught
compare-original, -bad                 pass, 12 of 12; the planted difference
                                       caught
eco-rtl-bad, eco-tb-bad                the stale and moved patches caught
eco-bench                              22 of 22
metal-bench, metal-bench-bad           14 of 14; ``reset_write`` fails on
                                       the base RTL with 16 writes taking
                                       effect at the reset edge
metal-timing                           written (above)
handoff                                11 views for each of the three
                                       revisions
check-liberty, -bad                    pass for the three revisions at SS,
                                       TT and FF, 32 paths each within
                                       0.8 ps; the scaled arc caught (7.4 ps)
=====================================  ======================================

Not checked
-----------

A second build from release_12's global route database repeated its
detailed route and post-route rounds byte for byte (runs/repeat_1.rst); fill
and the two later revisions' stages were not run twice. The hold margins stay near the rounds' 10 ps: +9.0 ps on the base
in the shift mode at FF, where the routes after the repair took about 1 ps.
