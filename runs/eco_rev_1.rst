eco_rev_1: the slot reserve as an ECO on the signoff_1 database
===============================================================

The second revision (``wicklow_icb_eco``) was built on the routed database of
signoff_1 before its fill, the preserved
``/var/cache/wicklow/base1/eco/wicklow_icb.odb``, with the scripts at 27afb9e::

  make flow-eco-revision ECO_BASE_ODB=/var/cache/wicklow/base1/eco/wicklow_icb.odb \
    ECO_SYNTH_NETLIST=build/flow_eco/base1_patched/synth/wicklow_icb.v THREADS=4

The RTL moved on after signoff_1 (the release pick restructure in
``release_scheduler.sv``), so ``make eco-synth`` now patches an RTL that the
base1 database was not built from. For this trial the patch was applied to
``rtl/`` as of c81a683, which is the RTL of signoff_1, and that copy was
synthesized with the flow's script and Liberty into
``build/flow_eco/base1_patched/synth``. Its cell report equals the one that
``make eco-synth`` gave before the restructure (49,070 cells, 7,832 flops).
Once the base is rebuilt from the current RTL, the default
``ECO_SYNTH_NETLIST`` pairs with it again.

What the stage did
------------------

The grant net of each stream was found by structure, as the one net within
two gates of both the stream's ``cr_slot`` register and its count gate enable
and ahead of no other stream's ``cr_slot`` register. On base1 these are the
outputs of the AND3 cells ahead of the credit registers::

  eco: stream 0 grant _30548_, driven by _67665_
  eco: stream 7 grant _31228_, driven by _68443_
  eco: 16 chains of 489 to 490 flops
  eco: slot_reserve$_SDFFE_PN0P_ on clknet_2_3__leaf_csr_clock_regs, chain 15 after u_csr.u_reset_pipe.stage_n\[0\]$_DFF_P_
  eco: 61 cells added, 0 resized, 0 moved; new cells within 4.1 um of their targets
  eco: 196 nets to route again
  eco: 0 violations left

Every new gate reads the QN nets of existing registers, so no inverter was
needed for the register values.

==========================  =====  ===========================================
Group                       Cells  Function
==========================  =====  ===========================================
``slot_reserve`` register   1      SDFHx1 on a free-running csr_clk leaf,
                                   in chain 15
CTRL write                  7      word address 1 with strobe 0, hold mux and
                                   reset
CTRL read-back              4      address 1 ANDed with the bit, ORed into the
                                   D input of ``axil_rdata[0]``
Reserve active              9      ``occupancy > 960`` with the bit, as
                                   ``reserve_idle``, behind four hold buffers
Per stream (8)              40     ``held <= 256``, and the new grant
                                   ``OA21(reserve_idle, held_small, grant)``,
                                   which takes over every load of the old one
==========================  =====  ===========================================

The new cells were legalized with every base cell locked. The 196 nets whose
pins changed lost their wires, and the incremental global route and detailed
route left 0 violations. Fill was placed by ``flow/final.tcl`` (459,148
fillers against the base's 459,366), and the GDS was streamed as for the
base.

The chains were traced on the ECO netlist with the project's tracer::

  python3 scripts/scan_chains.py build/flow_eco/eco/wicklow_icb.v build/flow_eco/eco/chains.txt --chains 16
  SCAN-TRACE PASS: 16 chains of 489 to 490 flops match the chain list

Chain 15 now has 490 flops, so its scan_out is no longer inverted.

Hold at the fast corner
-----------------------

The first pass had no delay on the reserve bit, and sign-off counted 1,162
functional hold misses at FF against the base's 1,154. Our own comparison
of the failing endpoints, base against revision, put the new ones all on
paths from ``slot_reserve``, whose csr_clk leaf is clocked about 130 ps ahead
of the allocator's registers at FF::

  slot_reserve$_SDFFE_PN0P_/CLK   186.8
  eco_reserve_idle/Y              277.9
  eco_grant_2/Y                   303.2
  u_allocator.g_stream[2].held[0]$_SDFF_PN0_/D  323.9, required 339.9, slack -16.0 ps

The stage now puts four BUFx2 between the register and ``eco_reserve_idle``.
With them the same comparison finds no new functional hold miss at FF, and
sign-off counts 1,150.

Sign-off
--------

::

  signoff run signoff/wicklow_icb_eco.toml -j 4 --only lock,frozen,equiv --out build/signoff/eco_try \
    -D base=/var/cache/wicklow/base1/eco/wicklow_icb.odb -D synth=build/flow_eco/base1_patched/synth/wicklow_icb.v

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 54 s
          note: compared only with scan_en = 0, test_mode = 0
  PASS  frozen       7 of 7 items passed, 74 s
          note: clock_tree: frozen.except allows 1 changes
  SIGNOFF PARTIAL wicklow_icb_eco (not signed off): 3 passed

Equivalence proved all 7,832 registers' next states, clocks and resets, 449
outputs and 1,554 macro inputs against the patched synthesis, with scan held
off. The frozen figures were 61 cells added, 0 removed, 0 resized, 0 moved
and 204 nets rerouted. The one clock tree change is the new sink, which
``frozen.except`` lists.

Further runs with the same variables:

=============================================  ================================
Run (``--out``)                                Result
=============================================  ================================
placement, routing, antenna, structure,        pass, antenna N/A (the kit has
crossings, frozen, goals (``eco_layout``)      no antenna rules); goals fails
                                               only for the bench figures that
                                               the run did not measure, and
                                               ``eco_cells_changed`` = 61
                                               against 300 passes
timing (``eco_timing``)                        corners, parasitics, sdc,
                                               constrained, exceptions pass;
                                               slack, clocks and electrical
                                               fail as on signoff_1, see below
lvs (``eco_decks``)                            pass (the kit has no LVS deck:
                                               metal and vias traced to the
                                               cells' pins)
=============================================  ================================

The goal on cells added, resized and moved was also run with its bound set
to 56 in a copy of the configuration, on the first pass's 57 cells, and
failed there as it should (``fail eco_cells_changed: 57 (at most 56)``).

Timing
------

Slow corner, from ``make eco-revision-timing`` with sign-off's SS SPEF for
the base and our own extraction with ``rcx_patterns.rules`` for the revision.
Our extraction of the base gave the same three figures as sign-off's SPEF to
0.1 ps.

=====================================  ==========  ==========
Path                                   base1       eco_rev_1
=====================================  ==========  ==========
Release loop                           -78.8 ps    -79.0 ps
Into the ``cr_slot`` registers         +161.7 ps   +162.0 ps
Grant to the ``cr_slot`` registers     +406.1 ps   +391.8 ps
Grant to the counters (``held[9]``)    +124.0 ps   +132.4 ps
Through any new gate                               +132.4 ps
Worst setup                            -174.1 ps   -174.1 ps
=====================================  ==========  ==========

The grant paths run through the base's own grant drivers, which stay ahead of
the new OA21. The OA21 adds 43 ps, but the AND3 ahead of it now drives one
pin instead of six, so the path to the counters gained 8 ps. No timing repair
was run.

Sign-off's timing group against signoff_1:

=====================  ====================  ====================
Item                   signoff_1             eco_rev_1
=====================  ====================  ====================
setup/func/SS          -174.1 ps, 851        -174.1 ps, 850
output_setup/func/SS   -83.0 ps, 3           -82.4 ps, 3
hold/func/FF           -48.5 ps, 1,154       -48.5 ps, 1,150
hold/shift/SS          -505.0 ps, 381        -505.0 ps, 382
hold/shift/FF          -317.1 ps, 1,445      -317.2 ps, 1,453
slew/func/SS           161 pins              161 pins
port_skew/func/SS/clk  120.4 ps, 805         120.4 ps, 805
=====================  ====================  ====================

In the shift mode the new register's SE misses hold by 23.0 ps at FF, like
its chain neighbour ``u_csr.u_reset_pipe.stage_n[0]`` (23.9 ps in the base),
because the CSR flops are clocked late through ``clock_mux`` in that mode.
Our endpoint comparison at FF, with sign-off's own SPEF of the revision,
found that one new shift endpoint and no other, so the rest of sign-off's
difference at shift FF (seven endpoints) is not explained. SS and TT each
count one endpoint more than the base, which was not traced.

What was not run
----------------

The function group (bench, gate-level simulation, coverage, mutants), rtl,
size, macros, grid, power and the drop analysis were not run on the revision,
nor was the shift simulation (``make scan-shift``), whose target depends on
the base's flow stages. The DRC deck was started (``eco_decks``) and had not
finished when this record was written.
