release_16: release 1.2's make signoff with the clock tree guard and the spare reach
===================================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
0b31ee2 with an empty HOME, started at 04:11 on 2026-12-29 and ended at
06:46. 0b31ee2 is release_15's commit with the clock tree guard (every
buffer on a clock net set dont_touch once the tree is balanced) and the
spare flops' reach buffers (runs/clocks_2.rst). Nothing was stopped, mended
or fast-forwarded. The gate-per-SRAM rule of ``check-clocks`` (8922e48) came
after the clone and is not in this run.

Verdicts
--------

::

  SIGNOFF FAIL wicklow_icb (not signed off): 25 passed; failed: grid, ir
  SIGNOFF FAIL wicklow_icb_metal (not signed off): 26 passed; failed: grid, ir
  SIGNOFF FAIL wicklow_icb_eco (not signed off): 26 passed; failed: grid, ir

The clock items that failed release_15 pass on all three revisions: the
port window is 29.3 ps at SS (release_15: 67.8 ps, limit 50) and the worst
clock-pin slew at TT is 50.7 ps (release_15: 60.2 ps, limit 60). The grid
and IR checks fail on one cause::

  fail pins: 1870 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_reach_buffer_117472/VDD, clk_reach_buffer_117472/VSS, clkbuf_regs_0_/VDD, clkbuf_regs_0_/VSS, clkbuf_regs_1_/VDD and 1865 more
  error run: the current of clk_reach_buffer_117472, clkbuf_regs_0_, clkbuf_regs_1_ and 932 more cannot be counted, since their supply pins are on no supply net

Cause
-----

1870 pins are the supplies of the 935 buffers that the guard set
dont_touch. The tree stage's last ``global_connect`` runs before the tree is
built, and ``global_connect`` passes over a dont_touch cell, so the final
stage's ``global_connect`` left the guarded buffers unconnected. Release_15
had no guard and its final stage connected them. The fix (2a287e3) lifts
the flag around the final stage's ``global_connect`` and sets it again; the
final stage then reports ``global_connect over 1757 dont_touch cells`` (the
935 clock buffers and the spare cells).

The fix was run on a copy of release_16's build folder at 2a287e3: only the
final stage ran again (every earlier stage was up to date by content), and
``signoff run signoff/wicklow_icb.toml --only grid,ir`` on its database
gave::

  PASS  grid         7 of 7 items passed, 77 s
  PASS  ir           2 of 2 items passed, 257 s
  drop/VDD: 1.8574 % (at most 3), 13 mV at clk_balance_buffer_41317891 (21.816, 80.73)
  drop/VSS: 2.3177 % (at most 3), 16.2 mV at place14427 (227.61, 32.4)

That run covers the base revision's grid and IR only; the whole sign-off of
the fix is release_17.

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
static drop (%)                         not run (error)  not run (error)  not run (error)
cells added, removed, resized, moved                     0, 0, 0, 0       61, 0, 0, 0
nets routed again (sign-off)                             5                199
======================================  ===============  ===============  ===============

``make power-breakdown`` on the base's sign-off folder: no SRAM clock edge
without ``ce`` (25.035 mW with it), clock tree 10.486 mW (release_15:
10.864), hold buffers 2.104 mW, registers 5.671 mW, other logic 8.358 mW,
and the specification's 60.5 mW; the parts add up to sign-off's 115.872 mW.
``make idle-power``: 13.737 mW. ``make hold-buffers``: 9,160 (release_15:
8,151): 3,782 to SRAM data pins, 70 to SRAM addresses, 1,864 between
registers, 2,497 from input ports, 15 from a port or a register, 595 to
scan inputs, 2 others and 335 to several classes. The rise of about 1,000
is not traced; the hold margin is the same as in release_15.

Project checks
--------------

``signoff-checks: all passed``, each with its bad input. ``check-clocks``
(without the gate-per-SRAM rule) passed at all three corners::

  slow     clk      registers   7661    374.5    442.0    407.5     67.5
  slow     clk      SRAMs         22    372.7    417.3    395.0     407.5    -34.8
  typical  clk      registers   7661    284.7    336.5    309.6     51.7
  fast     clk      registers   7661    233.1    282.6    255.7     49.5

The register skew at SS fell from 110.5 ps (release_15) to 67.5 ps, and the
worst SRAM lies 34.8 ps before its target (release_15: 68.8 ps). Scan-shift
passed on 16 chains of 494 flops, ``check-vt`` read 1.77% SLVT,
``check-liberty`` passed on all three revisions, ``eco-bench`` 22 of 22 and
``metal-bench`` 14 of 14.
