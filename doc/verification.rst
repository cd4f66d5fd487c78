Wicklow-ICB verification
========================

The top-level testbench drives ``wicklow_icb`` as a black box at its ports. It
was written from the port and register specification ("Wicklow-ICB ports and
registers") and checks the block against a reference model that sees only the
pins. The same
bench runs in sign-off on the RTL and on the netlists.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/wicklow_icb_tb.sv``
     - Top module ``wicklow_icb_tb``: clocks, resets, the design as ``dut``,
       the runs and the watchdog
   * - ``tb/icb_tb_pkg.sv``
     - Constants, register offsets, TLP kinds and headers, record classes
   * - ``tb/icb_engine.sv``
     - Decrypt engine model: sends TLPs under slot and group credits and one
       verdict per closed group, in close order
   * - ``tb/icb_fabric.sv``
     - Fabric model: ``eg_ready`` pattern, initial and returned packet credits
   * - ``tb/icb_axil_master.sv``
     - AXI4-Lite master on ``csr_clk``
   * - ``tb/icb_scoreboard.sv``
     - Reference model and checks
   * - ``tb/icb_probes.sv``
     - Counts of rare internal cases, by name inside the RTL. Only
       ``tb/bench.mk`` compiles it (with ``ICB_PROBES`` defined), because the
       netlists that sign-off simulates have none of these names.
   * - ``tb/models/``
     - Behavioural SRAM and kit cell models for the project's own runs. Sign-off
       brings its own and does not list these files.
   * - ``tb/bench.mk``
     - ``make -f tb/bench.mk bench`` builds with Verilator, runs every run and
       then any run listed in ``BENCH_MISSES``, and prints the cover counts.
       ``bench-one RUN=name`` runs one.

``clk`` runs at ``+period_ns`` (1 ns) and ``csr_clk`` at twice that, rising with
every other ``clk`` edge. Both resets are synchronous and are driven a quarter
period after an edge. The engine and fabric models reset their credit, group
and verdict state whenever ``rst_n`` is low, as the integration rule requires.
Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every failed check
prints ``BENCH FAIL`` with the cycle and the case. A watchdog fails a run that
passes 300,000 cycles.

The scoreboard follows every TLP from its ingress flits to the egress. It
matches each verdict to the oldest closed group of its stream, marks groups
for purge as the specification describes, and keeps the expected Insecure
flags, log, interrupt status and error counters. These checks run in every
cycle of every run:

- Every TLP of a passed group leaves exactly once, whole, in stream order, with
  its header and data. Purged posted and non-posted TLPs never leave, purged
  completions leave with ``eg_poison`` on every flit and ``eg_hdr[14]`` set, and
  damaged TLPs leave in purge mode in their place.
- No TLP starts out before its last flit is in, and none goes out without a
  packet credit.
- Unspent slot credits of a stream stay at 16 or fewer and group credits at one
  or fewer, and ``cr_group`` has at most one bit high.
- Slots in use plus unspent slot credits stay within ``SLOT_LIMIT`` per stream
  and within 1,024 in total, and TLPs held plus unspent slot credits within 256.
- Egress outputs hold while ``eg_valid`` is high and ``eg_ready`` low, and
  framing is whole. ``eg_valid`` falls inside a TLP only where the release may
  skip a read (R1): with at least 768 slots in use and a flit taken in the last
  8 cycles (Wicklow-ICB ports and registers, Release).
- ``cr_slot``, ``cr_group`` and ``eg_valid`` are low while the core is in reset,
  and the AXI ready and response outputs are low while the CSR logic is.

Slots are counted at the pins, so the block may free a slot a few cycles before
its flit leaves. The in-use figures are therefore taken as lower bounds, less
up to 8 flits that may sit in the release path, and a purged request counts as
gone once its group is marked. A lower ``SLOT_LIMIT`` is checked once the
stream has dropped below it. At the end of every run the bench drains the
traffic and checks that every queue is empty, ``OCCUPANCY`` reads 0 and each
stream holds its full slot and group credits again.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 18 12

   * - Run
     - What it checks
     - Specification
     - Review
   * - ``workload``
     - Eight streams, 8-flit TLPs, four per group, verdicts 600 cycles after
       the group, fabric always ready. Prints ``FIGURE throughput_pct`` over an
       8,000-cycle window that starts 1,000 cycles after the first release, and
       fails below 100. This is also the power workload.
     - Release (throughput)
     -
   * - ``latency``
     - 32 cases over all streams, sizes and verdict delays of 0 to 120 cycles
       with the egress idle. Prints the worst case as ``FIGURE
       release_latency_cycles`` and fails above 7.
     - Release (latency)
     -
   * - ``contain``
     - A failure with a passed group ahead and closed, open and later groups
       behind. Log entries, ``LOG_FULL``, ``LOG_FREE`` and reuse of the lowest
       entry. Re-key while a poisoned completion waits for a packet credit.
       Verdicts before and after a re-key, late failures of marked groups.
       Purged writes with two packet credits. ``IRQ_ENABLE`` against ``irq``.
       A re-key swept over 12 cycles across the failing verdict of a one-flit
       group that opens marked and gets its verdict in the cycle of its
       ``in_group_end`` (below).
     - Containment, Registers, Requests that meet
     - R9, R10, R12, cases 3 and 4
   * - ``errors``
     - Over-long TLPs (flits 9 and 10 with ``in_eop`` and ``in_group_end``),
       missing ``in_sop``, a last flit without slot credit, a verdict without a
       group, a group without group credit while every free tracker entry is
       promised (its stream is lost), and a lost stream with every tracker
       entry taken. Counters, status bits and the returned credits.
       Last, stream 6 holds 16 groups beside the credits of the seven idle
       streams and sends a group without group credit in the next cycle, which
       must open on the one entry neither in use nor promised, while no stream
       gets a group credit in the next 300 cycles and the seven then open a
       group each on their credits.
     - Ingress errors
     - R13
   * - ``limits``
     - A stream without packet credits beside seven that must keep releasing.
       The buffer filled with the egress held, then released while flits
       arrive. One-flit TLPs with verdicts held against the 256 records.
       Stream 0 alone reaching its four groups of 64 flits, then stream 0
       alone at the workload shape after every stream has collected its group
       credits, failing below 40% of the cycles. ``SLOT_LIMIT`` lowered to 8
       and 0 and raised to 300 under traffic. The stalls outside the rules at
       full size: every stream waiting with a group open, ``SLOT_LIMIT`` below
       a group, and limits that add up to more than the buffer. The only free
       slots in one bank while flits arrive, and stream 1 in word 10 or word
       12 of bank 0 or turned by one bank (below).
     - Slot credits, Group credits
     - R1, R4, P7, cases 1 and 5
   * - ``short``
     - Back-to-back one-flit TLPs on all streams. Reports the egress rate and
       fails below one TLP every two cycles.
     - Release (throughput)
     - R2
   * - ``order``
     - The next TLP of a stream arriving in each of 16 cycles around its
       predecessor's release, for passed and for marked groups. A marked
       two-flit TLP whose link waits in the register while one-flit TLPs start
       from its bank, at 10 offsets. Verdicts in the cycle of ``in_group_end``
       and one cycle later, with failures among them.
     - Release, Verdicts
     - R3, R5
   * - ``reset_core``
     - Eight core resets of 4 cycles from random traffic, with a ``REKEY`` or
       ``LOG_FREE`` write and a core event placed at each phase around the
       edge. A verdict in the last cycle in reset and one in the first cycle
       out, a flit in the first cycle. Log, Insecure flags and registers kept,
       counters cleared, credits given again.
     - Clocks and resets
     - R11, case 2
   * - ``reset_csr``
     - Eight CSR resets of 4 cycles under traffic, with a ``REKEY`` write at
       each phase and a core event in flight. Requests presented during the
       reset wait, a read and a write follow in the first cycles. Registers
       return to defaults, counters, log and Insecure flags are kept, traffic
       keeps flowing.
     - Clocks and resets
     - R11
   * - ``reset_both``
     - Six overlapping resets of minimum length (2 csr_clk cycles of overlap)
       in three arrangements, with a ``REKEY`` write in flight. Everything
       returns to its reset value, and a verdict without a group is counted
       afterwards.
     - Clocks and resets
     - R11
   * - ``regs``
     - Reset value and access of every register, RO writes ignored, byte
       strobes, address bits 1:0, unmapped addresses, W1C against a stream of
       events, an error counter cleared against an error in each of 21 nearby
       cycles, a read and a write of one register together, saturation at
       0xFFFF.
     - Registers, Requests that meet
     -
   * - ``random``
     - Random TLP sizes, kinds and gaps, 4% failing verdicts with delays up to
       300 cycles, random ``eg_ready`` and held packet credits, re-keys with the
       stream's new groups held back, and log reads and frees.
     - All
     - R1 to R5, R9, R10, R12
   * - ``group_promise``
     - Stream 2, and after both resets stream 5, takes the 17 entries that
       the group credit rule leaves it while the seven other streams hold
       their credits, then sends a group without a group credit, and each of
       the seven then opens a one-flit group on its credit. Only that stream
       is lost and its group dropped (``INSECURE``, ``ERR_CREDIT``,
       ``OCCUPANCY``, egress), the seven TLPs leave on their verdicts with
       ``ERR_VERDICT`` at 0, and the lost group's verdict counts as one
       without a group.
     - Group credits, Ingress errors, Verdicts
     -

``one_bank`` runs the one-free-bank phase of ``limits`` alone, from power-up.
``limits`` runs the same phase, so ``one_bank`` adds nothing to sign-off's
twelve runs and is run by ``make bench`` only. ``group_promise`` is also run
by ``make bench`` only, because sign-off takes twelve runs at most, and the
``errors`` run meets the same case in sign-off with stream 4. ``BENCH_MISSES`` in
``tb/bench.mk`` is empty. A run listed there still runs and prints its verdict,
and ``make bench`` fails if it passes, so that the listing is removed.

Where the specification leaves an outcome free (a ``REKEY`` or ``LOG_FREE``
write caught by a reset, or the two ways of counting a first-cycle flit that
has neither slot nor group credit), the bench reads the register, takes that
value into the model, and checks that later traffic agrees with it.

Directed phases
---------------

Four phases aim at cases that random traffic reaches seldom or never. The
figures in this section and the next two come from ``make bench`` on the bench
of 811f62a and the RTL of 758fdc9 (2026-12-26).

Re-key against a marked group (``contain``). Stream 6 is Insecure, and a
one-flit group opens on it with its failing verdict in the cycle of its
``in_group_end``, while a ``REKEY`` write for stream 6 is in flight. Over 12
trials the group moves by one cycle against the write. Where the re-key
reaches the core first, the group opens unmarked, fails and contains again
(Insecure, a new log entry with its header, ``IRQ_STATUS.CONTAIN``). Otherwise
the group opens marked, its verdict only records its arrival, and the re-key
leaves the stream Secure with no new log entry. The bench reads ``INSECURE``
after each trial, takes that outcome into the model, and then compares the
whole log and every status register. It fails on Insecure without the log
entry, on a contained trial before a Secure one, and if the sweep does not
show both outcomes. On the RTL the first 7 trials end Secure and the last 5
contained.

One free bank (``limits``). The write bank is chosen a cycle ahead from a
count of the writes, so writes that come back to back go to banks 0, 1, 2, 3
in turn, and the first two writes after an idle cycle share a bank. After a core
reset, held 8-flit TLPs on streams 0, 4, 5, 6 and 7 fill the banks evenly.
Between them, stream 1 sends 32 one-flit TLPs at every fourth write, between
the 3-flit TLPs of stream 2, which puts all of stream 1 in bank 0 (slots 162
to 193). The ``SLOT_LIMIT`` values add up to 1,006. Stream 1 then leaves and
sends 16 held flits that take the last free slots of banks 1 to 3, and the
Insecure stream 3 sends 16 groups of TLPs of one to four flits, which are
written to bank 0 and leave from it as soon as they are in. Bank 0 is then the
only bank with room, so a read of bank 0 in the cycle of a write is skipped
(R1), also inside a TLP.

Word 10, word 12 and turned (``limits``). The allocator treats every word of
a bank alike and every bank alike, so neither where in a bank a stream's slots
lie nor a turn of the whole layout by one bank may change any output. After a
core reset aligned to ``csr_clk``, every write is scripted back to back from
one idle cycle: a one-flit TLP of stream 3, 8-flit fillers on streams 0, 4, 5
and 6, a block like the one above with 16 one-flit TLPs of stream 1, and more
fillers, with verdicts held. The block comes after 79 fillers or after 95, so
stream 1 holds slots 159 to 174 of bank 0, 15 of them in word 10, or slots 191
to 206, none in word 10. In the turned layout, one TLP of stream 7 is sent and
released after the reset, which moves every later write one bank up. Stream 3
then fills three banks with 4-flit TLPs that each follow an idle cycle (banks
3, 3, 0, 1 before the turn). The Insecure stream 7 writes eight one-flit TLPs
to the fourth bank in eight cycles, and stream 1's verdicts are let go 9, 6 or
4 cycles before, so that stream 1's bank gets room while the release skips
reads of the other. The bench records every egress transfer for 200 cycles and
fails if the word 12 layout or the turned layout differs from the word 10
layout in any cycle, stream or ``eg_sop``. On the RTL all three agree at all
three offsets, 24 flits each. The first two layouts catch a fault that touches
one word, the turned one a fault that touches one bank (mutants 9 and 19,
below).

Link forwarding (``order``). After a core reset, 16 one-flit TLPs that each
follow an idle cycle go to banks 0, 1, 2, 3 in turn, so those of streams 0 to
3 lie in bank 0. Their verdicts are let go together, and they start back to
back from bank 0. A two-flit completion of the Insecure stream 6, whose
flits share a bank, arrives in one of 10 cycles against them. Where its
second flit comes while bank 0 is read, the link waits in the register, and
the TLP, marked, starts among them and takes its second address from the
register.

Cover points
------------

Each run prints a ``COVER`` line for each point at its end, and ``make bench``
prints them as a table with the sums. The first two points are seen at the
pins by the scoreboard and are printed in every build, sign-off's too. The
others are counted by ``tb/icb_probes.sv`` from names inside the RTL. Sign-off
builds the bench without it, so its logs print ``COVER internal points not
counted in this build`` instead of numbers.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Point
     - Seen at
     - Counts
   * - ``verdict_at_group_end``
     - pins
     - Verdicts that apply to a group closing in the same cycle
   * - ``verdict_group_own_cycle``
     - pins
     - Of those, verdicts on a group that also opens in that cycle
   * - ``read_bank_only_free``
     - RTL
     - Cycles in which the release wants the bank that the allocator blocks,
       because a flit is due and only that bank has room (R1)
   * - ``link_parked``
     - RTL
     - Links put in the writer's link register because their bank is read
   * - ``link_forwarded``
     - RTL
     - Reads whose next address comes from the link register
   * - ``header_queue_full``, ``descriptor_queue_full``
     - RTL
     - Cycles with the header or the descriptor write queue full
   * - ``start_held_by_queue``
     - RTL
     - Cycles in which a TLP could start but a full queue holds it (R2)
   * - ``copy_of_open_tail``
     - RTL
     - Heads copied from a stream's tail descriptor while that TLP is still
       arriving (R3)

Counts from ``make bench`` on the bench of 811f62a and the RTL of 758fdc9
(2026-12-26):

.. list-table::
   :header-rows: 1
   :widths: 13 9 9 9 10 9 9 9 10 13

   * - Run
     - verdict at group end
     - own cycle
     - R1 skip
     - link parked
     - link fwd
     - header full
     - desc. full
     - start held
     - copy of open tail
   * - ``workload``
     - 0
     - 0
     - 0
     - 8,323
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``latency``
     - 5
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``contain``
     - 12
     - 12
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``errors``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``limits``
     - 0
     - 0
     - 230
     - 600
     - 0
     - 605
     - 329
     - 569
     - 8
   * - ``short``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2,479
     - 0
     - 2,478
     - 0
   * - ``order``
     - 58
     - 2
     - 0
     - 128
     - 1
     - 0
     - 0
     - 0
     - 8
   * - ``reset_core``
     - 2
     - 1
     - 0
     - 1,081
     - 0
     - 10
     - 9
     - 14
     - 118
   * - ``reset_csr``
     - 7
     - 0
     - 0
     - 1,344
     - 0
     - 19
     - 18
     - 32
     - 138
   * - ``reset_both``
     - 0
     - 0
     - 0
     - 999
     - 0
     - 15
     - 25
     - 23
     - 34
   * - ``regs``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``random``
     - 1
     - 0
     - 0
     - 1,612
     - 1
     - 11
     - 27
     - 14
     - 83
   * - ``one_bank``
     - 0
     - 0
     - 221
     - 4
     - 0
     - 0
     - 0
     - 0
     - 8
   * - Total
     - 85
     - 17
     - 451
     - 14,094
     - 2
     - 3,139
     - 408
     - 3,130
     - 397

Every point is reached. R1 and a forwarded link are reached only by the
directed phases above and, for the link, once in ``random`` with seed 1. The
counts are reports, and no run fails on a count.

Protocol model counterexamples
------------------------------

Each counterexample of ``model-bad`` ("Wicklow-ICB protocol models", Results)
has a run or a directed phase that drives the block into the same situation at
full size. Where the model's change lies outside the rules, the phase checks
the behaviour that the rules give instead.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Check
     - Run, phase
     - What the phase checks
   * - ``msg_recontain``
     - ``contain``, verdicts around a re-key on stream 2
     - Late failing verdicts of marked groups after a re-key leave the stream
       Secure, with no log entry
   * - ``msg_early_free``
     - ``contain``, failure behind a full tracker on stream 0
     - A failure marks the 16 closed groups behind it, which drain by purge,
       and their later verdicts are each matched (no ``ERR_VERDICT``)
   * - ``msg_margin``
     - ``limits``, TLP records
     - One-flit TLPs with verdicts held reach 192 TLPs held, and held TLPs plus
       unspent credits never exceed the 256 records
   * - ``msg_no_cap``
     - ``limits``, stream 0 alone
     - Stream 0 alone gets its credits back while seven idle streams hold theirs
   * - ``msg_no_reserve``
     - ``limits``, stream 2 without packet credits
     - Seven streams keep releasing while stream 2, held by the fabric, opens
       17 groups
   * - ``msg_few_records``
     - ``limits``, every stream waiting for credits with a group open
     - Every stream holds 15 one-flit TLPs, 7 of them in an open group, and
       needs 8 credits for the group's last TLP. All 8 groups close.
   * - ``msg_low_limit``
     - ``limits``, ``SLOT_LIMIT[4]`` of 16 below a group of 24 flits
     - Stream 4 stops with its group open and gets no slot credit, stream 5
       keeps releasing, and the group finishes once the limit is 128 again
   * - ``msg_hold_shared``
     - ``limits``, stream 2 without packet credits and ``SLOT_LIMIT[2]`` of
       1,024
     - Stream 2 takes 896 slots, stream 5 cannot finish a group of 64 flits,
       and both drain once the fabric returns stream 2's packet credits
   * - ``pipe_stale_copy``, ``pipe_copy_next``
     - ``order``, next TLP in each cycle of the release
     - Order and content of every TLP. ``copy_of_open_tail`` counts 8 copies
       of a tail that was still arriving.
   * - ``pipe_no_skip``
     - ``limits``, one free bank
     - The release skips 221 reads of the only bank with room in this phase
       (``read_bank_only_free``, 230 in the whole run), and every TLP leaves
       whole and in order
   * - ``pipe_queue``
     - ``short``
     - One-flit TLPs back to back; a full queue holds 2,478 starts
   * - ``pipe_link``
     - ``order``, link forwarded from the register
     - One forwarded link, and every TLP leaves whole and in order

Not checked
-----------

- Scan and test mode. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0
  and ``scan_out`` is not looked at. The hold case of core-to-CSR paths in scan
  capture is a timing case.
- Exact cycles of credit pulses, the round-robin order of ``cr_group`` and of
  the release between streams. Credits are checked as bounds, and back-to-back
  release only through the workload and one-flit rates.
- Requests that meet across the clock crossing in one cycle: a re-key in the
  cycle of a failing verdict on an unmarked group, ``LOG_FREE`` in the cycle a
  failure is logged, and a log read during logging. The bench holds verdicts
  back around these writes because their arrival cycle in the core is not
  visible at the pins. The ``contain`` run's sweep meets a re-key only with the
  verdict of a marked group, whose outcome it reads back. For an
  error counter cleared against an error, only a value of 0 or 1 and the order
  over the 21 offsets are checked.
- A flit without credit inside a completion (the specification does not say
  which flits it then carries), ``in_sop`` inside a TLP, verdicts on a lost
  stream, and the lost flag after a core reset alone.
- Packet credit counts above 255, and ``TRACKER_DEPTH`` other than 24.
- In sign-off's runs and at gate level, the internal cover points, which only
  ``make bench`` counts (see Cover points).
- Exact egress timing against a reference. Only the word layouts of
  ``limits`` compare egress cycles, and only between layouts on one RTL.
  A change that moves the bank a flit is written to, in a state that those
  layouts do not build, shows at the pins as a release skip more or less,
  which no check judges.

Results
-------

All twelve runs pass on the RTL with the group-credit cap of one (P7), in
``make bench`` and in sign-off's bench check, with ``FIGURE throughput_pct
100.00`` and ``FIGURE release_latency_cycles 7``. In the limits run, stream 0
alone at the workload shape sends in 81.4% of the cycles, against 4.8% with
the old cap of four, where the check fails. Before that fix, ``make
compare-original`` ran all twelve on the first original RTL (9e434b4) and the
work tree side by side and found no output differing in any cycle. The fix
changes the pulses on ``cr_group`` on purpose, so the RTL with the fix
(bf88c46) is now the original (run record original_1), and the comparison of
all twelve runs against it passes. The restructured free map (1bd6a24) was
compared the same way against bf88c46, with no difference in any cycle.

Release 1.2 clocks every SRAM through its own gate, so a macro without
``ce`` sees no edge and holds its read data, where the bench's SRAM model sets
it unknown (0 in the comparison's Verilator build). A dropped TLP's first
flit may load a header read on a cycle without a header read into the egress
queue, and ``eg_hdr`` then differs while ``eg_valid`` is low. From release 1.2
the comparison checks ``eg_hdr`` only on valid flits, and every other output
in every cycle. All twelve runs pass against bf88c46, and
``compare-original-bad`` must catch a planted ``scan_out`` bit and a planted
header bit on every flit.

The one-free-bank phase first failed on the RTL: when the release is inside a
TLP and a flit is written to the only bank with room, R1 skips the read, the
egress queue runs dry, and ``eg_valid`` fell inside the TLP (14 failures in
``one_bank``, the first in cycle 1,905), against the one flit per cycle that the
specification then promised. The specification now allows that pause only
while 768 or more slots are in use and within 8 cycles of a flit (Wicklow-ICB
ports and registers, Release), the scoreboard checks both bounds, and
``limits`` and ``one_bank`` pass.

With the bench of 811f62a all thirteen runs pass on the RTL of 758fdc9, in
``make bench`` and in sign-off's bench check (run tests_mutants_4), with the
same figures. Sign-off's design check failed in that run on one item, because
design.json then listed ``one_bank`` as a thirteenth run and the check takes
twelve at most. It was dropped from design.json, since it repeats a phase of
``limits``.

A group that opened without a group credit used to take any entry not in
use, including one promised to another stream's unspent credit, so a
compliant stream could later be lost. The tracker of 2c3cd54 opens such a
group only on an entry that is neither in use nor promised (decision 10 of
the protocol models). The ``errors`` run had expected the old outcome in its
group-without-credit phase, where stream 4 holds 17 entries beside seven
promised ones, and now expects stream 4 to be lost. ``group_promise`` fails
on the RTL of 9383206 (stream 1 lost although it held a credit, ``INSECURE``
0x0202, and the dropped group's TLP on the egress) and passes on 2c3cd54.
``make compare-original`` against bf88c46 passes eleven runs with no
difference in any cycle, and the ``errors`` run differs from cycle 2,286,
after that phase starts in cycle 2,149, which the script allows for that run
alone and only after that phase's note. Sign-off's mutant check on 458e0b4
(``make signoff-ci``) passed with the two survivors listed below, and on
2c3cd54 with a third, which no input can reach (Mutants).

Each new check was run once against a fault planted by hand in a copy of the
RTL (never committed), to see it fail:

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Check
     - Planted fault
     - Result
   * - ``contain``, re-key against a marked group
     - ``new_match && new_marked`` left out of ``matched_marked``
     - fails at offset 5 (log and ``IRQ_STATUS``)
   * - ``limits``, word 10 against word 12 and turned
     - word 10 of bank 0's free map clocked on the inverted clock
     - both comparisons fail at all three offsets
   * - ``limits``, word 10 against turned
     - word 11 of bank 3 reading empty while its lowest free slot is bit 9
     - fails at offset 11
   * - ``limits``, every stream waiting with a group open
     - rule 4 tested against 128 free records instead of 16
     - fails for streams 0 and 1
   * - ``limits``, ``SLOT_LIMIT`` below a group, and limits over the buffer
     - rule 2 left out, and rule 3 left out for stream 5
     - the run fails, but on the scoreboard's credit checks first, so these
       two checks were not seen to fail on their own
   * - ``errors``, last free entry, and ``group_promise``
     - a group without credit admitted on any entry not in use
     - ``errors`` fails (14 errors), ``group_promise`` fails (30)
   * - ``errors``, last free entry
     - a group without credit never admitted
     - fails, stream 6 lost with one entry free and unpromised
   * - ``errors``, last free entry
     - the entry taken without credit left out of the group-credit
       qualification
     - fails, stream 6 given a credit with every entry in use or promised

Mutants
-------

The mutants are drawn from the RTL, so each change to it draws a new set. We
ran sign-off's mutant check before the bench changes of this page and after
several of them, with the same command (the last one with ``--out
build/signoff/tests_mutants_4``)::

   signoff run signoff/wicklow_icb.toml -j 3 --only design,bench,mutants,coverage --out build/signoff/tests_mutants

The release pick was restructured in between (758fdc9, proved equal to the
RTL before it and compared cycle by cycle on the bench), which renumbered the
mutants of ``release_scheduler`` and moved the bank 3 mutant from 20 to 19.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run (2026-12-26), RTL, bench
     - All modules
     - Control logic
     - Survivors
   * - ``tests_mutants_base``, 1bd6a24, bench before
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 9, 20, 24, 93, 103
   * - ``tests_mutants``, 1bd6a24, 7a1dff9
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 9, 20, 24, 103
   * - ``tests_mutants_3``, 758fdc9, fe28868
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 19, 24, 103
   * - ``tests_mutants_4``, 758fdc9, 811f62a
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 24, 103

The bars are 85% and 70%. Three survivors now have a run that catches them.

- Mutant 93 drops ``new_match && new_marked`` from ``matched_marked`` in the
  tracker, so the failing verdict of a group that opens marked and closes in
  its own cycle contains again. The ``contain`` run's re-key sweep catches it:
  the trial whose re-key reaches the core one cycle after the verdict ends
  Insecure with no log entry. Planted by hand in a copy of the RTL, the fault
  fails the run with ``IRQ_STATUS``, ``LOG_STATUS`` and ``LOG_INFO[0]``
  mismatches.
- Mutant 9 puts the clock gate of word 10 of bank 0's free map on the
  inverted clock. That is a real fault: the word takes its update at the
  falling edge, which leaves half a cycle from the word to the search
  registers. In function, a slot freed in that word reaches the search one
  cycle early, so bank 0 may count as having room a cycle early. No slot is
  taken twice or lost, and the outputs change only where that moves the bank
  of a write while the release skips reads (R1). The ``limits`` run's word
  layouts catch it (above). Planted by hand, the fault changes the egress at
  all three offsets, while the one-free-bank phase alone, with bank 0 never
  full, gives the same outputs as the RTL in every cycle.
- Mutant 19 (20 before 758fdc9) inverts bit 3 of a constant of the bit search
  in bank 3's free map. In the netlist the flipped bit is merged with the
  found flag, so word 11 of bank 3 looks empty while its lowest free slot is
  bit 9. Filling bank 3 in order then skips slots 185 to 191 for good, and
  bank 3 holds 249 slots instead of 256. That changes where the word layouts'
  fillers and stream 3's flits go in bank 3, and the turned layout, where bank
  3 plays another part, differs from the word 10 layout at offset 11. The
  same reading planted by hand fails there too.

The ``contain`` run also catches the mutant that leaves ``mark`` out of the
clock-gate enable of tracker entry 16, as before. The two survivors stay
listed, with the reason why no input that keeps to the interface can change
an output. The tracker of 2c3cd54 draws a new set, in which record 225 is
mutant 26, and adds survivor 1 (CI's ``make signoff-ci`` on a clean clone of
2c3cd54: 28 of 30 (93.3%) and 19 of 20 (95%) in control logic, survivors 1,
26 and 103).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Survivor
     - Reading
   * - 1: tracker, bit 6 of ``{2'b00, unspent_total_q} + 8'd1`` stuck at 0
       in ``spare_granting``
     - No input sequence changes an output. A stream qualifies for a group
       credit only while it holds none, so each of the eight streams holds at
       most one and ``unspent_total_q``, their sum, never exceeds 8. Bit 6 of
       the sum is set only for 63, so it is always 0.
   * - 24 (26 in the draw of 2c3cd54): TLP-record free map, record 225 never
       returned to the map
     - Unreachable for inputs within the interface. A record is taken for
       each TLP stored, and given back when the TLP starts to leave, or for a
       group's first TLP when its tracker entry is freed. Every stored TLP
       belongs to a group that holds one of the 24 entries, and a group has
       at most 8 TLPs (Wicklow-ICB ports and registers, Ingress), so at
       most 192 records are in use. The map gives the lowest free record, and
       a record given back enters the search within three cycles, at most two
       a cycle. With the candidate and the spare, no record above about 200 is
       ever taken, so record 225 is never given back and the mutant changes
       nothing. An engine that sends groups of 9 to 15 TLPs, which the block
       does not reject, could reach record 225. The loss would then show only
       when all 256 records are needed at once. No run sends such groups.
   * - 103: allocator, bank rotation leaving reset as 1 instead of 0
     - No input sequence changes an output. Let σ move every slot and bank
       up by one bank (bank b to b + 1 mod 4, the index within the bank
       unchanged). The four bank free maps, payload banks and next-pointer
       banks are alike and leave reset alike. The write choice takes the
       first bank with room in rotation order from the rotation count, so
       starting from count + 1 with σ-moved room flags gives the σ-image of
       the choice. Elsewhere a slot number is only stored, compared for
       equality, or used to select its bank. So after every core reset, the
       mutant under any inputs reaches the σ-image of the RTL's state, and
       its memories hold the σ-image of every word written since that reset.
       The release reads only slots and next pointers written since the
       reset, or takes the next address from the link register, so older
       memory contents never reach an output. No output carries a slot or a
       bank number: the egress carries stored flits and the registers carry
       counts. The outputs are therefore equal in every cycle. Sign-off's
       proof cuts the memories out, which leaves their outputs free, so it
       cannot close on this argument.

The late-change revision's sign-off draws from its patched RTL and runs its
own twelve runs (six base runs and six reserve runs), which leave out
``short``, ``errors``, ``order`` and the reset runs. In that draw
(release_23, and release_21 before it) survivor 96 holds bit 0 of the
tracker's next group-credit priority, ``credit_priority_q <= 3'(s) + 3'd1``,
at 0, so after a grant to an even stream that stream comes first again,
against the round robin of the specification (Wicklow-ICB ports and
registers, Group credits). It is a real fault and a bench run catches it:
planted by hand in a copy of release_23's late-change RTL (never committed)
and run on all 23 runs of ``make eco-bench``, ``short`` fails ("one-flit
TLPs leave at 49 per 100 cycles, below one every two") and the other 22
pass. ``make eco-bench`` runs ``short`` on the late-change revision among
the project's checks, and the base revision's sign-off runs it; the
late-change draw cannot, since its twelve runs are full.

Gate-level runs
---------------

Sign-off's gate-level check runs the bench on the synthesized and the final
netlist from three random start states and from all ones. In its first run
(on the droute_2 database) every run failed in the first cycle, because the
bench took the CSR logic and the core to be in reset from time 0, before the
pins' reset had passed the two-stage reset pipeline (Wicklow-ICB ports and
registers, Clocks and resets). The bench now starts those checks only once its
record of the pin holds four real samples, and turns the RTL's assertions on
after the second ``csr_clk`` edge, for the same reason. From then on the
checks are as strict as before. In signoff_1 all 24 gate-level items pass,
and in release_2 all 24 pass again on the restructured RTL's netlists with
the current bench.

We ran the check again on the netlists of signoff_1, the final one from its
preserved database, with three states of the bench (the last run with ``--out
build/signoff/tests_gatesim_3``)::

   signoff run signoff/wicklow_icb.toml -j 3 --only gatesim --out build/signoff/tests_gatesim -D final=build/flow/final

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run (2026-12-26)
     - Bench
     - Items
     - Time
   * - ``tests_gatesim``
     - 7a1dff9, 12 runs
     - 24 of 24 pass
     - 185 s
   * - ``tests_gatesim_2``
     - fe28868, 13 runs
     - 26 of 26 pass
     - 230 s
   * - ``tests_gatesim_3``
     - 811f62a, 13 runs
     - 26 of 26 pass
     - 196 s

Each item is one run on one netlist from three random starts and from all
ones. The synthesized netlist is taken from ``build/flow/synth``, which is
identical to signoff_1's. Both netlists come from the RTL before the
restructured release pick (758fdc9), so these runs do not cover that change at
gate level. At gate level the logs carry the two pin cover points only, and the word
layouts of ``limits`` agree on both netlists. ``make bench BENCH_RESET=2``
(Verilator random start) passes all thirteen runs with the bench of 811f62a.

Coverage
--------

Sign-off's coverage check builds the bench with Verilator line and branch
coverage, adds up all twelve runs and counts each module once, however many
instances it has. The bar is 90% of the RTL's lines and 90% of its branches,
and the check is part of ``make signoff-ci``. On 2026-12-26 we ran it on the
RTL with the restructured free-map pick (1bd6a24), and it passed with the bench
unchanged::

   signoff run signoff/wicklow_icb.toml -j 4 --only coverage --out build/signoff/coverage

The run tests_mutants (bench of 7a1dff9, same day) gives the same figures.
On the restructured release pick (758fdc9), runs tests_mutants_3 (bench of
fe28868) and tests_mutants_4 (bench of 811f62a) cover 769 of 769 lines and 289
of 291 branches (99.3%), with the same two branches left (the second now at
line 429).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Covered
     - Figure
   * - Lines
     - 771 of 771
     - 100.0%
   * - Branches
     - 283 of 285
     - 99.3%

``make signoff-ci`` gave the same figures on the same day. The two branches
left are the implicit else at the end of a flop's if chain behind a clock gate
whose enable is the OR of that chain's conditions. The flop is therefore
clocked only when one of its branches applies, and the else could run only
with ``scan_en`` high, which must stay 0 in functional operation. Neither can
be reached from the ports, and no exclusion is configured for them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Branch
   * - ``rtl/containment_unit.sv``, line 205
     - Log entry holding its value, after ``else if (log_free_pulse[i])``
   * - ``rtl/release_scheduler.sv``, line 429 (404 before 758fdc9)
     - Stream head holding its value, after ``else if (append)``

Simulation time
---------------

The phases added on this page lengthen the bench by a third. CI runs the groups
design, bench, mutants and coverage, which repeat the bench many times.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Measure (2026-12-26)
     - Bench before
     - Bench of 811f62a
   * - Runs in design.json
     - 12
     - 13
   * - Cycles of those runs
     - 183,714
     - 243,899
   * - Sign-off's RTL simulation time
     - 2.13 s
     - 2.88 s
   * - Sign-off bench check, with its build
     - 86 s
     - 79 s
   * - Design, bench, mutants and coverage (``-j 3``)
     - 4 min 33 s
     - 4 min 13 s
   * - Gate-level check (``-j 3``)
     - not run
     - 3 min 19 s
   * - ``make bench``, build and runs
     - 28 s
     - 50 s

The sign-off rows come from the runs tests_mutants_base, tests_mutants_4 and
tests_gatesim_3. The sign-off times are dominated by builds and vary more
between runs than the bench changed. Of the 60,000 added cycles, the
``limits`` run's word layouts take 27,000 and ``one_bank`` 4,200.

Second revision
---------------

The second revision's bench is the first revision's with ``eco/tb.patch``
applied to a copy (``make eco-tb``). The patch adds a check of the slot
reserve at the pins to the scoreboard, which runs in every cycle of every run:
no ``cr_slot[s]`` pulse may be decided while the bit is set, with certainly
fewer than 64 slots free and stream s certainly holding more than 256
("Wicklow-ICB ports and registers", Second revision: slot reserve). It also
adds eight runs. The reference model has the rule behind an enable that is
off by default (``model/icb_model.py``, tests in ``model/test_icb_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it does
   * - ``reserve_off``
     - The bit clear. At 63 free and 257 held, stream 0 still gets 16 credits,
       under a near-full load (streams 0 and 1 at ``SLOT_LIMIT`` 600, the rest
       at 64, verdicts 800 to 1,600 cycles late)
   * - ``reserve_on``
     - ``CTRL`` written 0xFFFF_FFFF reads 1, a write without byte 0 is ignored,
       and under the same load no credit is given inside the rule's region
   * - ``reserve_free``
     - 64 free and 257 held gives 16 credits, 63 free and 257 held gives none
   * - ``reserve_held``
     - 63 free and 256 held gives exactly one credit, 257 held gives none
   * - ``reserve_toggle``
     - The bit cleared and set, with pulses exactly from the cycle after the
       clear's first ``axil_bvalid`` cycle to the set's, then toggled every
       600 to 1,500 cycles under load
   * - ``reserve_reset_core``
     - A core reset keeps the bit, and the rule still acts after it
   * - ``reserve_reset_csr``
     - A CSR reset under load clears the bit, and the rule no longer acts
   * - ``reserve_workload``
     - The sustained workload with the bit set from the start

``make eco-bench`` runs the thirteen first-revision runs and the eight
reserve runs on the patched RTL and bench. All 21 passed on the bench of
b7b1937, with ``FIGURE throughput_pct 100.00`` in both workload runs. With the
default limits of 128 the reserve can never act in ``reserve_workload``, so
that figure says only that the bit itself costs nothing. ``make
eco-bench-bad`` runs the seven reserve runs other than ``reserve_off`` on the
first revision, where each must fail, and they do. Sign-off's bench of the
second revision takes twelve of the runs (``eco/design.json``).

Under load the check only forbids: that a credit must come is checked in the
exact static cases and in the toggle timing, and within a few slots of the
boundary the 8-flit egress slack leaves it blind. The reserve runs are built
without the internal cover points.


Metal-fix revision
------------------

The metal-fix revision changes only the CSR write decode (``eco/metal.patch``),
so its bench is the first revision's, unchanged, with one more run. It is
built on the patched copy by ``make metal-bench``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it does
   * - ``reset_write``
     - ``csr_rst_n`` falls with its reset edge from three cycles before to
       five cycles after a write's handshake, for each of the 16 writable
       registers of the first revision (``IRQ_STATUS`` as a clearing write,
       ``IRQ_ENABLE``, ``SLOT_LIMIT`` 0 to 7, ``REKEY``, ``LOG_FREE`` and the
       four error-counter clears), 144 cases with the minimum reset length.
       After each reset the core's state is read as software sees it
       (``INSECURE``, ``LOG_STATUS``, the error counters, ``cr_slot`` pulses
       against a held stream, the fall of ``irq``), and a write must have
       taken effect exactly when its effect edge, four ``clk`` cycles after
       the handshake, comes before the reset edge
       ("Wicklow-ICB ports and registers", Clocks and resets)

On the patched copy every register takes effect at the three latest phases
only, and ``make metal-bench`` passes all 14 runs. ``make metal-bench-bad``
runs ``reset_write`` on the first revision, where it must fail and does, with
one failure for each register at its reset edge (first: ``reset_write:
IRQ_STATUS write taken in cycle 625 took effect, but its effect edge in cycle
629 is not before the reset edge in cycle 629``). Leaving only ``REKEY`` or
only ``SLOT_LIMIT[5]`` ungated in a copy of the fix gave exactly one failure
each. The second revision's bench runs ``reset_write`` as well, with ``CTRL``
added, which makes it 153 cases (``make eco-bench``, 22 runs). Sign-off's
benches of both revisions take the run (``eco/metal.json``,
``eco/design.json``). Sign-off takes at most 12 runs, so the metal-fix
revision's list leaves out ``short`` and the second revision's
``reserve_held``, which ``make metal-bench`` and ``make eco-bench`` still run.

The run keeps its own expectations, so the scoreboard still applies every
write at its handshake in the other runs. Writes that wait through a reset
and are taken afterwards, partial strobes, overlapping core resets and resets
longer than the minimum are not exercised, and ``SLOT_LIMIT`` and ``CTRL`` are
judged on whether any credit arrives rather than on its first cycle.
