Wicklow-ICB design review
=========================

The architecture was reviewed before design work (findings R1 to R13), and the
plan was reviewed again against the requirements (cases P1 to P7). Every
finding below is fixed in the specification or the plan. Bench runs are runs of
the top-level testbench (``+test=NAME``), and ``make model`` runs the Murphi
models ``model/icb_messages.m`` and ``model/release_pipeline.m``. Every bench
run named here passes on the RTL with the fix of P7, and every model check
passes in ``make model``. Flow runs and checks that are not written or do not
pass yet say so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With egress held, the only free slots are in the bank being read, and an
       arriving flit has no bank to go to.
     - serious
     - The write takes that bank and the release skips its read for the
       cycle, using registered per-bank flags.
     - ``+test=limits`` and ``+test=one_bank`` reach the case at the pins, and
       the second revision's reserve runs reach it under load. Those runs
       showed that the skip, when the TLP is in flight and the egress is
       moving, leaves ``eg_valid`` low inside the TLP. The specification had
       promised one flit per cycle there. It now allows that pause, only
       while 768 or more slots are in use and within 8 cycles of a flit, and
       the bench checks both bounds. A write park that keeps the TLP whole
       was built and passed the bench, but it adds 2,234 flops (55,599 cells
       against 48,845 in synthesis), so it was not taken
   * - R2
     - Back-to-back one-flit TLPs need a header and a descriptor access every
       cycle on single-port macros, and the writes overflow.
     - serious
     - Four-entry write queues, forwarded to reads. A full queue takes the
       macro and the next TLP start waits, so one-flit TLPs leave at a rate of
       at least one every two cycles.
     - ``+test=short``
   * - R3
     - The scheduler's copy of a tail descriptor misses the next-TLP field
       written later, so the rest of the stream is never released.
     - serious
     - The writer updates any scheduler copy in the same cycle.
     - ``+test=order``, ``make model``
   * - R4
     - At a depth of 48 with one-flit TLPs, credits allow 384 pending TLPs
       against 256 records.
     - serious
     - Slot credits go out only while free records exceed the unspent credits
       (rule 4 of the slot credits).
     - ``+test=limits``
   * - R5
     - A verdict in the same cycle as its group's last flit finds no closed
       group, and every later verdict of the stream shifts by one group.
     - moderate
     - A group that closes in the verdict's cycle counts as closed.
     - ``+test=latency``, ``+test=order``
   * - R6
     - A trunk from the west pin reaches the east port registers about 200 ps
       after the west ones, outside the 50 ps window.
     - serious
     - ``clk`` runs unloaded to the centre, the tree is balanced from there,
       and ``csr_clk`` is built to the east-end insertion of ``clk``.
     - clock-tree report of port-register arrivals (run cts_3), sign-off
       clocks check (fails in run signoff_1: 120 ps at SS against 50 ps)
   * - R7
     - With one bump grid shared by both rails, the scaled drop is about 3.5%.
     - moderate
     - Each rail has its own 50 um bump grid offset by 25 um, and the M8 and
       M9 straps are sized for 7 mA a bump.
     - drop analysis on the floorplan before placement (run ir_1: 1.79% on
       VDD, an estimate), sign-off ir check with the bumps as feed points
       (fails in run signoff_1: 7.53% on VDD, 4.96% on VSS at 147.6 mW)
   * - R8
     - The descriptor macro above the header macro needs 126 um in a 103 um
       core, and M5 and M7 are vertical in this kit.
     - moderate
     - The descriptor stands against the north edge and the header against
       the south edge in the next column. Over a macro row only M6 runs along
       the length.
     - floorplan check in CI (passes), global-route congestion (run groute_2:
       no overflow with the per-layer adjustment), detailed route (run
       droute_2: no violation)
   * - R9
     - Purged posted writes take packet credits that the fabric never returns,
       and the stream stalls.
     - serious
     - Purged posted and non-posted TLPs need and take no packet credit.
     - ``+test=contain``
   * - R10
     - A re-key during a purge leaves the stream blocked behind a failed group,
       or releases groups received while Insecure.
     - serious
     - Purge is marked per group in the tracker. Re-keying affects only groups
       that open afterwards.
     - ``+test=contain``, ``make model``
   * - R11
     - No reset clears the Insecure flags and the log, or a CSR reset alone
       reopens a stream without a re-key.
     - serious
     - Both are kept through either reset alone and cleared only by both
       together.
     - ``+test=reset_core``, ``+test=reset_csr``, ``+test=reset_both``,
       ``make four-state`` (no control output unknown after reset)
   * - R12
     - A purge frees tracker entries before their verdicts arrive, and later
       verdicts land one group early.
     - serious
     - An entry is freed only when its verdict has arrived and its TLPs have
       been started by the release or dropped. The engine sends one verdict per
       closed group in every state.
     - ``+test=contain``, ``make model``
   * - R13
     - Dropped flits lose their ``in_eop`` and ``in_group_end``, so the group
       never closes and the credits never return.
     - serious
     - End markers take effect on dropped flits, the TLP is purged whole, and
       each dropped flit within credit returns its credit.
     - ``+test=errors``
   * - P1
     - Idle streams collect slot credits until an active stream can no longer
       send.
     - serious
     - At most 16 unspent slot credits per stream, and rules 3 and 4 of the
       slot credits keep 8 credits of room.
     - ``+test=limits``, ``make model``
   * - P2
     - After a core reset alone, an old pass verdict from the engine releases
       a new group that was never checked.
     - serious
     - Integration rule: the engine and the fabric are reset with the core.
       The bench's models do so, and a verdict with no closed group is
       counted.
     - ``+test=reset_core``
   * - P3
     - Late failing verdicts of purged groups make a re-keyed stream Insecure
       again.
     - moderate
     - A verdict on a group that is already marked only records its arrival.
     - ``+test=contain``, ``make model``
   * - P4
     - A purge starts on a TLP that is still arriving.
     - serious
     - A TLP becomes eligible for release only once it is complete.
     - ``+test=contain``, ``make model``
   * - P5
     - One stream without downstream credit takes every tracker entry and
       blocks the others.
     - serious
     - Group credits per stream on ``cr_group[7:0]``, one entry kept for every
       stream, at most one unspent group credit per stream (P7). A group
       that opens without a group credit takes no entry promised to an
       unspent credit (decision 10 of the protocol models).
     - ``+test=limits``, ``+test=group_promise`` (a group without a group
       credit while the seven other streams hold theirs; ``make bench``),
       ``make model``
   * - P6
     - Hold between core and CSR flops is not signed off for the scan capture
       cycle.
     - moderate
     - The shift mode's constraints set ``test_mode`` to 1 and leave
       ``scan_en`` free, so scan and functional paths are both timed on the
       test clock.
     - the shift mode's constraints, sign-off timing in shift mode (fails in
       run signoff_1: hold on scan inputs of CSR flops, -505 ps at SS),
       ``make scan-shift`` on the final netlist
   * - P7
     - Idle streams keep up to four group credits each, so at
       ``TRACKER_DEPTH`` 24 the seven idle streams can hold every entry but
       the one kept for a stream working alone. Each group holds its entry
       for about 670 cycles, and the stream falls to 4.8% of the cycles.
     - serious
     - At most one unspent group credit per stream. The idle streams then
       hold 7 entries as credits and the stream alone may use the other 17.
     - ``+test=limits`` (stream 0 alone after a burst on every stream, 81.4%
       against 4.8% with the old cap), ``model/test_icb_model.py``

Closure after signoff_1
-----------------------

Run signoff_1 missed setup, hold, the port window, slew and the static drop.
Read together, the misses came from a few causes, and each class below was
worked at its cause. The runs are recorded in ``runs/`` and tabled in
``runs/closure.csv``. "Open" means that the class still misses in the last
run, with its best figure in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 34 22 12

   * - ID
     - Failing case (signoff_1)
     - Fix
     - Covered by
     - Result
   * - C1
     - ``clk`` skew 253 ps at SS over register and SRAM clock pins, port
       window 120 ps, clock-gate enables losing the gated branch's 238 ps,
       11,746 hold buffers.
     - Gates cloned beside their flops (at most 16 flops within 30 um a
       copy), the tree builder given only ``clk`` and the CSR clock, leaves
       balanced one by one to the latest with ``BUFx12f``, SRAM clock buffers
       at the macro pins (the plan, Clocks and scan). A trunk with taps was
       not built. In closure_2 the twenty bank SRAMs were moved onto one
       branch of their own (below, C4).
     - closure_1, release_1, release_2 (tree stage, sign-off clocks,
       ``make check-clocks``); closure_2 (tree stage only)
     - Closed: port window 27.4 ps and ``clk`` skew 56.8 ps at SS, and
       ``csr_clk``'s mean +4.1 ps (SS) to -17.0 ps (FF) from ``clk``'s
       against 50 ps (release_7).
   * - C2
     - Shift-mode hold -505 ps at SS on 381 scan inputs of CSR flops.
     - The mux's ``clk`` input is joined to the tree net whose arrival plus
       the CSR subtree's latency matches the core's mean, and ``csr_clk`` is
       delayed ahead of the mux to the same mean. No lockup latch was needed.
     - closure_1 (shift round: -73.7 ps before repair), release_1, release_2
       (sign-off hold in the shift mode), ``make scan-shift``
     - Closed: shift-mode hold met at every corner (+11.7 ps at worst), ``make scan-shift`` passes (release_2)
   * - C3
     - The tree stage read -23 ps and global route -285 ps on one database.
     - Wire figures calibrated against sign-off's extraction on 60 endpoints
       and every clock pin: the mean gap fell from 74.8 to 24.2 ps, and the
       clock's to -13.0 ps. The long nets were not given layers by rule.
     - runs/calibration.rst
     - Closed for the mean gap, 24.2 ps against 30 ps (calibration).
   * - C4
     - Release loop +17.7 ps placed, -85.1 ps at global route.
     - The loop's RTL cycle restructured (the slot pick), checked cycle for
       cycle by ``make compare-original``. The bank SRAMs on one clock
       branch with its delay on the shared path (closure_2), so that the
       loop's ends share all but the last three buffers.
     - restructure_2, release_1, release_2, closure_2, closure_3,
       closure_8, release_7
     - Closed: +29.7 ps on sign-off's SS extraction (``make
       routed-timing``), no longer among the failing paths (release_7).
   * - C5
     - Setup -174 ps at SS on 851 endpoints, ``cr_slot[0]`` output setup
       -83 ps.
     - C1, C3 and C4, then the functional round after routing. A second
       functional round with a 40 ps margin was tried in release_2 and
       dropped, since its route did not converge (111 violations).
     - release_1, release_2, release_5, closure_7, release_6, release_7
       (sign-off slack), closure_2 and closure_3 (``make routed-timing``),
       closure_4 to closure_8 (the post-route round), closure_8 (global
       route probes), release_8 (sign-off slack, SIGNOFF PASS)
     - Closed: setup at SS +10.0 ps and ``SIGNOFF PASS`` for both
       revisions (release_8). Output setup was already met in release_2.
   * - C6
     - Hold -49 ps at FF on 1,154 endpoints and -12 ps on ``scan_out[1]``.
       Repair after routing failed three ways (eco_1).
     - A post-route stage (flow/eco.tcl): extraction, incremental global
       route, repair of design and hold on the extraction with placement
       estimates for the nets that the repair changes (setup repair left
       out since closure_7), incremental detailed route, one mode a session
       (the functional round, then the shift round), with tie cells made
       after the repair.
     - release_1, release_2, release_7 (sign-off hold in both modes),
       closure_2 to closure_6, release_4 (the round's route), closure_8
       (the second functional round)
     - Closed: hold met at every corner in both modes, +8.5 ps at worst
       (release_7).
   * - C7
     - 161 slew pins at SS, worst 869 ps on ``test_mode``.
     - ``test_mode`` and ``scan_en`` released from case analysis for
       ``repair_design``, tie cells one per constant input, and
       ``repair_design`` in every post-route round; in closure_2 a second
       ``repair_design`` on the placement estimate after the hold repair
       (it found nothing there).
     - release_1, release_2, release_7 (sign-off electrical), closure_2,
       closure_7, closure_8
     - Closed: no slew, capacitance or fanout item at any corner or mode
       (release_7).
   * - C8
     - Static drop 7.53% on VDD and 4.96% on VSS at 147.6 mW.
     - Grid derived again from the measured power (the plan, Power grid):
       rails reach the macro-edge halos, denser M8 and M9 mesh, four feed
       points a bump.
     - grid_2 (2.38% and 2.61% on signoff_1's power), release_2 (sign-off
       ir)
     - Closed: VDD 1.87%, VSS 2.01% at 153.0 mW (release_2, estimate).
       Release_21 read 3.19% on VSS, on rail stubs that end at a macro
       halo and feed clock tree cells from one end; the post-route round
       that ties them to the halo's strap (the plan, Power grid) gave VDD
       2.37%, VSS 2.03% at 119.03 mW (release_23, estimate).
   * - C9
     - Five mutants survive, rare internal cases uncounted.
     - Three survivors caught by new runs, the other two argued unreachable
       (Wicklow-ICB verification, Mutants). Cover points counted by
       ``make bench``. Gate-level runs with the current bench in sign-off.
     - ``tests_mutants_4``, ``make bench``, release_2 (sign-off gatesim)
     - Closed: mutants 29 of 30 and 19 of 20 (``tests_mutants_4``), gate
       level 24 of 24 items on the current bench (release_2).

Late change
-----------

The slot reserve of the second revision (its specification and ``eco/rtl.patch``)
was reviewed against the requirements and the plan by a reviewer who had no
part in it, working cases through the RTL in simulation. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Near full (about 995 slots in use), the allocator blocks the bank that
       a TLP in flight reads, its reads are skipped three cycles running, and
       ``eg_valid`` falls inside the TLP. The first revision does the same.
     - high
     - The skip is the architecture's own (R1), so the specification now
       allows the pause, bounded to 768 or more slots in use and 8 cycles
       from a flit, and the scoreboard checks both bounds. The write park
       that would keep the TLP whole costs 2,234 flops and was not taken.
       The reviewer's second point, that the block fires while other banks
       still hold one free slot each, stands as a cause of extra pauses
       within the same bounds.
     - ``+test=one_bank``, ``+test=limits``, the reserve runs of
       ``make eco-bench``
   * - E2
     - At exactly 64 free the reserve is off, so large streams can take up to
       16 credits each from the last 64 slots before it acts. With limits
       {288, 288, 64 x 6} at 960 in use, the small streams got 20 credits
       where a reserve on rule 3's margin gives them 50.
     - medium
     - None in this revision. The rule counts free slots as the requirement
       words it, and the specification states that credits already given are
       kept. Basing it on rule 3's margin is cheaper and is offered for the
       customer's approval, which the rule is still waiting for.
     - ``+test=reserve_free``, ``+test=reserve_held``
   * - E3
     - An engine that starts a TLP on part of its credits holds the link for
       every stream while the reserve withholds the rest, up to a verdict
       delay.
     - medium
     - The port specification now requires the engine to start a TLP only
       with credits for all of its flits, in both revisions, and the
       integration notes say so. The bench's engine already does.
     - the engine model of the testbench
   * - E4
     - A slot read in cycle n showed as free in cycle n + 2, not n + 1 as
       the text said in three places.
     - low
     - Text corrected to n + 2.
     - ``+test=reserve_free`` (its checks use bounds that hold for both)
   * - E5
     - A ``CTRL`` write whose response is cut off by a CSR reset still sets
       the bit for two ``csr_clk`` cycles. The base revision has the same
       race for ``REKEY``, ``LOG_FREE`` and ``SLOT_LIMIT``.
     - low
     - None in release 1.0. The CSR reset clears the bit two edges later.
       Fixed in release 1.1 for every writable register by the metal-fix
       revision (Spare cells and the metal-only fix, S1 and S2), which the
       second revision now carries.
     - ``+test=reserve_reset_csr``, ``+test=reset_write``
   * - E6
     - ``ID`` is the same in both revisions, so software can only tell them
       apart by writing the bit, which turns the unapproved rule on.
     - low
     - None. A new ``ID`` would make the second revision differ from the
       first with the bit at 0, which the change must not. The integration
       notes say that software probes the bit by writing and reading it back.
     - ``+test=reserve_on`` (read-back of ``CTRL``)

Spare cells and the metal-only fix
----------------------------------

Release 1.1 adds spare cells to the base layout and fixes E5 in metal on
them. The plan's section on both was reviewed before any of it was built,
and five findings came back, each with a test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run, result
   * - S1
     - A fix built on a sampled copy of ``csr_rst_n`` arrives one edge late
       and blocks nothing. The error clear was not listed.
     - serious
     - The specification names the reset edge and lists the error clear.
       The write decode takes ``write_pending & csr_rst_n`` from the pin's
       own net (``eco/metal.patch``).
     - ``+test=reset_write`` on the patched copy (``make metal-bench``) and
       on the base, where it must fail (``make metal-bench-bad``). Passed: 14 of 14 runs on the patched copy, and ``reset_write`` failed on the base with one failure a register at its reset edge (Wicklow-ICB verification, Metal-fix revision).
   * - S2
     - The second revision made on the base with spares would ship the race
       on ``CTRL`` and the rest.
     - serious
     - The second revision is made on the metal-fix revision's routed
       database, its patch after the fix's, and its ``CTRL`` write takes the
       gated write.
     - ``make eco-bench`` with ``reset_write`` and ``CTRL``, and sign-off's
       equivalence of ``wicklow_icb_eco`` against the RTL with both patches.
       Passed: ``make eco-bench`` 22 of 22, and ``wicklow_icb_eco`` SIGNOFF PASS with equivalence against both patches (release_12).
   * - S3
     - Spare flops on gated leaves load only when their group is written,
       and a metal-only fix cannot add hold buffers.
     - serious
     - Spare flops join a free-running leaf of their region's clock after
       the tree is built. The CSR and credit islands carry four ``BUFx2``.
     - ``make check-spares`` on the final layout (every flop's leaf, clock
       and chain, listed) and the metal-fix revision's hold at FF in
       sign-off. Passed on release_12's final layout: every spare flop on a free-running leaf of its region's clock, 16 chains of 494 (``make check-spares``); the metal-fix revision's hold at FF +9.0 ps, and +17.7 ps from ``write_pending`` (release_12).
   * - S4
     - An ECO that places fill again or repairs fails a check that keeps the
       base layers, and the router may move wires on a base with +10 ps of
       setup.
     - serious
     - The metal stage starts from the base's filled, signed-off final
       database, places nothing, runs no filler, tie or repair step, and
       routes only the nets it touches.
     - Sign-off's frozen check of ``wicklow_icb_metal`` with ``base_layers``
       kept, and its setup and hold at every corner. Passed: frozen check with the base layers kept, 0 cells changed, 5 nets routed again; setup +11.1 ps and hold +9.0 ps at worst (release_12).
   * - S5
     - Spare cells change the base's flow and add cells that the RTL does
       not name.
     - answered
     - They are a provision of the next base, like taps and fill. Release
       1.0 stays buildable at its commit with its own record.
     - Release 1.1's ``make signoff`` of all three revisions, and release
       1.0's line kept in the README. Passed: release_12's one ``make signoff`` from a clean clone of e7eec2b gave SIGNOFF PASS for all three revisions, and release 1.0's line is kept.

The spare stage, the fix and the metal stage as built were then reviewed by
a reviewer who had no part in them, with the requirements and the plan. The
reviewer read the scripts and ran scratch copies on the development
databases of spares_1. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run, result
   * - V1
     - The spares are ``dont_touch``, which also bars disconnecting their
       inputs, so the metal stage stopped on its first spare (ODB-0370).
     - serious
     - The stage lifts the flag on the spares it uses and on their tie net
       for the change and sets it again afterwards.
     - ``make flow-metal`` and ``make check-spares-metal``. Passed: release_12's metal stage (0 violations, every base cell in place, 5 nets routed; LVS clean) and ``check-spares-metal`` (2 spares in use).
   * - V2
     - ``global_connect`` passes over ``dont_touch`` cells, and it ran after
       the flag was set, so 752 spares had no supply.
     - serious
     - Supplies are connected before the flag is set. ``check-spares``
       fails on a spare supply pin on no net.
     - ``make check-spares``, and ``make check-spares-bad`` with a spare's
       supplies cut. Fixed in a060f54: ``make check-spares`` passes on release_10's CTS database, and ``check-spares-bad`` catches the cut supplies.
   * - V3
     - The bad input of ``check-spares-bad`` could not be made, because it
       resized a ``dont_touch`` spare.
     - medium
     - The bad case lifts the flag first, and the check must then also
       report the spare as no longer ``dont_touch``.
     - ``make check-spares-bad``. ``make check-spares-bad`` on release_10's CTS database caught the resize, the lost flag, the cut supplies and the gated flop.
   * - V4
     - The CSR region took registers by name and found 87 of the 228 on
       ``csr_clk``, so most CSR registers lay outside its dense grid.
     - medium
     - The region takes the registers clocked behind ``clock_mux``.
     - The spare stage's log: 228 registers, 15 CSR islands (spares_1).
   * - V5
     - After a failed metal stage, the second and third revisions' sign-off
       targets would each build it again, side by side in one folder.
     - low
     - The metal stage is built once before the sign-off runs, which only
       check that it exists.
     - ``make signoff``. Passed: release_12 built the metal fix and the late change once, one after the other, before the three sign-off runs (d8808c4's order).
   * - V6
     - That only the touched nets are routed again was not checked, and the
       router may move neighbours.
     - low
     - The stage compares every other net's wire before and after the route
       and lists those that changed.
     - The metal stage's ``nets_moved.txt`` and sign-off's
       ``nets_rerouted``. release_12's metal stage: 0 other nets changed, sign-off's ``nets_rerouted`` 5.
   * - V7
     - A repair buffer that drove both a scan input and functional loads
       would have been moved behind the gate, putting ``csr_rst_n`` into a
       chain.
     - low
     - The stage stops on such a buffer. None exists in the netlist.
     - ``make flow-metal``. metal_1's probe: no such buffer, the stage ran through.
   * - V8
     - The plan's utilization (53.4%) differs from release 1.0's 53.0%.
     - low
     - The plan gives both measures, with and without the tap cells.
     - The plan, Spare cells.

Power recovery
--------------

Release 1.2 clocks every SRAM through a gate of its own (Wicklow-ICB plan,
SRAM clock gates). The plan's section on power recovery was reviewed before
it was built, and five findings came back, each fixed in the plan and each
with a test or run. The IDs are those of that review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bank's four clock pins lie about 60 um apart, so one gate for the
       bank would drive about 125 fF, over every kit gate's limit, and lead
       the pins by 140 to 290 ps. With ideal clocks at placement the lead
       is not seen at all.
     - serious
     - One gate per macro at its clock pin, in place of the pin buffer (22
       gates in ten enable groups), and the enables judged with the lead in
       place.
     - The enable slack of every group at SS with the lead modelled, at
       placement and on the built tree. runs/power_2.rst: with the enables
       selected by the read bank last, the worst group was -56.6 ps at
       placement and -33.5 ps on the tree. On release_13's and release_15's routed databases sign-off met setup at SS at +10.9 and +11.6 ps with every gate's enable timed, and on release_17's (release 1.2) at +12.0 ps (runs/release_17.rst).
   * - P2
     - An enable made from earlier signals is on in about 7 cycles of 8
       during a TLP, so it saves about 7 mW instead of 31 mW.
     - serious
     - Exact enables on the payload and next-pointer groups. The first
       exact enables missed by 108.1 ps on the tree, so ``bank_enables``
       works every enable out for each read bank and selects by the read
       bank last, cycle for cycle equal to the units' own (an assertion,
       the bench and compare-original).
     - ``power_mw`` of each revision at the workload against 125 mW, and the
       SRAMs' clock-pin power by group, with and without ``ce``, from
       ``make power-breakdown``. release_13: 117.59 mW on each revision, with no SRAM clock edge without ``ce`` (release_12: 34.1 mW of such edges, 152.3 mW in all; runs/release_13.rst). release_15: 116.26 mW on each revision. release_17 (release 1.2): 115.87 mW on each revision, signed off, no SRAM clock edge without ``ce`` (runs/release_17.rst).
   * - P3
     - The tree stage took each macro clock pin off and joined it to a
       register leaf after the tree was built, which would leave the gates
       unloaded and clock all 22 macros again, and its leaf balance would
       remove a planned offset.
     - serious
     - Each gate is tapped on a named tree net, the gated branches leave the
       register balance and are balanced to a target of their own, and the
       tree stage and the clock report list each SRAM's arrival against it.
     - Sign-off's equivalence of the final netlist with the RTL, and the
       tree report of each SRAM's arrival at SS, TT and FF. release_13: equivalence failed, on three tracker flops whose gate clone the tree builder dropped and not on an SRAM (runs/release_13.rst). On sign-off's extraction its SRAMs came out 13.9 ps earlier than release_12's on average at SS and 4.4 ps at FF, but 8 to 11 of the 22 were later, by up to 11.5 ps at FF (bank 1's next-pointer macro), so the plan's "no later than release 1.1" is not met for every SRAM. release_15 passed equivalence on all three revisions; on its extraction no SRAM was later than release_12's at SS or TT, and three were later at FF by 3.3 to 5.1 ps. release_17 (release 1.2) passed equivalence on all three revisions; against release_12 its SRAMs are 29.9, 20.1 and 14.6 ps earlier on average at SS, TT and FF, none is later at SS, the descriptor macro is 0.3 ps later at TT, and four are later at FF by 4.5 to 6.6 ps (bank 1's quarter-1 and next-pointer macros, the header and the descriptor). Release 1.1 clocked those four earliest, and their gated branch scales from SS to FF by 0.674 to 0.678 against 0.645 to 0.647 before, so the target set at SS leaves them late at FF. Open: the plan's "no later than release 1.1" is not met at TT and FF (runs/release_17.rst). A cap at FF on the timing stage's placement estimate did not converge (runs/p3_1.rst).
   * - P4
     - An offset made of tree delay shrinks at FF, where the SRAM hold
       checks bind, and costs every flop-to-SRAM and flop-to-gate path its
       full size at SS.
     - serious
     - An offset is sized at FF and adopted only if the hold buffers fall in
       every endpoint class and the loop, the enables and the TLP start keep
       their margins at SS.
     - The before-and-after table of hold buffers by class, worst hold at FF
       and the loop at SS against release_12, closure_2 and closure_3
       (runs/power_2.rst). A 40 ps offset moved the SRAMs 33 ps at FF, cut
       the buffers on SRAM data pins from 3,685 to 1,514 but raised those
       between registers from 1,228 to 2,870, and took 9.7 ps from the worst
       enable, so it was not adopted. No offset, so no post-route table for one.
   * - P5
     - The project's clock check bounds the spread over every register and
       SRAM pin at 100 ps, so a planned SRAM offset over about 50 ps would
       fail ``make signoff``.
     - minor
     - The registers keep the 100 ps bound, and each SRAM pin is held within
       50 ps of its own target, the clk register mean less the planned
       offset, with the reason printed with the bounds.
     - ``make check-clocks`` on the new base, and ``make check-clocks-bad``
       with an SRAM's pin moved about 120 ps off its target by four buffers.
       release_13: ``check-clocks`` passed (register skew 81.1 ps at SS, every SRAM within 50 ps of its target). ``check-clocks-bad`` failed there, because on estimated parasitics the register skew also read 100.1 ps; with the register bound lifted for that case it caught the SRAM alone on release_13's database. release_15: ``check-clocks`` failed (register skew 110.5 ps, two SRAMs 58 and 69 ps early at SS, runs/release_15.rst) and ``check-clocks-bad`` passed. release_17: ``check-clocks`` passed (register skew 67.5 ps at SS, every SRAM within 34.8 ps of its target) and ``check-clocks-bad`` caught all four bad inputs (runs/release_17.rst).

The change as built was then read by a reviewer who had no part in it, with
the requirements and the plan. The reviewer simulated ``bank_enables``
against the units' own expressions over all 2,097,152 input combinations
with no difference, and probed the tree-stage database. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The gates of each bank's quarter 1 and next-pointer macros are placed
       1 um outside the pin edge, in the 10 um channel that has no rows, and
       legalization moves them 11 to 21 um away. Their lead is 50 to 81 ps
       at SS on the tree against the 40 ps that placement assumes, and they
       hold the worst enables (bank 0 quarter 1, -33.5 ps).
     - medium
     - Place each gate at the nearest legal site beside its pin, stop the
       stage when a gate lands more than a few um away, and take each
       gate's lead at placement from its own arc and wire.
     - Open. Found after release_13 had started, whose flow keeps the
       placement. The quarter-1 and next-pointer enables were met at sign-off in release_13, and in release_17 (release 1.2), where setup at SS is +12.0 ps.
   * - G2
     - ``power-breakdown`` split each SRAM's clock-pin power by the duty of
       ``ce``, which behind a gate would report about 14 mW of edges
       without ``ce`` that do not exist.
     - medium
     - The split counts edges: those with ``ce`` are at most twice the duty
       over the period, and the rest are idle.
     - ``make power-breakdown`` on release_12's sign-off folder (34.145 mW
       without ``ce``, unchanged) and on release_13's. release_13: 0.000 mW without ``ce``, 25.035 mW with it.
   * - G3
     - compare-original compared ``eg_hdr`` on first flits only, though the
       two designs differ only in cycles with ``eg_valid`` low.
     - low
     - ``eg_hdr`` is compared on every valid flit.
     - ``make compare-original`` 12 of 12 and ``make compare-original-bad``
       with both plants, at c7a5611.
   * - G4
     - The tap raise in the tree stage keeps ``driver`` from the loop
       before it, so a gate on a net without an instance driver would be
       joined to an unrelated net.
     - low
     - Clear the driver for each gate and skip a net without one.
     - Fixed before release_15 (the driver is cleared for each gate). No
       tap was raised in release_13 or release_15. The timing stage of
       0b31ee2, run on release_15's restitched database, raised one: bank
       0's quarter-1 gate went from ``clknet_3_2_0_clk_regs`` to
       ``clknet_1_0_1_clk_regs``, then took SRAM balance buffers and ended
       7.7 ps before its target on the stage's estimate (runs/clocks_2.rst).
       Release_16 and release_17 raised the same tap in their timing stage,
       and sign-off's equivalence passed on both.
   * - G5
     - ``check-clocks`` checks only each SRAM's latency, so an SRAM clocked
       straight from the tree at the right latency would pass.
     - low
     - Check in ``check-clocks`` that each SRAM is driven by a gate of its
       own, with a bad case that moves one SRAM's clock pin onto a tree net.
     - ``check-clocks`` now fails an SRAM whose clock pin is not the only
       load of a clock gate. ``check-clocks-bad`` moves the second SRAM by
       name onto the first one's gate and must see it reported; the
       off-target case now puts its buffers in front of the gate, so that
       it still fails on the latency alone. Both were run as committed on
       release_15's final database: ``check-clocks-bad``
       caught all four cases, and ``check-clocks`` found 22 of 22 SRAM
       clock pins on a gate of their own (runs/clocks_2.rst). In
       release_17's ``make signoff``: 22 of 22 at SS, TT and FF, and all
       four bad cases caught (runs/release_17.rst).
   * - G6
     - The tree stage balances the SRAMs to the latest register leaf's late
       arrival, and ``check-clocks`` holds them to the mean of the registers'
       midpoint arrivals, so a nonzero offset would move the two apart.
     - low
     - With a 0 ps offset the 50 ps window covers the difference. A nonzero
       offset needs both targets derived the same way.
     - Open. Release 1.2 (release_17) uses a 0 ps offset.
