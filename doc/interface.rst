Wicklow-ICB ports and registers
===============================

Wicklow-ICB sits between the IDE decrypt engine of one x8 root port and the
root complex fabric. Decrypted TLPs come in as 256-bit flits, wait in a 32 KB
buffer until the tag check of their MAC group has passed, and then go out in
stream order. When a check fails, the block drops or poisons the group and
everything behind it on that stream. This page gives everything that can be
seen at the ports and registers. The plan covers the inside.

Conventions
-----------

A cycle is one period of ``clk``. An input is sampled at the rising edge of its
clock, and "in cycle n" means the value present before the n-th edge. A pulse is
one cycle high. All signals are active high unless their name ends in ``_n``.
The eight streams are numbered 0 to 7. ``TRACKER_DEPTH`` (24 in this revision)
is the number of MAC groups the block can hold.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - clk
     - Core reset, synchronous, active low
   * - ``in_valid``
     - in
     - clk
     - A flit is present
   * - ``in_stream[2:0]``
     - in
     - clk
     - Stream of the TLP, read on its first flit only
   * - ``in_sop``
     - in
     - clk
     - First flit of a TLP; ``in_hdr`` is valid
   * - ``in_eop``
     - in
     - clk
     - Last flit of a TLP
   * - ``in_group_end``
     - in
     - clk
     - Last flit of the last TLP of a MAC group (only with ``in_eop``)
   * - ``in_hdr[127:0]``
     - in
     - clk
     - TLP header, DW0 in bits 31:0, PCIe bit order within each DW
   * - ``in_data[255:0]``
     - in
     - clk
     - Flit payload
   * - ``vd_valid``
     - in
     - clk
     - A tag-check verdict is present
   * - ``vd_stream[2:0]``
     - in
     - clk
     - Stream of the verdict
   * - ``vd_pass``
     - in
     - clk
     - 1 when the tag check passed, 0 when it failed
   * - ``cr_slot[7:0]``
     - out
     - clk
     - Bit s pulses to give stream s one slot credit (one flit)
   * - ``cr_group[7:0]``
     - out
     - clk
     - Bit s pulses to give stream s one group credit (one MAC group)
   * - ``eg_valid``
     - out
     - clk
     - An egress flit is present
   * - ``eg_ready``
     - in
     - clk
     - The fabric takes the flit
   * - ``eg_sop``, ``eg_eop``
     - out
     - clk
     - First and last flit of a TLP
   * - ``eg_stream[2:0]``
     - out
     - clk
     - Stream of the TLP
   * - ``eg_poison``
     - out
     - clk
     - The TLP is a completion of a failed group, sent poisoned
   * - ``eg_hdr[127:0]``
     - out
     - clk
     - TLP header, valid with ``eg_sop``
   * - ``eg_data[255:0]``
     - out
     - clk
     - Flit payload
   * - ``eg_credit[7:0]``
     - in
     - clk
     - Bit s pulses to return one packet credit of stream s
   * - ``csr_clk``
     - in
     - 
     - CSR clock, 500 MHz, divided from ``clk`` outside the block
   * - ``csr_rst_n``
     - in
     - csr_clk
     - CSR reset, synchronous, active low
   * - ``axil_*``
     - 
     - csr_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``
   * - ``irq``
     - out
     - csr_clk
     - Error interrupt, level
   * - ``scan_en``
     - in
     - clk
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - clk
     - Test mode, 0 in functional operation; CSR registers run on ``clk``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk
     - Scan chains

The AXI4-Lite port has ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``,
``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``,
``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``.

Every output is driven from a flip-flop or is a constant (the AXI responses are
always OKAY), except ``scan_out``, which comes from
the last flop of each chain once the chains are inserted and is tied low before.

Clocks and resets
-----------------

``csr_clk`` is ``clk`` divided by two in the SoC's clock controller. Its rising
edges line up with every other rising edge of ``clk`` at the pins. Signals
between the two domains are timed as ordinary synchronous paths, so there is no
synchronizer anywhere in the block.

Both resets are synchronous and active low. Each goes through a two-stage
pipeline inside the block, so the logic behind it enters reset two edges after
the pin goes low and leaves it two edges after the pin goes high.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 cycles of ``clk``
     - Empties the buffer, the tracker and the write queues. Clears every
       credit count, the error counters and the egress. Keeps the CSR
       registers, the failure log and the Insecure flags, and clears the lost
       flags. A ``REKEY`` or ``LOG_FREE`` that takes effect while the core is
       in reset may be lost, and software writes it again after the reset.
   * - ``csr_rst_n`` alone
     - 4 cycles of ``csr_clk``
     - Returns the registers to their defaults and abandons any AXI transfer
       in progress. The error counters, ``OCCUPANCY`` and ``INSECURE`` are
       core state and keep their values. The core carries on with traffic.
   * - both
     - each its own minimum, overlapping by 2 cycles of ``csr_clk``
     - All of the above, and the Insecure flags and the log are cleared.

The minimum lengths cover the reset pipelines and the two-cycle pulse
hand-over between the domains, so that no pulse in flight survives the reset.
At power-up both resets must be asserted together.

No port accepts a transfer while the logic behind it is in reset.

- The AXI4-Lite ready outputs (``axil_awready``, ``axil_wready``,
  ``axil_arready``) and ``axil_bvalid`` and ``axil_rvalid`` are low from the
  first cycle after ``csr_rst_n`` is sampled low until the CSR logic leaves
  reset. A request presented then simply waits, and a transfer in progress is
  abandoned. A core event that arrives while the CSR logic is in reset does not
  set ``IRQ_STATUS``.
- The first rising edge of ``csr_clk`` at which ``csr_rst_n`` is sampled low
  is the reset edge. A write takes effect at one edge, two cycles after its
  handshake, and only if that edge comes before the reset edge. From the reset
  edge on no register loads, and no ``REKEY``, ``LOG_FREE`` or error-counter
  clear reaches the core, even though the CSR logic itself enters reset two
  edges later. For example, a ``REKEY`` write whose handshake is two cycles
  before the reset edge is dropped, and one whose handshake is three cycles
  before it takes effect. This holds from release 1.1 (the ``wicklow_icb_metal``
  and ``wicklow_icb_eco`` revisions). In release 1.0 and in the base revision
  a write that falls exactly on the reset edge still takes effect.
- While the core is in reset, ``cr_slot``, ``cr_group`` and ``eg_valid`` are
  low and flits, verdicts and ``eg_credit`` pulses are ignored.
- The core logic is out of reset from the third rising edge of ``clk`` at which
  ``rst_n`` is sampled high. With ``rst_n`` first high in cycle r, verdicts and
  ``eg_credit`` pulses are taken from cycle r + 2. The fabric may pulse its
  initial ``eg_credit`` from the fourth cycle after ``rst_n`` rises; an earlier
  pulse may be lost.
- A verdict in the first cycle after the core leaves reset finds no group and
  is counted as a verdict without a group.

A core reset must be applied together with a reset of the decrypt engine's
credit, group and verdict state towards this block, and of the fabric's packet
and credit state. The block cannot tell a verdict for a group that it held
before the reset from one for a new group, so an engine that kept its state
would have old verdicts matched to new groups (see the integration notes).

Ingress
-------

A TLP arrives whole, one flit per cycle with ``in_valid``, 1 to 8 flits long.
Its first flit has ``in_sop`` and carries the header on ``in_hdr``, and its last
has ``in_eop``. A header-only TLP is one flit with both. TLPs never interleave,
so the flits between an ``in_sop`` and the next ``in_eop`` all belong to one
TLP, and ``in_stream`` is read only on the first flit. An ``in_sop`` on a flit
while a TLP is in progress is ignored, and the flit is taken as the TLP's next
flit. The engine may leave any
number of idle cycles between flits.

A MAC group is a run of 1 to 8 TLPs of one stream. It opens with the first
TLP of a stream that has no open group, and ``in_group_end`` on the last flit of
its last TLP closes it. Each stream has at most one open group, and groups of
different streams interleave at TLP boundaries.

The kind of a TLP is taken from its header (DW0 bits 31:24, Fmt and Type).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Header
   * - completion
     - Type ``01010`` or ``01011`` (Cpl, CplD, CplLk, CplDLk)
   * - posted
     - Type ``00000`` with data (MWr), or Type ``10xxx`` (Msg, MsgD)
   * - non-posted
     - every other TLP

Slot credits
~~~~~~~~~~~~

Every flit needs one slot credit of its stream. The block gives slot credits by
pulses on ``cr_slot[s]``, at most one per stream per cycle. The engine may send
a flit of stream s once it holds an unspent credit of s, and spends it with the
flit. A credit pulsed in cycle n can be spent from cycle n + 1. Because TLPs
never interleave on the ingress, the engine must start a TLP only when it holds
credits for all of its flits. An engine that starts on part of them holds the
link for every stream until the block gives the rest, which rules 2 to 4 can
delay for as long as a verdict takes.

The block keeps, for each stream, its unspent credits (given and not yet spent)
and its slots in use (flits stored and not yet released or dropped). It gives
stream s a credit in a cycle only when all of these hold at the start of the
cycle:

1. unspent credits of s are fewer than 16;
2. slots in use plus unspent credits of s are fewer than ``SLOT_LIMIT[s]``;
3. free slots exceed the unspent credits of all streams by at least 8;
4. free TLP records exceed the unspent credits of all streams by at least 8.

The block gives stream s a credit in every cycle in which they all hold.

Rules 3 and 4 leave room for the eight credits that one cycle can give, so that
every credit has a free slot behind it and, since every TLP takes at least one
slot, every arriving TLP finds one of the 256 TLP records. The block applies
rules 3 and 4 with 16 in place of 8, because the credits given in one cycle
reach its count a cycle later. Credits therefore stop while 16 slots or
records beyond the unspent credits are still free. Rule 1 keeps idle
streams from holding the buffer: with only stream 0 active, the seven others
hold at most 112 credits between them, and stream 0 always gets its credits
back as its slots are freed.

Each ``SLOT_LIMIT[s]`` must be at least the largest group that the engine
sends on stream s (64 flits for eight 8-flit TLPs), or the stream can hang with
a group open, and a limit of 0 turns the stream off. A stream whose packets the
fabric holds back keeps up to its limit in slots, so the other streams are
protected only while the limits add up to no more than 1,024, as the defaults
do. With the defaults, rules 1, 3 and 4 can never stop every stream at once:
at most 504 slots and 128 records plus the unspent credits can be held, within
the 1,024 slots and 256 records.

A slot is freed when the release reads it, which is two to four cycles before
its flit is transferred on the egress, and a dropped flit frees its slot when it
is dropped. Seen from the ports, the flits held can therefore exceed the slots
in use by the flits waiting in the egress pipeline, at most 6. A slot read by
the release in cycle n counts as free from cycle n + 2. A TLP's record is freed
when the release starts it, except the first TLP of a group, whose record is
freed with the group's tracker entry. The ``SLOT_LIMIT`` values may add up to
more than 1,024. A lower limit written while a stream holds more only stops new
credits until the stream drops below it.

Group credits
~~~~~~~~~~~~~

Opening a group takes one tracker entry, for which the engine needs one group
credit of that stream. The block gives group credits by pulses on
``cr_group[s]``, at most one every two cycles, round robin among the streams
that qualify. Stream s qualifies when it holds no unspent group credit, and
the free tracker entries, less all unspent group credits, exceed the number of
other streams that hold no entry and no group credit. This keeps one entry for
every stream, so a stream whose packets the fabric holds back cannot take the
entries that other streams need to open a group. We cap the unspent group
credits at one per stream because idle streams keep what they hold, and with a
higher cap the seven idle streams could hold every entry but the one kept for a
stream working alone.

A tracker entry is freed when its group's verdict has arrived and every TLP of
the group has been started by the release or dropped.

Verdicts
--------

The decrypt engine sends exactly one verdict for every closed group, in the
order in which the groups of that stream closed, whatever state the stream is
in. A verdict on ``vd_stream`` applies to the oldest closed group of that stream
that has no verdict yet. A group that closes in the same cycle as the verdict
counts as closed. A verdict with no such group is counted as a verdict without
a group and dropped.

Release
-------

The head TLP of a stream may go out when

- it is complete (its ``in_eop`` has been taken), and
- its group has a passing verdict, or its group is marked for purge, or the TLP
  is damaged (see below), and
- the stream holds a packet credit, unless the TLP is a purged posted or
  non-posted request, which needs none.

Among the streams whose head TLP may go, the block picks round robin. A TLP goes
out whole and TLPs never interleave on the egress. Its flits follow one per
cycle, with one exception. When every free slot lies in the bank that the TLP in
flight reads next and a flit arrives, the flit is written to that bank and the
TLP's read waits a cycle, so ``eg_valid`` is low for one cycle between two of
its flits, once for each such flit. This can happen only while at least 768
slots are in use, within 8 cycles of a flit on ``in_valid``, and a receiver must
accept it as it accepts ``eg_ready`` stalls. TLPs of
one stream leave in the order in which they arrived. The order between streams
is free. Consecutive TLPs go out back to back when they belong to different
streams or are three flits or longer. A stream's next TLP can start three cycles
after its previous one started, so on one stream alone a two-flit TLP is
followed by one idle cycle and one-flit TLPs go out at one every three cycles.

A flit is transferred in a cycle with ``eg_valid`` and ``eg_ready`` both high.
While ``eg_valid`` is high and ``eg_ready`` low, every egress output holds its
value. ``eg_hdr`` is valid on the ``eg_sop`` flit, and ``eg_stream`` and
``eg_poison`` on every flit.

Each TLP that goes out takes one packet credit of its stream at its first flit.
A pulse on ``eg_credit[s]`` returns one. The count is up to 255 per stream and
does not go beyond it. The fabric pulses its initial credits after reset.

Latency. With the egress idle, ``eg_ready`` high, a packet credit free and the
TLP complete, a passing verdict in cycle n puts the TLP's first flit on the
egress (``eg_valid`` high) in cycle n + 7 at the latest.

Throughput. The block takes one flit per cycle in and sends one per cycle out,
with all streams active, TLPs of 256 bytes (8 flits), four TLPs per group sent
back to back, the streams taking turns by group, and each verdict 600 cycles
after the group's last flit. Runs of one-flit TLPs go out at a rate of at
least one every two cycles, because each needs a header and a descriptor access
on single-port memories.

Containment
-----------

A failing verdict on a group that is not marked for purge starts containment
on its stream.

1. The group and every group of the stream behind it, closed or open, are
   marked for purge, and the stream becomes Insecure. Passed groups ahead of it
   still go out.
2. While the stream is Insecure, every group that opens on it is marked for
   purge when it opens.
3. If the stream was not Insecure before and a log entry is free, the header of
   the group's first TLP with a stored flit and the stream go into the
   lowest-numbered free entry, and ``IRQ_STATUS.CONTAIN`` is set when the entry
   has been written, within 8 cycles of the verdict. A group with no stored
   flit logs a header of zeros. With the log full, ``IRQ_STATUS.LOG_FULL`` is
   set instead.

A marked group's TLPs leave through the ordinary release in purge mode. Posted
and non-posted TLPs are dropped, freeing their slots, and take no packet
credit. Completions go out with ``eg_poison`` high on every flit and the EP bit
(DW0 bit 14) of ``eg_hdr`` set, take a packet credit as usual, and keep their
payload. A marked group's TLPs may go before its verdict arrives.

A verdict on a group that is already marked for purge, passing or failing, only
records that the verdict has arrived. It does not change the Insecure flag,
mark other groups, log or interrupt. This matters after a re-key, when the
failing verdicts of groups received under the old key are still to come.

Software re-keys stream s by writing 1 to bit s of ``REKEY``, which clears the
Insecure flag. Only groups that open afterwards are affected: they are not
marked, and marked groups still drain by purge.

Ingress errors
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Error
     - What the block does
     - Counter
   * - Flit without slot credit
     - The flit is dropped and its TLP is damaged.
     - ``ERR_CREDIT``
   * - Group without group credit
     - The group opens on a free tracker entry if there is one. Otherwise every
       flit of the group is dropped and the stream is lost (below).
     - ``ERR_CREDIT``
   * - TLP over 8 flits
     - Flits 9 onwards are dropped, and the TLP is damaged. Counted once per
       TLP.
     - ``ERR_LENGTH``
   * - Missing ``in_sop``
     - A flit of a stream with no TLP in progress and without ``in_sop`` opens
       a damaged TLP with the header on ``in_hdr``.
     - ``ERR_SOP``
   * - Verdict without a group
     - The verdict is dropped.
     - ``ERR_VERDICT``

Each error except the verdict sets ``IRQ_STATUS.PROTOCOL``, and the verdict
sets ``IRQ_STATUS.VERDICT``. An ingress error or a verdict without a group in
cycle n is counted and sets its ``IRQ_STATUS`` bit by cycle n + 5. A dropped
flit still takes effect with its ``in_eop`` and ``in_group_end``, so the TLP
ends and the group closes in order. A dropped flit that arrived within credit
frees that credit, which the block then gives again by the rules above. A
damaged TLP stays in its place in the stream and leaves in purge mode with the
flits that were stored and the header of its first flit, whatever its group's
verdict. A TLP none of whose flits was stored leaves nothing.

A lost stream is Insecure, and a re-key does not clear it until the next core
reset, because its verdicts can no longer be matched to its groups. Groups
queued before the loss keep their own verdicts. The core reset clears the lost
flag and keeps the Insecure flag, so the stream then needs a re-key. The lost
flags read in ``INSECURE[15:8]``.

Registers
---------

The register block answers on the AXI4-Lite port. It takes a write when both
``axil_awvalid`` and ``axil_wvalid`` are high and answers with ``axil_bvalid``
in a later cycle; it takes a read on ``axil_arvalid`` and answers with
``axil_rvalid``. One write and one read may be in progress at once. Every
response is OKAY. An unmapped address reads 0, and a write to it is ignored.
Address bits 1:0 are ignored. ``axil_wstrb`` selects the bytes written, also for
bits that are written 1 to act.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4943_4201
     - Block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 is reserved for the slot reserve of the late revision and reads 0
       here. Other bits read 0. In the second revision bit 0 is
       ``SLOT_RESERVE`` (see Second revision: slot reserve).
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``CONTAIN``, 1 ``PROTOCOL``, 2 ``VERDICT``, 3 ``LOG_FULL``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0xF
     - Enables for the bits of ``IRQ_STATUS``
   * - 0x010
     - ``INSECURE``
     - RO
     - 0
     - 7:0 Insecure flag of each stream, 15:8 lost flag of each stream
   * - 0x014
     - ``REKEY``
     - WO
     - 
     - 7:0, writing 1 re-keys that stream. Reads 0.
   * - 0x018
     - ``LOG_STATUS``
     - RO
     - 0
     - 3:0 valid bit of each log entry
   * - 0x01C
     - ``LOG_FREE``
     - WO
     - 
     - 3:0, writing 1 frees that log entry. Reads 0. Freeing clears bit 31 of
       ``LOG_INFO`` and leaves the stream and header as they were.
   * - 0x020
     - ``ERR_CREDIT``
     - RO, write clears
     - 0
     - 15:0 count, saturating at 0xFFFF
   * - 0x024
     - ``ERR_LENGTH``
     - RO, write clears
     - 0
     - 15:0 count, saturating
   * - 0x028
     - ``ERR_SOP``
     - RO, write clears
     - 0
     - 15:0 count, saturating
   * - 0x02C
     - ``ERR_VERDICT``
     - RO, write clears
     - 0
     - 15:0 count, saturating
   * - 0x030
     - ``OCCUPANCY``
     - RO
     - 0
     - 10:0 slots in use
   * - 0x040 + 4s
     - ``SLOT_LIMIT[s]``
     - RW
     - 128
     - 10:0 slot limit of stream s. Stored as written, and a value over
       1,024 acts as 1,024.
   * - 0x100 + 32i
     - ``LOG_INFO[i]``
     - RO
     - 0
     - 31 valid, 2:0 stream
   * - 0x104 + 32i + 4w
     - ``LOG_HDR[i][w]``
     - RO
     - 0
     - Header bits 32w+31 to 32w of the logged TLP, w = 0 to 3

A write to an error counter clears it when at least one byte strobe is set.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its enable.
The error counters, ``OCCUPANCY`` and ``INSECURE`` are core state and read as
they stand. The failure log and the Insecure flags are kept through either
reset alone.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A slot freed and a credit due in one cycle
     - The credit decision uses the counts from the start of the cycle, and the
       freed slot counts as free two cycles after the read that frees it.
   * - A verdict in the same cycle as its group's ``in_group_end``
     - The verdict applies to that group.
   * - A verdict and a failing verdict's purge on one stream in one cycle
     - The verdicts apply in group order, as above.
   * - Re-key while marked groups are queued or a poisoned completion waits for
       a packet credit
     - Marked groups drain by purge. The first group that opens after the write
       is not marked.
   * - Re-key in the cycle a failing verdict arrives on that stream
     - The failure wins, and the stream stays Insecure. This holds for a
       failing verdict in the cycle of the write's effect edge or the cycle
       before it. An earlier one is cleared by the re-key.
   * - A failing verdict on a group that is already marked
     - Only the verdict's arrival is recorded.
   * - A write to ``IRQ_STATUS`` and a new event on the same bit
     - The event wins, and the bit stays set.
   * - A write to an error counter and an error in the same cycle
     - The counter reads 1 afterwards.
   * - A read of the log while a failure is logged
     - An entry's valid bit and fields change in one cycle, so ``LOG_INFO``
       returns the old or the new entry whole. Once valid, an entry does not
       change until it is freed. Software reads ``LOG_INFO``, then the header
       words, then frees the entry.
   * - ``LOG_FREE`` in the cycle a failure is logged
     - A failing verdict from the cycle of the write's effect edge on can take
       the freed entry. An earlier one takes the lowest entry that was free
       before the write.
   * - A read and a write of one register in the same cycle
     - The read returns the value before the write.
   * - Both resets together
     - Everything is cleared, the log and Insecure flags too.
   * - Core reset alone with a failure logged
     - The log and Insecure flags are kept. The queued groups are gone, and the
       first group that opens on an Insecure stream is marked for purge.

Second revision: slot reserve
-----------------------------

The second revision, ``wicklow_icb_eco``, keeps the last free slots of the
buffer for the streams that hold little of it. While the reserve is enabled
and fewer than 64 slots are free, a stream that holds more than 256 slots gets
no slot credit. Everything else on this page applies to both revisions.

The reserve is enabled by bit 0 of ``CTRL``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``SLOT_RESERVE``, 1 enables the slot reserve. Other bits read 0 and
       ignore writes.

``SLOT_RESERVE`` is written with byte strobe 0 and reads back as written. The
CSR reset clears it, so the reserve is off after power-up, and a core reset
alone keeps it, as it keeps every register.

The rule
~~~~~~~~

The reserve is a fifth condition on slot credits, next to rules 1 to 4 (see
Slot credits). While ``SLOT_RESERVE`` is 1, the block gives stream s no credit
in a cycle in which both of these hold at the start of the cycle:

- fewer than 64 slots are free, which means more than 960 slots in use;
- stream s holds more than 256 slots.

As for rules 1 to 4, a credit given in cycle n is pulsed on ``cr_slot[s]`` in
cycle n + 1.

"Free slots" are the count of rule 3, 1,024 less the slots in use (the value
that ``OCCUPANCY`` reads). An unspent credit does not make a slot less free. A
flit taken at the ingress in cycle n and stored is in use from cycle n + 2, and
a slot read by the release in cycle n is free from cycle n + 2.

"Holds" means the count of rule 2, the slots in use of stream s plus its
unspent credits. Credits in flight therefore count. A credit is held from the
cycle of its pulse on ``cr_slot[s]``, and it stays held when it is spent on a
flit that is stored. A flit taken in cycle n that is dropped gives its credit
back, and from cycle n + 2 it no longer counts.

The boundaries, with the counts at the start of the cycle:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Free slots
     - Held by s
     - Outcome for stream s
   * - 64
     - 256
     - The reserve does not act. Rules 1 to 4 decide.
   * - 64
     - 257
     - The reserve does not act. Rules 1 to 4 decide.
   * - 63
     - 256
     - The reserve does not act. A credit given now takes the stream to 257.
   * - 63
     - 257
     - No credit.

The reserve stops withholding in the first cycle that starts with the stream
at 256 held or with 64 slots free. While it acts, new credits cannot take a
stream past 257 held, because a credit is held from the very next cycle. A
stream can only exceed 256 held when its ``SLOT_LIMIT`` is 257 or more (rule 2
stops it at its limit), so with the default limits of 128 the reserve never
withholds a credit.

Meeting the other credit rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block gives a credit only when rules 1 to 4 and the reserve all allow it.
Whichever of them withholds the credit wins, and the reserve never gives a
credit that another rule withholds. The reserve only removes credits, so every
credit given still meets rules 1 to 4, and the guarantees of rules 3 and 4 (a
free slot and a free TLP record behind every unspent credit) hold unchanged.

Credits already given are never taken back. A stream stopped by the reserve
can still spend the unspent credits it holds, at most 16 by rule 1, and those
flits are stored. The reserve therefore bounds new credits and is not a hard
floor of 64 free slots. For example, a stream at 300 held with 16 unspent
credits when the free slots fall to 63 still sends its 16 flits, which leaves
47 free, and gets no further credit until it is back at 256 held or 64 slots
are free. The streams at 256 held or fewer still get credits for as long as
rule 3 allows (free slots at least 16 above all unspent credits).

Changing the bit
~~~~~~~~~~~~~~~~

``SLOT_RESERVE`` acts on the credit decisions directly from its register, with
no synchronizer, as ``SLOT_LIMIT`` does. A write takes effect at the
``csr_clk`` edge at which ``axil_bvalid`` rises, and the credit decisions from
that edge onwards use the new value. The pulses on ``cr_slot`` therefore follow
the new value from the second ``clk`` cycle in which ``axil_bvalid`` is high.
The pulses of the first such cycle were decided with the old value.

Setting the bit while credits are pending leaves them with the engine. A
stream that then holds more than 256 slots, with fewer than 64 free, gets no
new credit and spends those it has. Clearing the bit returns every stream to
rules 1 to 4 at the same point, so a stream that was stopped only by the
reserve can be pulsed again in the second ``clk`` cycle in which
``axil_bvalid`` is high.

A CSR reset clears the bit at the third ``csr_clk`` edge at which
``csr_rst_n`` is sampled low, and credit decisions from that edge onwards are
made without the reserve.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - First revision (``wicklow_icb``)
     - Second revision (``wicklow_icb_eco``)
   * - ``CTRL`` bit 0
     - Reads 0, writes are ignored
     - ``SLOT_RESERVE``, RW, reset 0
   * - Slot credits
     - Rules 1 to 4
     - Rules 1 to 4, and the reserve while ``SLOT_RESERVE`` is 1
   * - ``ID``
     - 0x4943_4201
     - 0x4943_4201

With ``SLOT_RESERVE`` at 0 the second revision behaves as the first at every
port, cycle for cycle. The ``ID`` register is the same in both, so software
that must know the revision writes 1 to ``CTRL`` bit 0 and reads it back.
