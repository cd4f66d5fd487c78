release_2: release 1.0 from a clean checkout
============================================

``make SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=7 signoff`` in a clean
clone. The stages through detailed route ran at ea0c77d and the rest at
547be88, whose changes touch only the post-route stage and the make targets
after it, so the earlier stages were up to date by their content stamps. A
first start of the post-route stage at 833e89c, with a 25 ps hold margin in a
shift round ahead of the functional ones, was stopped after that round's
repair had inserted 13,058 hold buffers and still missed the margin
(``RSZ-0064``). The stage was changed to run the functional rounds first
and the shift round last, at 15 ps (0d6a4a3), and started again.

Stages
------

Placement and the tree stage gave the same figures as release_1 to the
tenth of a picosecond. Global route did not (release_1: -29.2 ps after
repair, release loop -9.3 ps), although its inputs were the same.

=====================  ==========  ===========  ==============================
Stage                  WNS (ps)    TNS (ns)     notes
=====================  ==========  ===========  ==============================
placement              -171.5      -15.6        release loop -38.6 ps; 53,901
                                                cells, 0.5% SLVT
tree, repaired         -64.3       -19.1        6,289 hold buffers; leaves
                                                459.5 to 475.9 ps, 883
                                                ``BUFx12f``; release loop
                                                -42.9 ps
global route           -43.9       -0.70        no overflow (M6 39.7%, M2
                                                37.7%); release loop -43.9 ps
detailed route                                  0 violations in 30.5 minutes,
                                                734,419 um of wire
post-route, func       -44.9 to    -1.52 to     extracted before repair, then
                       -7.0        -0.03        its own estimate after; 55
                                                resized, 4 cloned, 2,752 hold
                                                buffers, mostly on scan
                                                inputs; 8,652 nets changed, so
                                                every signal net was routed
                                                again, 0 violations
func, extracted        -58.1       -1.00        1,075 endpoints, read at the
                                                start of the dropped second
                                                round
post-route, shift      hold +4.2                extracted shift-mode hold
                                                before repair; 233 hold
                                                buffers to the 15 ps margin,
                                                651 nets routed again, 0
                                                violations
=====================  ==========  ===========  ==============================

A second functional round (0d6a4a3, 40 ps setup margin) read -58.1 ps on
its extraction of the first round's result, and -5.9 ps on its own estimate
after 691 resized, 54 cloned and 186 hold buffers. Its incremental route
stopped on DRT-1231 (``u_tracker.g_entry[4].number[5]/SI`` without access
point), and the route of every net from the guides then held at 111
violations (32 shorts on M2, 14 cut spacing on V5) from its 35th iteration
to its 44th. It was stopped, and the stage now runs the functional round and
the shift round only (547be88). The functional round's output at 0d6a4a3
came from the same inputs and settings as at 547be88, so its round stamp was
written from the same hash by hand, and the shift round ran on it.

The functional round's own estimate after repair was -7.0 ps, and its
routed result read -58.1 ps on the same extraction: the nets that a round
changes are timed on wire load models until they are routed, and the
estimate is 51 ps kinder than the result. This is the limit of the
post-route rounds as written.

Sign-off
--------

``SIGNOFF FAIL``, 23 checks passed. The checks that failed:

- slack: setup in the functional mode at SS, -57.4 ps on 120 of 17,732
  endpoints (1.23 ns in all). Every other mode and corner passes, hold by
  11.7 ps at worst (shift, FF).
- electrical: 13 slew pins at SS (worst 370 ps at ``_66031_/A``) and 8 at TT
  (323 ps), in both modes. Every one is a load of a ``BUFx2`` that placement
  repair inserted (``place11848``, ``place13048``, ``place12236``, fanout 2
  to 7) on a long net. OpenSTA on the final database with sign-off's SS
  parasitics and no derate gives the same 370.2 ps. The last post-route
  round's ``repair_design`` found 4 slew misses on the flow's own
  extraction; why it did not see these was not read.
- ir, clocks: only the pending rows that nothing failed under any more (the
  drop, the port window).

The worst path is the release loop, from bank 3's next-pointer SRAM to bank
1's::

  0.4963 ^ g_bank[3].u_bank.u_next.u_macro/clk (fakeram7_256x32)
  0.7361 v g_bank[3].u_bank.u_next.u_macro/rd_out[9] (fakeram7_256x32)
  1.3305 v hold26807/Y (BUFx2_ASAP7_75t_L)
  1.3737 v hold26808/Y (BUFx2_ASAP7_75t_L)
  1.4280 v hold26809/Y (BUFx2_ASAP7_75t_L)
  1.4322 v g_bank[1].u_bank.u_next.u_macro/addr_in[7] (fakeram7_256x32)
  1.4291 ^ g_bank[1].u_bank.u_next.u_macro/clk (fakeram7_256x32)
           0.0257 clock reconvergence pessimism
          -0.0574 slack (VIOLATED)

With the 5% derates on about 470 ps of insertion, the capturing clock
arrives 67 ps before the launching one, of which 25.7 ps is given back as
common path. The three hold buffers ahead of ``addr_in`` add 86 ps. They
were put there by the post-route functional round's hold repair, for the
SRAM's hold at the fast corner, while its estimate still showed setup slack
on the path. A shorter common path to the four next-pointer SRAMs, and hold
buffers on the branch to the SRAM alone, are the next changes for this path. They need the tree stage again and were not made.

=====================================  =============  =====================
Figure                                 release_2      release_1 / signoff_1
=====================================  =============  =====================
Setup, func SS                         -57.4 ps       -81.2 / -174 ps
Hold, worst of both modes and corners  +11.7 ps       -2.5 / -505 ps
Port window, clk, SS                   29.5 ps        not read / 120 ps
Static drop, VDD and VSS               1.87%, 2.01%   not read / 7.53%, 4.96%
Power                                  153.0 mW       not read / 147.6 mW
Slew pins at SS                        13             32 / 161
Placed cells                           66,890         not read / 65,145
Hold buffers                           9,274          10,318 / 11,746
=====================================  =============  =====================

Power, the drop and paths through the SRAMs rest on the typical-only SRAM
models, so they are estimates. The hold buffers are 6,289 from the tree
stage, 2,752 from the functional round (mostly on scan inputs, which the
functional mode also times) and 233 from the shift round.

Project checks
--------------

The checks ran after the base's sign-off run, in the order of ``make
signoff``, while the second revision's stage had failed (below):

==============================  =========================================
Check                           Result
==============================  =========================================
check-power-sources             pass, the feed points match the grid
check-floorplan                 pass, 53.0% at the floorplan, core aspect
                                3.92, 959 ports on their edges
check-floorplan-chains, -bad    pass, and the cut chain caught
scan-shift, -bad                failed in the run: Yosys found no model of
                                ``ICGx3_ASAP7_75t_L``, the gate that the
                                tree stage clones. With the model added
                                (2ad882d) both ran again in the same
                                checkout: 16 chains of 489 to 490 flops
                                shift 980 bits each, and the crossed
                                chains were caught
four-state, -bad                pass, no control output unknown in 430
                                cycles, and the missing CSR reset caught
check-vt, -bad                  pass, SLVT 2.64%, and 35.05% caught
check-clocks                    fails: ``csr_clk`` mean 51.2 ps before
                                ``clk``'s at FF against 50 ps (32.2 at SS,
                                41.6 at TT); ``clk`` skew 83.9, 74.1 and
                                69.7 ps passes
check-clocks-bad                pass, ideal clocks and a 1 ps bound caught
compare-original, -bad          pass, 12 of 12 runs against bf88c46, and
                                the planted difference caught
eco-rtl-bad, eco-tb-bad         pass, stale and moved hunks caught
eco-bench                       pass, 21 of 21 runs on the patched RTL
handoff                         the base's 11 views written; the second
                                revision's failed for its missing database
                                (see below)
check-liberty                   base pass at SS, TT and FF, 32 paths each
                                within 0.9 ps; the second revision's
                                failed as handoff
check-liberty-bad               pass, the scaled ``cr_slot[0]`` arc caught
                                (7.9 ps apart)
==============================  =========================================

Second revision
---------------

The ECO stage failed in the run: its search for each stream's grant net
found two nets for stream 0 (``eco: stream 0 has 2 grant candidates``). In
the restructured RTL's netlist the grant is the product of two nets, the
limit compare and the margin terms, which only ever meet in the gates that
read the grant, so gating either factor gates the grant. The search now
takes the first of several nearest candidates when they feed the same gates,
and never a register's output (5a5e386, 84eb5a5, for stream 3, where
``unspent[4]`` stood beside its grant). ``make signoff-eco``, then
``make handoff check-liberty``, ran again in the same checkout:

- 61 cells added (57 for the rule and 4 delay buffers behind the reserve
  bit, for its fast-corner hold), 0 resized, 0 moved,
  196 nets routed again, 0 router violations. The ``slot_reserve`` flop is
  on a CSR clock leaf and in chain 1, after ``u_csr.u_reset_pipe.stage_n[0]``.
- Sign-off of ``wicklow_icb_eco``: ``SIGNOFF FAIL``, 26 passed. Equivalence
  against the patched RTL's synthesis, frozen (ports, clock tree,
  placement, pins, outline), goals (61 of 300 cells), bench, gate level, DRC
  and LVS pass. It fails on the base's own items only: setup at SS -57.4 ps
  on 130 endpoints, and the same 13 and 8 slew pins.

Slack at SS before and after (``make eco-revision-timing``, the base on
sign-off's SS parasitics, the revision on the flow's extraction):

=====================  ===========  ===========
Path                   base (ps)    revision
=====================  ===========  ===========
release loop           -57.4        -57.4
credit path            +184.0       +184.2
grant to credit        +410.5       +384.8
grant to counters      +187.2       +192.4
=====================  ===========  ===========

``make handoff`` then wrote the 11 views of each revision, and ``make
check-liberty`` passed for both at SS, TT and FF: 32 paths a corner within
0.9 ps of the block's own timing (clock to ``eg_hdr[0]`` at SS and TT, to
``axil_rdata[0]`` at FF). The two LEF abstracts have the same size (402.678
by 105.84 um) and the same 959 pins.
