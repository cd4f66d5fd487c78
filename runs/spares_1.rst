spares_1: spare cells in the base
=================================

The spare stage (``flow/spares.tcl``) was written for release 1.1 and run on
release_8's global placement database, whose stamp the release 1.1 runs share
(synthesis to global placement are unchanged). Its islands, counts and
utilization are derived in the plan (Spare cells). This record gives how the
stage came to its present form and what it did to the tree.

First form and the review
-------------------------

The first form took the CSR region by register name (``u_csr.*``), gave each
island two extra gates, and set the combinational spares ``dont_touch``
before ``global_connect``. It built 64 islands of 816 cells, 4 of them in the
CSR block. The as-built review (design review, V2 and V4) found that
``global_connect`` passes over ``dont_touch`` cells, which left 752 spares
with no supply, and that the name pattern found 87 of the 228 registers on
``csr_clk``. The stage now connects the supplies first and takes the CSR
registers by their clock (behind ``clock_mux``), and each island has one
extra gate:

===============================  ================  =============
Figure                           first form        as released
===============================  ================  =============
CSR region registers             87                228
islands (grid, credit, CSR)      64 (52/8/4)       73 (50/8/15)
spare cells                      816               895
area (um2)                       95.8              104.5
spares with no supply            752               0
utilization, taps left out       53.2 (computed)   53.3
===============================  ================  =============

The log of the stage as released::

  spares: region csr, 228 registers, box (358.5 33.2) to (398.7 53.5) um
  spares: region credit, 158 registers, box (344.0 19.5) to (383.1 33.8) um
  spares: 73 islands, 50 on the grid at 20.0 um
  spares: 895 cells in 73 islands, 104.5 um2

``make check-floorplan`` on the spare stage's database reads 53.3%
(``ok: floorplan utilization 53.3%``), against 53.0% on the global placement
database.

The spare list
--------------

The stage writes the list of spares with their places and regions
(``build/flow/spares/spares.txt``) and the counts (``counts.txt``). Each
flop's leaf and chain exist only once the tree is built and the chains are
stitched again, so ``make check-spares`` writes the full list from the layout
(``build/checks/spares/spares.txt``). On release_10's CTS database, the island
that the metal fix uses, and the counts::

  instance              cell                    x_um     y_um  region  clock leaf                                 chain
  spare_72_tie          TIELOx1_ASAP7_75t_L  395.793   50.085  csr     -                                          -
  spare_72_inverter_0   INVx1_ASAP7_75t_L    393.633   50.085  csr     -                                          -
  spare_72_nand_1       NAND2x1_ASAP7_75t_L  394.092   49.815  csr     -                                          -
  spare_72_nor_2        NOR2x1_ASAP7_75t_L   395.550   50.085  csr     -                                          -
  spare_72_aoi_3        AOI21x1_ASAP7_75t_L  394.686   49.545  csr     -                                          -
  spare_72_oai_4        OAI21x1_ASAP7_75t_L  394.686   50.625  csr     -                                          -
  spare_72_ao_5         AO22x1_ASAP7_75t_L   394.497   49.815  csr     -                                          -
  spare_72_xor_6        XOR2x1_ASAP7_75t_L   394.578   50.355  csr     -                                          -
  spare_72_buffer_7     BUFx2_ASAP7_75t_L    394.659   51.165  csr     -                                          -
  spare_72_nor_8        NOR2x1_ASAP7_75t_L   394.308   49.545  csr     -                                          -
  spare_72_buffer_9     BUFx2_ASAP7_75t_L    395.307   49.545  csr     -                                          -
  spare_72_buffer_10    BUFx2_ASAP7_75t_L    395.037   49.545  csr     -                                          -
  spare_72_buffer_11    BUFx2_ASAP7_75t_L    394.335   50.625  csr     -                                          -
  spare_72_buffer_12    BUFx2_ASAP7_75t_L    394.713   49.005  csr     -                                          -
  spare_72_flop         SDFHx1_ASAP7_75t_L   394.713   50.085  csr     clknet_2_2__leaf_csr_clock_regs (csr_clk)  4

  AO22x1 102, AOI21x1 73, BUFx2 170, INVx1 79, NAND2x1 95, NOR2x1 84,
  OAI21x1 73, SDFHx1 73, TIELOx1 73, XOR2x1 73; total 895
  islands 73, 104.5 um2, 0.26% of the core

The 73 spare flops lie on 10 of the 16 chains (16 on chain 4, which runs
through the CSR block), and every chain holds 494 flops.

Spare flops and the tree
------------------------

In release_9's second start (stopped in global route), the spare flops were
on their region's clock while the tree was built. The builder gave far spares leaves of their own, and the
timing stage's leaf balance took its target from the latest leaf:

==========================  =========  ===============  ===============
Tree stage                  release_8  spares on clock  spares joined
                                       (second start)   after the tree
                                                        (third start)
==========================  =========  ===============  ===============
leaves                      197        206              200
balance target (ps)         474.4      528.3            536.9
balance buffers             883        1,575            1,633
leaves still early          0          14               26
setup after repair (ps)     -64.3      -86.8            -45.9
hold after repair (ps)      -4.1       -26.2            -7.8
release loop (ps)           -42.9      -86.8            -41.7
==========================  =========  ===============  ===============

On that start's restitch database, the four spares of islands 03, 04,
13 and 14 sat two to a leaf and arrived 950 to 970 ps at the placement
estimate, against 830 ps for the latest other flop. The tree stage now takes
the spare flops off their clock and joins each to the leaf of its region's
clock that has the nearest flop (``flow/cts_tree.tcl``). That did not bring
the target back. The timing stage gives any flop beyond 60 um of its leaf
driver a reach buffer of its own. Six spares sit over 60 um from the driver
of the leaf that they joined, which is chosen by its nearest flop, and four
of them are over 60 um from every leaf driver of ``clk`` (spare_69 80 um,
spare_04 73 um, spare_00 67 um and spare_68 60 um, in the west column and the
north-east corner, where no other flop is). Their reach-buffer leaves set the
target at 536.9 ps (a probe of the timing stage's first balance pass)::

  probe: net17729 536.9 ps driver clk_reach_buffer_217730 sinks 2: spare_01_flop spare_00_flop
  probe: net17730 536.5 ps driver clk_reach_buffer_317731 sinks 2: spare_03_flop spare_04_flop
  probe: net17731 487.2 ps driver clk_reach_buffer_417732 sinks 2: spare_69_flop spare_68_flop

The third form leaves spare-only leaves out of the target
(``flow/cts.tcl``, b65c4a0). They are still balanced when early, but they no
longer pull every other leaf up to them. A probe ran the CTS and global
route stages with it from release_10's restitch database (``make
flow-groute`` at 8 threads in a copy of that build):

==============================  =========  ==============  =============
Stage report                    release_8  release_10      target from
                                           (second form)   functional
                                                           leaves
==============================  =========  ==============  =============
balance target (ps)             474.4      536.9           470.4
balance buffers                 883        1,633           830
leaves still early              0          26              0
CTS setup after repair (ps)     -64.3      -51.1           -60.8
CTS hold after repair (ps)      -4.1       -14.4           -5.1
CTS release loop (ps)           -42.9      -42.4           -27.0
``clk`` mean at the registers   360.8      408.7           357.7
global route setup (ps)         0.0        0.0             0.0
global route hold (ps)          -25.5      -43.0           -36.7
global route release loop (ps)  +56.1      +67.7           +62.6
==============================  =========  ==============  =============

The spare-only leaves now arrive up to 66 ps after the target (536.9 against
470.4 ps at the placement estimate). Their flops have no functional path
until a fix takes one into use, but ``make check-clocks`` counts them in the
``clk`` spread, which was 60.5 ps in release_8 against its 100 ps bound, so
it has to be read on the final layout. Joining far spares one level up the
tree, as the SRAM clock pins are, was not tried.

Not checked
-----------

The spare mix has not been tried against a set of fixes other than E5. The
stage leaves the islands' gates where the legalizer puts them around the grid
point, so an island can spread over a few rows.
