cts_2: the builder's own balanced tree and chains along its leaves
===================================================================

cts_1 built the tree below a hand-placed trunk and named every gated net in
``-clk_nets``. The builder then made one tree for the clock gates and another
for the free registers, and did not balance them against each other: the free
registers were clocked about 140 ps before the gated ones, the clock-gate
enables lost the gated branch's 238 ps, and hold repair put 11,819 buffers
into the paths between the two, most of them on scan inputs.

For this run (flow at 0c8ed0c, placed database of place_6, RTL 1bd6a24) the
tree stage takes the SRAM clock pins off as before and then runs
``clock_tree_synthesis`` from the ``clk`` pin with no net list, so the builder
finds the gated nets itself and balances them against the free registers::

  [INFO CTS-0011]  Clock net "clk" for macros has 171 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1468 sinks.
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 98 delay buffers

The root wire runs from the west pin to the root buffer at the centre of the
die (x = 217 um) with one repeater on the way (x = 112 um), and the free
registers' tree branches off at that repeater through the builder's delay
buffers. A new stage, ``flow/scan_restitch.tcl``, then stitches the chains
again along the tree, leaf by leaf, before timing repair::

  restitch: 7831 scan flops on 728 clock leaves
  restitch: 726 steps between clock leaves
  restitch: 4 buffers removed from the old scan paths
  restitch: 7831 flops in 16 chains of 489 to 490

Inside a leaf the flops see the same clock edge within a few picoseconds, so
only the 726 steps from one leaf to the next can need hold buffers.

=========================  ==========  ==========
Figure (SS, setup; FF, hold)  cts_1c      cts_2
=========================  ==========  ==========
Setup WNS before repair    -238.7 ps   -213.6 ps
Setup WNS after repair     -72.6 ps    -20.9 ps
Setup TNS after repair     -2814 ps    -73.6 ps
Hold after repair          -4.2 ps     +1.8 ps
Hold buffers               11,819      6,654
Release loop               +6.0 ps     +1.1 ps
Utilization                56%         56%
=========================  ==========  ==========

The port registers at each corner (``make -f flow/flow.mk flow-clock-report``,
placement parasitics) are:

=======  ========  =====  ========  ========  =========  ========
Corner   Clock     Flops  Min (ps)  Max (ps)  Mean (ps)  Spread
=======  ========  =====  ========  ========  =========  ========
SS       clk       1205   383.3     486.7     390.2      103.4
SS       csr_clk   77     347.9     414.4     403.6      66.4
TT       clk       1205   291.6     380.5     298.5      89.0
TT       csr_clk   77     255.5     303.5     295.6      48.0
FF       clk       1205   240.1     322.3     248.0      82.2
FF       csr_clk   77     201.4     238.9     232.5      37.6
=======  ========  =====  ========  ========  =========  ========

The mean is now close to the minimum, so most port registers lie in the
window of 50 ps about it and a few late ones do not. The worst clock-pin slew
at TT is 109.2 ps (limit 60 ps), at ``header_push_data[115]``. The 128
``header_push_data`` flops behind ``u_writer.header_clk`` are spread from
x = 5 um to x = 171 um, and the builder clustered them by buffer load, so one
leaf buffer at x = 82 um drives 16 flops up to 77 um away. A run with
``-sink_clustering_size 16 -sink_clustering_max_diameter 40`` left that net's
tree as it was. Both misses are open.
