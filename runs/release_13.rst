release_13: release 1.2's first make signoff, with the SRAM clocks gated
========================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
848ce02 with an empty HOME, started at 16:46. 848ce02 is the first commit
with the SRAM clock gates, the enables selected by the read bank last
(runs/power_2.rst) and the rebased ``eco/rtl.patch``. Nothing was stopped,
mended or fast-forwarded. The three revisions were built and signed off by
19:00, and the project's checks ran after them.

Verdicts
--------

::

  SIGNOFF FAIL wicklow_icb (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, clocks, constrained
  SIGNOFF FAIL wicklow_icb_metal (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, clocks, constrained
  SIGNOFF FAIL wicklow_icb_eco (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, clocks, constrained

Two causes account for every failed item, and both lie in the tree stage.

The tree builder dropped one sink. One of the tracker's gate clones
(``u_tracker.g_entry[15].u_entry_gate.u_icg_clone_1``) was on ``clk`` before
``clock_tree_synthesis`` and on no net after it, so its three flops
(``first_here``, ``record[4]``, ``record[7]``) had no clock in the final
netlist::

  fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": u_tracker.g_entry[15].u_entry_gate.u_icg_clone_1.CLK
  fail clocks: 3 of 7831 registers' clocks and edges differ from the synthesised netlist: u_tracker.g_entry[15].first_here, ...
  fail final/test=limits: fails from seed1, seed3: BENCH FAIL: cycle 8325: records reached only 238, ...

Every gate-level failure is on the final netlist, and ``structure``,
``crossings``, ``equiv``, ``rtl`` and ``constrained`` name only those three
flops. The stage had no check that every register and gate is still on a
clock after the builder ran. release_12 built its tree from another
placement and lost no sink.

The second cause is clock-pin slew at TT: 73.3 ps at ``spare_01_flop/CLK``,
over the 60 ps limit, on four pins of one leaf. ``clknet_leaf_3_clk_regs``
is driven from (50.1, 48.3) um and also clocks two spare flops and the core
reset flops at the west edge, 49 to 55 um away, just inside the stage's
60 um reach:

=====================================  ===========  ===============
Pin on ``clknet_leaf_3_clk_regs``      slew at TT   distance (um)
=====================================  ===========  ===============
``spare_01_flop/CLK``                  73.3 ps      55
``u_core_reset.stage_n[0]/CLK``        67.8 ps      49
``spare_02_flop/CLK``                  66.6 ps      42
``u_core_reset.stage_n[1]/CLK``        60.5 ps      26
=====================================  ===========  ===============

Fixes: from 1e9d694, after the builder runs, the tree stage joins any sink
that was on a root net and is on none to the nearest leaf of its clock, and
stops if any register or gate is left without a clock. On this placement it
found and joined exactly the one clone. For the slew, three changes were
judged at the timing stage (runs/slew_1.rst), and c41e467 moves a leaf buffer
whose farthest flop is over 40 um away to the centre of its flops.
Release_15 is that commit's ``make signoff`` (runs/release_15.rst).

Figures
-------

Every other check passed on all three revisions. These figures are
sign-off's, with the three flops unclocked, so they count for the record and
not for a release.

======================================  ===============  ===============  ===============
Figure                                  base             metal fix        late change
======================================  ===============  ===============  ===============
power at the workload (mW)              117.59           117.59           117.59
setup at SS / TT / FF (ps)              +10.9 / +114.4   +10.9 / +114.4   +10.5 / +114.9
                                        / +170.7         / +170.7         / +169.5
hold, func and shift, FF / SS (ps)      +10.0 / +10.8    +10.0 / +10.8    +10.0 / +10.8
port window, func, SS (ps)              35.9             35.9             35.9
clock-pin slew at TT (ps)               73.3 (fail)      73.3 (fail)      73.3 (fail)
static drop (%)                         2.12             2.12             2.12
cells added, removed, resized, moved                     0, 0, 0, 0       61, 0, 0, 0
nets routed again (sign-off)                             5                199
======================================  ===============  ===============  ===============

The power goal of 125 mW passed on all three (152.3 mW in release_12). By
``make power-breakdown`` at c7a5611 on the base's sign-off folder, no SRAM
clock edge comes without ``ce`` any more:

============================================  ===========  ===========
Part (mW, typical corner)                     release_12   release_13
============================================  ===========  ===========
SRAM clock pins, edges without ``ce``         34.145       0.000
SRAM clock pins, edges with ``ce``            25.035       25.035
SRAM estimate of the specification            60.500       60.500
SRAM other pins, outputs and leakage          4.029        3.718
clock tree (traced from ``clk``, ``csr_clk``)  11.575       12.104
hold buffers                                  2.079        2.185
registers                                     5.644        5.669
other logic                                   9.332        8.375
total                                         152.339      117.585
============================================  ===========  ===========

With the clocks running and no traffic, ``make idle-power`` read 15.33 mW on
release_13's final database against 74.24 mW on release_12's
(runs/power_1.rst), the per-macro estimate left out of both.

``make hold-buffers`` counted 8,541 hold buffers in the final database
(release_12: 7,112): 3,687 to SRAM data pins (3,076), 60 to SRAM addresses
(95), 1,335 between registers (546), 2,502 from input ports (2,569), 642 to
scan inputs (608) and 313 to several classes (203). The SRAMs sit at the
registers' target, 5.6 ps later against the register mean at FF than
release_12's at the tree stage (runs/power_2.rst), which accounts for part
of the rise on the SRAM data pins. We did not trace the rest.

Project checks
--------------

``check-clocks`` passed (``clk`` register skew 81.1 ps at SS against 100,
every SRAM within 50 ps of its target). Two checks failed on their own
account:

- ``scan-shift`` and ``scan-shift-bad``: the simulation netlist had no model
  of ``ICGx5_ASAP7_75t_SL``, the SRAM gates' cell. The chain trace passed
  (16 chains of 494 flops). The model is added in 088b2ff.
- ``check-clocks-bad``: the SRAM off its target was caught, but on
  estimated parasitics the register skew also read 100.1 ps against the
  100 ps bound, so the case failed for two reasons where it must fail for
  one. The register bound is now lifted for that case alone.

Both were run again at 088b2ff on release_13's databases. ``check-clocks-bad``
then caught all three bad inputs, the SRAM off its target alone. ``scan-shift``
built its netlist and failed on chain 15, which stopped shifting (496 errors,
the first change from the pattern after -80 shifts). That is what the three
unclocked tracker flops would do if they lie on chain 15, but we did not
trace which chain holds them.

The other checks passed, each with its bad input: the feed points,
floorplan and chains, the spare cells, four-state simulation, the SLVT share
(1.74%), compare-original (12 of 12) with both plants, the patches,
``eco-bench`` (22 of 22), ``metal-bench`` (14 of 14), the hand-off views (11
for each revision) and ``check-liberty`` (every model within 1.0 ps at SS,
TT and FF), and the power breakdown, idle power and hold-buffer counts
above.
