release_17: release 1.2's make signoff with the guarded clock buffers connected
================================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
2a287e3 with an empty HOME, started at 14:31 on 2026-12-29 and ended at
17:09. 2a287e3 is release_16's commit (0b31ee2) with the gate-per-SRAM rule
of ``check-clocks`` and its bad case (8922e48) and the final stage's
``global_connect`` over the dont_touch cells (runs/release_16.rst). Nothing
was stopped, mended or fast-forwarded.

Every stage up to and including the post-route rounds wrote the same
results as release_16: the timing stage's report and its database, and the
global-route, detailed-route and post-route databases, are byte for byte
the same (compared with ``cmp``), and so are the sign-off figures below,
apart from the grid and the static drop, which release_16 could not
measure.

Verdicts
--------

::

  SIGNOFF PASS wicklow_icb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wicklow_icb_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wicklow_icb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because a clean clone has no locked limits
beside it to compare with; ``antenna`` because the kit has no antenna
rules; ``frozen`` on the base because its configuration freezes nothing.
``record`` wrote the figures to ``runs/signoff.csv``.

Figures
-------

Every figure is from the sign-off reports of this run.

======================================  ===============  ===============  ===============
Figure                                  base             metal fix        late change
======================================  ===============  ===============  ===============
power at the workload (mW)              115.87           115.87           115.87
setup at SS / TT / FF (ps)              +12.0 / +119.8   +12.0 / +119.8   +12.0 / +119.7
                                        / +173.2         / +173.2         / +172.2
hold, func, SS / TT / FF (ps)           +11.3 / +10.9    +11.3 / +10.9    +11.3 / +10.9
                                        / +10.0          / +10.0          / +10.0
hold, shift, FF (ps)                    +8.5             +8.5             +8.5
port window, func, SS (ps)              29.3             29.3             29.3
clock-pin slew at TT (ps)               50.7             50.7             49.8
static drop, VDD / VSS (%)              1.86 / 2.32      1.86 / 2.32      1.86 / 2.32
cells added, removed, resized, moved                     0, 0, 0, 0       61, 0, 0, 0
nets routed again (sign-off)                             5                199
======================================  ===============  ===============  ===============

The worst setup path at SS runs from ``u_containment.ready_q[1]`` to the
header SRAM's ``addr_in[1]``; the worst hold is a shift path at FF. Both
mutant survivors are the ones listed before (``rtl/free_pick.sv:197`` and
``rtl/slot_allocator.sv:105``). Power and every path through an SRAM rest
on the typical-only SRAM views, so they are estimates.

Project checks
--------------

``signoff-checks: all passed``: every project check passed and each
``-bad`` target caught its bad input. ``check-clocks`` now also holds each
SRAM to a gate of its own (design review G5)::

  slow     clk      registers   7661    374.5    442.0    407.5     67.5
  slow     clk      SRAMs         22    372.7    417.3    395.0     407.5    -34.8
  slow: 22 of 22 SRAM clock pins on a clock gate of their own
  typical  clk      registers   7661    284.7    336.5    309.6     51.7
  typical  clk      SRAMs         22    286.9    315.8    304.1     309.6    -22.7
  fast     clk      registers   7661    233.1    282.6    255.7     49.5
  fast     clk      SRAMs         22    238.6    267.9    255.5     255.7    -17.2
  CHECK-CLOCKS PASS: clk and csr_clk within the bounds at slow, typical and fast
  check-clocks-bad: the ideal clocks, the 1 ps skew bound, the SRAM clock pin off its target and two SRAMs on one gate were caught

The others: ``check-power-sources``; ``check-floorplan-chains-bad`` (the cut
chain caught); ``check-spares`` on the base and the metal fix, with the
resized, freed and unpowered spare and the gated spare flop caught;
``scan-shift`` (16 chains of 494 flops shift 988 bits each) and its crossed
chains caught; ``four-state`` (430 cycles after reset) and its unknown
outputs caught; ``check-vt`` 1.77% SLVT, 33.58% caught; ``compare-original``
12 of 12 against the original RTL, both planted differences caught; the
stale and moved patches caught; ``eco-bench`` 22 of 22; ``metal-bench`` 14
of 14, with ``reset_write`` failing on the base RTL as it must; 11 hand-off
views for each revision; ``check-liberty`` within 0.7 ps at SS, TT and FF on
all three revisions, the scaled arc caught.

Power and hold buffers
----------------------

``make power-breakdown`` on the base's sign-off folder: no SRAM clock edge
without ``ce`` (25.035 mW with it), clock tree 10.486 mW, hold buffers
2.104 mW, registers 5.671 mW, other logic 8.358 mW and the specification's
60.5 mW of SRAM estimate, adding up to sign-off's 115.872 mW (release_12:
152.3 mW). ``make idle-power``: 13.737 mW with every enable held low, of
which the SRAMs' Liberty leakage is 2.836 mW (release_12: 74.2 mW, which
had no gates). ``make hold-buffers``: 9,160 (release_12: 7,112; release_15:
8,151): 3,782 to SRAM data pins, 70 to SRAM addresses, 1,864 between
registers, 2,497 from input ports, 15 from a port or a register, 595 to
scan inputs, 2 others and 335 to several classes. The buffers between
registers doubled from release_15 (927) with the clock tree guard; the
cause was not traced.

SRAM arrivals against release 1.1
---------------------------------

``check-clocks``'s per-SRAM arrivals on this run's sign-off extraction,
against those of release_12 (release 1.1) from the same script on its
sign-off extraction:

======================  ================  ==========================================
Corner                  mean change (ps)  SRAMs later than in release 1.1
======================  ================  ==========================================
SS                      -29.9             none
TT                      -20.1             descriptor +0.3 ps
FF                      -14.6             bank 1 quarter 1 +4.5, bank 1 next pointer
                                          +5.4, header +5.9, descriptor +6.6 ps
======================  ================  ==========================================

The plan asks that no SRAM clock pin be later than in release 1.1 (design
review P3), so this is a miss at TT and FF. The four are the SRAMs that
release 1.1 clocked earliest (402.3 to 405.5 ps at SS, against a mean of
424.9 ps). Here each is tapped straight on ``clknet_3_3_0_clk_regs`` with
no balance buffer and ends 9.0 to 10.0 ps earlier than in release 1.1 at
SS. Their branch, a level-3 tree net, the SLVT gate and its wire, takes
0.674 to 0.678 of its SS delay at FF, against 0.645 to 0.647 for the same
SRAMs in release 1.1, so the SS gain turns into a loss at FF. Meeting the
plan needs an SRAM target that allows for that scaling, about 15 ps
earlier at SS for those four. A cap at FF on the timing stage's placement
estimate was tried after this run and did not converge (runs/p3_1.rst).
