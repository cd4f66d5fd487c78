release_15: release 1.2's make signoff with the dropped-sink guard and the wide leaves centred
=============================================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
c41e467 with an empty HOME, started at 19:55. c41e467 is release_13's
commit with the tree stage's guard against sinks that the builder drops
(1e9d694), the SRAM gates' cell in the scan-shift models and the lifted
register bound in ``check-clocks-bad`` (088b2ff), and the timing stage's
centring of wide leaves (runs/slew_1.rst). Nothing was stopped, mended or
fast-forwarded. The three revisions were signed off by 22:08.

Verdicts
--------

::

  SIGNOFF FAIL wicklow_icb (not signed off): 26 passed; failed: clocks
  SIGNOFF FAIL wicklow_icb_metal (not signed off): 27 passed; failed: clocks
  SIGNOFF FAIL wicklow_icb_eco (not signed off): 27 passed; failed: clocks

The guard worked. The tree stage's database wrote the same report as the
working copy's (target 458.9 ps, 702 balance buffers), every register is
clocked, and ``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``structure``,
``crossings`` and ``constrained`` passed on all three revisions. Only the
clock items fail::

  fail port_skew/func/SS/clk: 0.067752 ns (at most 0.05), cr_slot[4]$_SDFF_PN0_/CLK at 0.3369, mean 0.4047; 20 of 1213 port registers over
  fail slew/func/TT: 60.16 ps (at most 60), spare_01_flop/CLK; 1 of 7905 pins over

The centring cut the worst clock-pin slew at TT from 73.3 ps to 60.2 ps,
0.2 ps over the limit, on a spare flop (two spare pins on the later
revisions). It also moved 18 leaf buffers, and 20 port registers now arrive
more than 50 ps before the mean, the worst ``cr_slot[4]`` by 67.8 ps at SS
(release_13: 35.9 ps). The timing stage balances leaves on placement
estimates, and we have not traced why those 20 came out so early on the
extraction. The port window passed in every earlier release run, so this is
a regression of c41e467 and has had one attempt, not three.

Figures
-------

======================================  ===============  ===============  ===============
Figure                                  base             metal fix        late change
======================================  ===============  ===============  ===============
power at the workload (mW)              116.26           116.26           116.26
setup at SS / TT / FF (ps)              +11.6 / +112.9   +11.4 / +112.9   +11.4 / +113.4
                                        / +164.6         / +164.6         / +164.6
hold, func, FF / TT / SS (ps)           +10.0 / +9.8     +10.0 / +9.7     +10.0 / +10.1
                                        / +10.2          / +10.2          / +10.2
hold, shift, FF / TT (ps)               +9.9 / +10.1     +10.0 / +10.1    +10.0 / +10.1
port window, func, SS (ps)              67.8 (fail)      67.8 (fail)      68.1 (fail)
clock-pin slew at TT (ps)               60.2 (fail)      60.2 (fail)      60.2 (fail)
static drop (%)                         2.38             2.38             2.38
cells added, removed, resized, moved                     0, 0, 0, 0       61, 0, 0, 0
nets routed again (sign-off)                             5                205
======================================  ===============  ===============  ===============

The power goal passed on all three (152.3 mW in release_12, 117.6 mW in
release_13). By ``make power-breakdown`` at 5281a19 on the base's sign-off
folder: no SRAM clock edge without ``ce`` (25.035 mW with it), clock tree
10.864 mW (release_13: 12.104), hold buffers 2.133 mW, registers 5.672 mW,
other logic 8.340 mW, and the specification's 60.5 mW. ``make
hold-buffers`` counted 8,151 (release_13: 8,541; release_12: 7,112): 3,733
to SRAM data pins, 79 to SRAM addresses, 927 between registers, 2,452 from
input ports, 686 to scan inputs and 271 to several classes.

Project checks
--------------

Every project check passed with its bad input except ``check-clocks``:
``scan-shift`` (16 chains of 494 flops shift 988 bits each), four-state,
``check-vt`` (1.72%), ``check-clocks-bad``, compare-original (12 of 12) with
both plants, the patches, ``eco-bench`` (22 of 22), ``metal-bench`` (14 of
14), the hand-off views, ``check-liberty`` on all three revisions and the
power checks (14.09 mW at idle). ``check-clocks`` failed at SS on the same
cause as the port window::

  slow     clk      registers   7661    329.5    440.0    404.7    110.5
  CHECK-CLOCKS FAIL: slow: clk register skew 110.5 ps, over 100 ps
  slow     clk      SRAMs         22    335.8    393.0    376.6     404.7    -68.8
  CHECK-CLOCKS FAIL: slow: SRAM g_bank\[3\].u_bank.g_quarter\[1\].u_payload.u_macro clock pin at 335.8 ps, -68.8 ps from its target 404.7 ps, over 50 ps

At TT the registers spread 70.2 ps and the SRAMs lay within 39.8 ps of
their target. The timing stage had balanced every leaf and every SRAM to
within 15 ps on its placement estimate (target 458.9 ps), so on the
extraction some leaves, among them those of bank 3's quarter-1 and
next-pointer SRAMs and of the 20 early port registers, came out up to 75 ps
early. Release_13, with no leaf moved, spread 81.1 ps. We did not trace
which of the 18 moved leaf buffers caused it.
