Protocol models
===============

Ordering, replay and containment are the main job of Wicklow-ICB, so we check
the protocol with two small Murphi models before the RTL exists, and we keep an
executable reference model of the specification for throughput and for the
testbench. The Murphi models are checked with rumur, and each runs at the
smallest size at which its requests collide.

- ``model/icb_messages.m`` is the message level. The decrypt engine, the block,
  the fabric and software exchange whole TLPs, group ends, verdicts, slot,
  group and packet credits, re-keys and core resets.
- ``model/release_pipeline.m`` is the release pipeline and the ingress writer,
  one rule per clock cycle, with the tables of the Memories and Units sections
  of the architecture.
- ``model/icb_model.py`` is the reference model of the ports and registers at
  transaction and cycle level, written in Python with the standard library.

``make model`` builds and runs every design check and fails
when one reports an error or does not finish in 300 s. ``model-bad`` runs the
same models with a planted fault or an undersized configuration, and fails
unless every one of them is caught. ``model-test`` runs the reference model's
tests, and ``model-rates`` prints its throughput table. The C code that rumur
writes is built with ``cc -O2 -mcx16`` and runs on three threads. Everything is
written to ``build/model/``.

Message model
-------------

Each stream of the block keeps its TLPs in arrival order, its groups in close
order with their state (open or closed, marked, verdict, TLPs still stored),
its slots in use, its unspent slot and group credits, its packet credits and
its Insecure flag. The block follows the specification:

- Slot credits follow rules 1 to 4 and go to every qualifying stream in the
  same step, so that the margin of rules 3 and 4 is exercised.
- One group credit goes out per step, with the reservation that keeps an entry
  for every stream that holds no entry and no group credit.
- A verdict is matched to the oldest closed group without one, and a failure
  marks that group and every group behind it.
- The head TLP of any stream whose group has passed or is marked may leave.
  Purged requests are dropped without a packet credit and purged completions
  are sent poisoned.
- A tracker entry is freed only when its verdict has arrived and its TLPs have
  left.

The engine sends a TLP only within its credits, opens a group only with a
group credit, and sends exactly one verdict for every closed group, in close
order, passing or failing at its own choice. The length of its next TLP is
fixed before the credits for it arrive, so a shortage of credits cannot be
dodged by sending a shorter TLP. The fabric returns packet credits at any time
and may withhold them. Software may re-key an Insecure stream at any time. A
core reset empties the block and resets the engine and the fabric with it, and
keeps the Insecure flags.

A message that the receiving state does not expect stops the check with an
error: a TLP without slot credit or without a free slot or record, a group
without group credit or without a tracker entry behind the credit, a verdict
with no closed group, and a TLP that reaches the fabric without a packet
credit. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - Unspent slot credits never exceed the free slots or the free records,
       unspent group credits never exceed the free tracker entries, and every
       stream stays within its limit. Slots in use equal the flits stored, and
       the TLPs stored equal the TLPs counted in their groups.
   * - Verdicts
     - The engine's count of verdicts due equals the tracker's count of closed
       groups without a verdict, so a verdict can never land on the wrong
       group.
   * - Data
     - A TLP that leaves unpoisoned belongs to a group whose verdict passed and
       that was never marked. A request is dropped, and a completion
       poisoned, only when its group is marked. The marks and the Insecure
       flags equal those of a reference kept apart from the design in the
       model, which applies the containment rules of the specification.
   * - Order
     - Each stream keeps its TLPs in arrival order, and the release takes the
       head, so order at this level follows from the release rule. The
       pipeline model checks order through the linked tables.
   * - Deadlock
     - rumur's deadlock check, and a liveness property. From every reachable
       state, a state can be reached in which every stream that the fabric
       does not hold back has no TLP stored, and every stream that is still
       sending holds a group credit or an open group. With a core reset still
       to come the property holds trivially, so it is decided on the states
       after the reset.

Three configurations are run. The main one has the core reset and the
deadlock check. The hold-back one lets the fabric withhold packet credits of
one stream for good (second review, case 5). The idle one lets one stream stop
sending for good while it keeps receiving credits (case 1). Those two turn off
rumur's deadlock check, because a quiet end state is then legal, and keep the
liveness property.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Size
     - Design
     - Main
     - Hold-back
     - Idle
     - Scaled from
   * - Streams
     - 8
     - 2
     - 2
     - 2
     -
   * - Slots
     - 1,024
     - 8
     - 9
     - 8
     -
   * - TLP records
     - 256
     - 6
     - 8
     - 6
     -
   * - Tracker entries
     - 32
     - 3
     - 2
     - 2
     -
   * - ``SLOT_LIMIT``
     - 128
     - 4
     - 4
     - 8
     -
   * - Rule 1 cap
     - 16
     - 2
     - 2
     - 2
     -
   * - Margin of rules 3 and 4
     - 8
     - 2
     - 2
     - 2
     - one credit per stream
   * - Group credit cap
     - 1
     - 1
     - 1
     - 1
     -
   * - TLP length
     - 1 to 8 flits
     - 1 or 2
     - 1 or 2
     - 1 or 2
     - request 1, completion 2
   * - TLPs per group
     - 1 to 8
     - 1 or 2
     - 1 or 2
     - 1 or 2
     -
   * - Packet credits per stream
     - 255
     - 1
     - 1
     - 1
     -

The main configuration adds up the limits to the whole buffer, as the default
limits do, so rules 3 and 4 both hold credits back there. Covers in the model
confirm that every case of interest is reached: credits held back by rule 3
and by rule 4, a group credit held back by the reservation, the last free
entry given, a marked group draining before its verdict, a poisoned
completion, a verdict for a group that has drained, a failing verdict of a
marked group after a re-key, and a stream still Insecure after a core reset.

Release pipeline model
----------------------

Each rule firing is one clock cycle with three inputs: the ingress flit (none,
the next flit of the TLP in progress, or the first flit of a TLP of either
stream), a go signal per stream that stands for the tracker and the packet
credits, and a hold that stands for egress backpressure. The ingress sends
only into a free slot and record, as its credits guarantee.

The model holds the free map of each bank, the payload and next-pointer
macros of each bank, the one-entry link register, the TLP record free map, the
header and descriptor macros with their write queues, each stream's tail flops,
each stream's head record with the scheduler's prefetched descriptor, and the
TLP in flight. Every macro has one access per cycle. The stalls and bypasses
are those of the architecture and of review findings R1, R2 and R3:

- The payload write goes to the lowest bank other than the one being read.
  When only the read bank has a free slot, the write takes it and the release
  skips its read for that cycle (R1).
- A next-pointer link goes into its predecessor's bank, or into the link
  register when that bank is read in the same cycle. The register is forwarded
  to a read of its address.
- Header and descriptor writes wait in their queues for a cycle without a
  read, and reads return the newest queued entry for their record. When either
  queue is full at the start of a cycle, its write takes the macro and no TLP
  starts in that cycle (R2).
- A descriptor lives in the tail flops until its stream's next TLP arrives,
  and reads of it use the tail flops. Every change that the writer makes to
  them also updates the scheduler's copy in the same cycle (R3).

Each flit carries its stream, its TLP's sequence number (modulo 4) and its
index. The checks are: a released flit is the next one expected on its stream
(no flit lost, duplicated or reordered), the header read at a TLP start belongs
to that TLP, no slot, next pointer, header or descriptor is read before it is
written, no write goes to a slot in use, no payload bank is read and written in
one cycle, the link register and the queues never overflow, every queued TLP is
reachable from its stream's head, and the buffer can always drain. Covers show
that each collision happens: the write taking the read bank, a link waiting in
the register and forwarded to a read, a TLP start delayed by a full queue,
reads served from both queues, the writer updating the prefetched copy (next
TLP and flit count), and a new TLP linking to the TLP that starts in the same
cycle.

The sizes are two streams, two banks of two slots, three TLP records, write
queues of two entries and TLPs of one or two flits. The queues are two deep
rather than four because with three records a four-entry queue fills only with
writes to records already freed, and R2 needs a full queue.

Results
-------

These are the figures of ``make model model-bad`` on three
threads, from one run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Check
     - States
     - Seconds
     - Result
   * - ``msg_main``
     - 3,865,160
     - 149
     - no error, liveness holds
   * - ``msg_hold``
     - 569,492
     - 24
     - no error, liveness holds
   * - ``msg_idle``
     - 608,644
     - 28
     - no error, liveness holds
   * - ``pipe_main``
     - 1,409,531
     - 159
     - no error, liveness holds

The message checks take 201 s together and the pipeline check 159 s, each
under the five minutes allowed.

Each check of ``model-bad`` must fail. The first group plants a fault that
the design rules forbid, and the second runs the design at a size or setting
outside the rules that we derive below. Each failure is a case for the
testbench, and the last column gives the bench run that covers it, or says
that none does yet.

.. list-table::
   :header-rows: 1
   :widths: 17 20 35 28

   * - Check
     - Change
     - Counterexample
     - Bench run
   * - ``msg_recontain``
     - a failing verdict of a marked group restarts containment
     - Two one-TLP groups on a stream. The first fails, so both are marked.
       Software re-keys, and the second group's late failing verdict sets
       Insecure again.
     - ``+test=contain``, late failing verdicts after a re-key
   * - ``msg_early_free``
     - a marked group's entry is freed when its TLPs have left
     - The first of two closed groups fails and both drain by purge. The
       second group's entry goes before its verdict, and the engine then owes
       a verdict that the tracker no longer expects (R12).
     - ``+test=contain``, a failure followed by further groups
   * - ``msg_margin``
     - margin 1 instead of one per stream
     - Both streams get a credit in the same step while only one record is
       spare, so an unspent credit has no record behind it.
     - ``+test=limits``, one-flit TLPs with verdicts held (records against credits)
   * - ``msg_no_cap``
     - no rule 1 cap
     - One stream goes idle and keeps collecting credits until rules 3 and 4
       hold back the other, which waits forever to finish an open group (case
       1).
     - ``+test=limits``, stream 0 alone
   * - ``msg_no_reserve``
     - no group-credit reservation
     - The fabric holds one stream back. That stream takes both tracker
       entries and the other stream never gets a group credit (case 5).
     - ``+test=limits``, stream 2 without packet credits
   * - ``msg_few_records``
     - 7 slots and 5 records
     - Each stream has a one-flit TLP stored in an open group, one credit, and
       a two-flit TLP to send. Rule 4 counts both unspent credits against the
       three free records, so neither stream gets its second credit.
     - not in the bench: at the full size, rules 3 and 4 keep this case out of reach (see the rules below)
   * - ``msg_low_limit``
     - ``SLOT_LIMIT`` 3
     - Each stream holds a two-flit TLP of an open group and needs two more
       credits for the next, but its limit allows only one.
     - not in the bench as such: ``+test=limits`` sets ``SLOT_LIMIT`` to 8 and 0 under traffic, but no run holds a stream at a limit below its group
   * - ``msg_hold_shared``
     - ``SLOT_LIMIT`` 9, limits add up to twice the buffer
     - The fabric holds back a stream that holds five of the nine slots, so
       rule 3 stops the other stream's credits before it can finish its
       group.
     - not in the bench
   * - ``pipe_stale_copy``
     - the writer does not update the scheduler's copy
     - Stream 0 receives a two-flit TLP D, then TLP E, which fills in D's next
       field. D starts from its stale copy, the head is lost, and E is orphaned
       (R3).
     - ``+test=order``, the next TLP in each cycle of the release
   * - ``pipe_copy_next``
     - the copy gets only the next field
     - The scheduler copies a two-flit tail TLP after its first flit. Its last
       flit never reaches the copy, so the TLP never looks complete and the
       stream stops.
     - ``+test=order``, the same case; whether the copy was taken before the last flit is not measured
   * - ``pipe_no_skip``
     - the release does not skip its read
     - A flit arrives while the only free slots lie in the bank that the
       release reads, so the bank is read and written in one cycle (R1).
     - ``+test=limits``, whole buffer; the bench does not measure whether the case was reached
   * - ``pipe_queue``
     - a TLP starts with a full queue
     - Three one-flit TLPs arrive back to back and each starts the cycle after
       it arrives. The header queue never drains and overflows on the third
       (R2).
     - ``+test=short``
   * - ``pipe_link``
     - the link register is not forwarded
     - The second flit of a TLP arrives while the release reads the bank
       that holds the first, so the link waits in the register. The TLP
       starts in the next cycle from that same bank, and the second flit's
       address comes from the macro before the link is written.
     - not confirmed in the bench: no run measures whether a link waited in the register

Every counterexample took under a second to find except the three liveness
failures, which need the whole state space (``msg_no_cap`` 36 s,
``msg_no_reserve`` and ``msg_hold_shared`` 33 s each).

Rules for the specification
---------------------------

Writing the models needed these decisions. The first group belongs in the
plan, the second in the specification of the ports and registers.

Release pipeline:

1. Every change that the writer makes to a tail descriptor (flit count, end of
   TLP and next TLP) also updates the scheduler's copy of it in the same
   cycle. R3 names only the next field, and ``pipe_copy_next`` shows that the
   copy of a TLP still being received also goes stale.
2. When the scheduler starts its stream's tail TLP, the tail flops are cleared
   in the same cycle. A TLP of that stream arriving in the same cycle becomes
   the head and the tail, and no descriptor is written for the TLP that
   starts.
3. A TLP start reads the header and the descriptor macros in the same cycle.
   In any cycle without a start each write queue drains one entry. A queue
   that is full at the start of a cycle blocks a TLP start in that cycle.
4. A TLP record is freed when its TLP starts release, except the record of a
   group's first TLP, which is freed with the group's tracker entry. A slot is
   freed when its flit is read. A queued write that drains into a record freed
   meanwhile does no harm, because the queues drain in order and reads take the
   newest entry.
5. The link register drains before a new link takes a next-pointer port, and
   it is cleared when the release reads its slot, since the read has used it
   by forwarding. With these rules one entry is enough.

Ports and registers:

6. ``SLOT_LIMIT[s]`` must be at least the largest group that the engine sends
   on stream s (64 flits for eight TLPs of 256 bytes), or the stream can stop
   for good waiting for credits. A limit of 0 turns the stream off.
7. Rules 1, 3 and 4 cannot stall every stream at once. A stream that waits for
   credits to finish a group holds fewer than 64 slots, stored or as unspent
   credits, and at most 14 records and unspent credits together (7 TLPs and
   fewer credits than its next TLP's 8 flits). An idle stream holds at most
   16 unspent credits. In the worst case eight streams hold 8 x 63 = 504
   slots and 8 x 16 = 128 records and credits, which leaves more than the
   margin of 8 free out of 1,024 slots and 256 records, so some stream always
   gets its credit. Any change to the cap, the margin or the sizes must keep
   this, and ``msg_few_records`` shows the stall when it is broken.
8. A stream whose packets the fabric holds back keeps up to ``SLOT_LIMIT``
   slots, in use or as unspent credits. Other streams keep running as long as
   the limits add up to no more than 1,024, as the defaults do. With larger
   limits a held stream can stop all the others (``msg_hold_shared``).
9. A failing verdict on a group that opened before a re-key and was not
   marked still starts containment after the re-key. It marks the groups
   behind it, including those opened after the re-key, and sets Insecure
   again. This follows the containment rules as written, and we state it so
   that the testbench expects it.
10. For a group that opens without a group credit, a free tracker entry is one
    that is neither in use nor promised to an unspent group credit.
11. A core reset alone clears the lost flags and keeps the Insecure flags, so a
    re-key works again after it. The ingress errors section says this, while
    the reset table lists the lost flags only under both resets.
12. A purged request walks its slots through the release loop like any TLP,
    one flit per cycle, without appearing at the egress.
13. A TLP none of whose flits was stored (each dropped for lack of credit)
    takes no release cycle and leaves no trace at the egress.
14. An ``in_sop`` on a flit while a TLP is in progress is ignored, and the
    flit is taken as the TLP's next flit.

Decisions 10 to 14 come from the reference model and are not model-checked.

What the models leave out
-------------------------

The message model takes each TLP whole, fixes the length by kind (requests one
flit, completions two) and has no ingress errors, lost streams, registers or
interrupt. It picks among the streams that may release in any order, which
covers round robin, and it gives slot and group credits in separate steps. One
core reset happens in the main run and none in the others. The hold-back and
idle checks run with two tracker entries, because with three they did not
finish in five minutes, and only one stream at a time goes idle or is held
back. The liveness property says that the buffer can drain, not that it must
under fair scheduling.

The pipeline model has no tracker and no packet credits (the go input stands
for both) and treats a purged TLP like any other, since it walks the same
tables. Egress backpressure stops the loop for the cycle instead of filling a
skid buffer. The allocator takes the lowest free slot of the lowest allowed
bank. The failure log, the CSRs and the resets are in neither model.

Reference model
---------------

``model/icb_model.py`` follows the specification cycle by cycle at the level
of whole flits: slot credits by rules 1 to 4 from the counts at the start of
the cycle, group credits one per cycle round robin with the reservation,
verdict matching including a group that closes in the same cycle,
containment, purge and poisoning (``eg_poison`` and the EP bit), re-key,
ingress errors with their counters, the failure log, the round-robin release
of one flit per cycle, and the single-port header and descriptor macros with
their four-entry write queues. A verdict reaches the scheduler's pick two
cycles after the pins. The model does not track banks or the egress pipeline,
so it gives the order and the counts exactly and the latency only roughly.

The sustained workload has eight streams of 8-flit TLPs, four TLPs per group
and verdicts 600 cycles after each group's last flit. The engine sends a whole
group before it turns to another stream and starts a TLP only when it holds
credits for all of its flits. The fabric is always ready and returns each
packet credit four cycles after the TLP's first flit. ``model-rates`` measures
cycles 8,000 to 24,000:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``TRACKER_DEPTH``
     - Egress rate
     - Tracker entries in use
     - Slots in use
   * - 16
     - 76.9%
     - 16.0
     - 487
   * - 32
     - 100.0%
     - 20.8
     - 633
   * - 48
     - 100.0%
     - 20.8
     - 633

At depth 32 a group lives about 670 cycles and a new one opens every 32, so
about 21 entries are in use, as the architecture estimates. Its 680 slots
assume that every entry holds its 32 flits for the whole time. The model
gives 633 because a group's flits arrive and leave over 32 cycles each. At 16
the tracker limits the rate to about 16 of the 21 entries needed.

The engine's order matters. With ``--interleave`` it sends the TLPs of all
eight streams in turn instead of a group at a time. Each group then takes
about 256 cycles to arrive, 31.3 entries are in use at depth 32 (still at full
rate), and depth 16 gives only 51.0%. The requirements' figures hold for an engine that sends
a group's TLPs together.

``model/test_icb_model.py`` checks full rate at depth 32, a rate between 70%
and 90% at depth 16, one-flit TLPs at one every two cycles, purge and
poisoning of a failed group and of groups opened while Insecure, a late
failure after a re-key, a core reset, a verdict without a group, an over-long
TLP, and per-stream order under random traffic. It runs in about a second.
With the depth-16 case changed to run at depth 48, the test fails as it
should, reporting a rate of 100%.
