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
   * - ``tb/models/``
     - Behavioural SRAM and kit cell models for the project's own runs. Sign-off
       brings its own and does not list these files.
   * - ``tb/bench.mk``
     - ``make -f tb/bench.mk bench`` builds with Verilator and runs every run,
       ``bench-one RUN=name`` runs one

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
- Egress outputs hold while ``eg_valid`` is high and ``eg_ready`` low, framing is
  whole, and ``eg_valid`` does not fall inside a TLP.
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
     - Containment, Registers
     - R9, R10, R12, cases 3 and 4
   * - ``errors``
     - Over-long TLPs (flits 9 and 10 with ``in_eop`` and ``in_group_end``),
       missing ``in_sop``, a last flit without slot credit, a verdict without a
       group, a group without group credit, and a lost stream with every
       tracker entry taken. Counters, status bits and the returned credits.
     - Ingress errors
     - R13
   * - ``limits``
     - A stream without packet credits beside seven that must keep releasing.
       The buffer filled with the egress held, then released while flits
       arrive. One-flit TLPs with verdicts held against the 256 records.
       Stream 0 alone reaching its four groups of 64 flits, then stream 0
       alone at the workload shape after every stream has collected its group
       credits, failing below 40% of the cycles. ``SLOT_LIMIT`` lowered to 8
       and 0 and raised to 300 under traffic.
     - Slot credits, Group credits
     - R1, R4, P7, cases 1 and 5
   * - ``short``
     - Back-to-back one-flit TLPs on all streams. Reports the egress rate and
       fails below one TLP every two cycles.
     - Release (throughput)
     - R2
   * - ``order``
     - The next TLP of a stream arriving in each of 16 cycles around its
       predecessor's release, for passed and for marked groups. Verdicts in the
       cycle of ``in_group_end`` and one cycle later, with failures among them.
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

Where the specification leaves an outcome free (a ``REKEY`` or ``LOG_FREE``
write caught by a reset, or the two ways of counting a first-cycle flit that
has neither slot nor group credit), the bench reads the register, takes that
value into the model, and checks that later traffic agrees with it.

Not checked
-----------

- Scan and test mode. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0
  and ``scan_out`` is not looked at. The hold case of core-to-CSR paths in scan
  capture is a timing case.
- Exact cycles of credit pulses, the round-robin order of ``cr_group`` and of
  the release between streams. Credits are checked as bounds, and back-to-back
  release only through the workload and one-flit rates.
- Requests that meet across the clock crossing in one cycle: a re-key in the
  cycle of a failing verdict, ``LOG_FREE`` in the cycle a failure is logged, and
  a log read during logging. The bench holds verdicts back around these writes
  because their arrival cycle in the core is not visible at the pins. For an
  error counter cleared against an error, only a value of 0 or 1 and the order
  over the 21 offsets are checked.
- A flit without credit inside a completion (the specification does not say
  which flits it then carries), ``in_sop`` inside a TLP, verdicts on a lost
  stream, and the lost flag after a core reset alone.
- Packet credit counts above 255, and ``TRACKER_DEPTH`` other than 24.
- Whether the rare internal cases are reached at all: the only free slots lying
  in the bank being read (R1), a link waiting in its register, and a queue
  full at a TLP start. The protocol models cover them, and the limits run's
  whole-buffer phase aims at the first, but nothing in the bench counts them.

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

The mutants are drawn from the RTL, so each change to it draws a new set. On
1bd6a24 with the current bench (``make signoff-ci``, 2026-12-26) sign-off's
mutant check catches 27 of 30 mutants over all modules and 18 of 20 in control
logic. The ``contain`` run now catches the mutant that leaves ``mark`` out of
the clock-gate enable of tracker entry 16, because it fails the first of 17
groups held on stream 0 and the 16 behind it are marked with no other update.
The survivors and our reading of them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reading
   * - Bank 0 free map, a word's clock gate on the inverted clock
     - Updates that word half a cycle early, which the search registers seem
       to hide
   * - Bank 3 free map, one constant of the bit search inverted
     - In the netlist the flipped bit is merged with the found flag, so word
       11 looks empty whenever its lowest free slot is bit 9. That hides at
       most 7 free slots, which shows only when a flit finds every other slot
       in use. Credits stop 16 slots short of full (Wicklow-ICB ports and
       registers, Slot credits), and a fill phase tried in the limits run reached
       1,009 slots in use and was dropped
   * - TLP-record free map, one bit of a word's free never set
     - The record margin of 16 keeps at least 15 records free, so losing one
       record never shows at the pins
   * - Tracker, a verdict on a marked group that opens and closes in its own
       cycle
     - Needs a one-flit group that opens marked on an Insecure stream, gets
       its failing verdict in the cycle of ``in_group_end``, and a re-key that
       reaches the core in that same cycle; otherwise the stream is Insecure
       anyway and the outcome is the same. No run aligns a re-key that finely
   * - Allocator, reset value of the bank rotation
     - Changes only which bank takes the first write after reset

None of these has a better test yet, and each stays listed as a weakness of
the bench.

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
checks are as strict as before. In signoff_1 all 24 gate-level items pass, and
``make bench BENCH_RESET=2`` (Verilator random start) passes all 12 runs.

Coverage
--------

Sign-off's coverage check builds the bench with Verilator line and branch
coverage, adds up all twelve runs and counts each module once, however many
instances it has. The bar is 90% of the RTL's lines and 90% of its branches,
and the check is part of ``make signoff-ci``. On 2026-12-26 we ran it on the
RTL with the restructured free-map pick (1bd6a24), and it passed with the bench
unchanged::

   signoff run signoff/wicklow_icb.toml -j 4 --only coverage --out build/signoff/coverage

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
   * - ``rtl/release_scheduler.sv``, line 404
     - Stream head holding its value, after ``else if (append)``
