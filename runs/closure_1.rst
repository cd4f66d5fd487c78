closure_1: the clock distribution, the calibrated estimate and the new grid
===========================================================================

The first closure run took the flow of signoff_1 and changed four things at
once, each for a cause read off signoff_1 (scripts at 790fa3f, RTL 1bd6a24 as
frozen):

- Clock gates are cloned beside their flops before the tree, and the builder
  builds only ``clk`` and the CSR clock, so that a gate's clock pin is one gate
  delay ahead of its flops rather than a whole gated subtree (238 ps).
- The tree is balanced leaf by leaf at the timing stage, SRAM clock buffers
  stand at the macro pin, and the CSR mux's test clock is joined to the tree
  net that matches the CSR subtree (the plan, Clocks and scan).
- Placement and tree repair use the calibrated wire figures
  (runs/calibration.rst), with a setup margin of 10 ps.
- The grid reaches the macro-edge rails and has a denser mesh (runs grid_2).

It ran on build/flow from the power grid on. Its later stages (detailed
route and the post-route round) were run by hand with the same scripts, after
the work tree had moved on to the restructured RTL.

Clock gates and tree
--------------------

The 182 gates became 698 (516 clones, at most 16 flops within 30 um each).
The builder's two trees (gate pins and free flops) met with leaf means from
346.5 to 470.4 ps on the placement estimate. Six balance passes added 440
``BUFx12f`` and left every leaf within 420.1 to 470.4 ps, the late end being
five SRAM leaves above the target (the 95th percentile, 435.0 ps)::

  cts: leaf balance: 440 BUFx12f_ASAP7_75t_L, target 435.0 ps, 0 leaves still early, 5 SRAMs still late
  cts: test clock: mux input on clknet_3_5_1_clk at 220.3 ps, CSR subtree 117.5 ps, wanted 214.2 ps
  [INFO RSZ-0032] Inserted 6610 hold buffers.

The hold repair at the tree stage added 6,610 buffers, against 11,746 on the
stock tree (cts_3).

A variant with up to 32 flops within 60 um a gate (234 clones) gave -249.2 ps
after the tree stage's repair against -217.9 ps, with 6,560 hold buffers, so
the smaller gates were kept.

Timing by stage
---------------

=================  ==========  ===========  ==============  =================
Stage              WNS (ps)    TNS (ns)     worst hold      release loop
=================  ==========  ===========  ==============  =================
placement          -83.6       -10.9        -18.5 (ideal)   -59.8 ps
tree, repaired     -217.9      -78.5        -15.6           -89.9 ps
global route       -120.3      -16.8        -84.6           -59.2 ps
=================  ==========  ===========  ==============  =================

Global route had no overflow (M6 41.6%, M2 36.1%, M7 1.3%).

The worst paths after the tree stage ran into the tracker's clock-gate
enables (``u_tracker.vd_stream_q[1]`` to ``u_tracker.g_entry[22]``'s gate,
25 cells and 280 ps of wire), with each copy of a gate's enable now spread
over its flops. At global route the worst were the bank 3 payload SRAMs'
``ce_in``, launched from the bank 0 next-pointer SRAM clocked at 507.9 ps and
caught at a payload SRAM clocked at 420.0 ps: the SRAM leaves above the
target were left late. The next run therefore balances to the latest leaf.

Detailed route and the post-route round
---------------------------------------

Detailed route ended with no violation. The shift round of the post-route
stage read -73.7 ps of shift-mode hold on extracted parasitics before its
repair (signoff_1: -505 ps, so the test clock of the CSR flops now matches
the core's), and added 7,485 hold buffers. Its detailed route then stopped
with DRT-1231 on a pin of a net it had not touched. The stage was changed to
route every signal net again from the guides when a round changes over 2,000
nets or the router stops so (e63ed51); the run went no further, and its
sign-off was not made.
