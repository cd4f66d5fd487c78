Wicklow-ICB plan
================

Wicklow-ICB holds the decrypted TLPs of one x8 root port until the IDE tag
check of their MAC group has passed, and then sends them on to the root complex
fabric in stream order. A failed check is contained: the group's requests are
dropped, its completions go out poisoned, the rest of the stream is purged the
same way, and the stream stays Insecure until software re-keys it. The block is
one flat level, ``wicklow_icb``, in ASAP7 at 1.0 GHz, with about 48,000 standard
cells and 22 SRAM macros. What the ports and registers do is specified in
"Wicklow-ICB ports and registers", and this plan describes the inside.

We keep the design flat because the release loop ties the allocator, the
scheduler and all four payload banks together in one cycle. Any partition
boundary would cut it.

Data flow
---------

A flit enters at the west edge, is written into a free slot of one of four
payload banks, and waits there with the rest of its TLP. The TLP's header and
descriptor go into two shared macros at the centre of the die. When the tag
check of its group passes, the release loop reads the TLP back slot by slot and
the egress pipeline at the east edge sends it to the fabric. Data therefore
flows west to east along the length of the die, and every bank sits on that
path.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``ingress_writer``
     - West-edge input registers, TLP and group tracking, protocol checks, the
       payload, header, descriptor and next-pointer writes with their queues
   * - ``slot_allocator``
     - The 1,024-bit slot free map in four bank quarters with a precomputed
       free slot per bank, the 256-bit TLP record free map, per-stream slot
       counts, occupancy, and slot credit return
   * - ``verdict_tracker``
     - ``TRACKER_DEPTH`` group entries (stream, state, TLP count), the order of
       each stream's groups, verdict matching and group credits
   * - ``release_scheduler``
     - The release loop, each stream's head TLP and prefetched descriptor,
       packet credits, the egress pipeline and its skid buffer
   * - ``containment_unit``
     - Purge marking, Insecure and lost flags, the four-entry failure log and
       the error events
   * - ``csr_block``
     - AXI4-Lite slave and registers on ``csr_clk``
   * - ``payload_bank``
     - Four payload macros and the bank's next-pointer macro, used four times
   * - Wrappers
     - ``sram_256x64``, ``sram_256x32``, ``sram_256x128``, ``clock_gate``,
       ``clock_mux``, ``reset_pipe``

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Memory
     - Macro
     - Count
     - Organisation
   * - Payload
     - ``fakeram_256x64``
     - 16
     - Banks 0 to 3, four macros per bank for bits 63:0 to 255:192, 256 slots
       of 256 bits per bank
   * - Next pointer
     - ``fakeram7_256x32``
     - 4
     - One per bank, the next slot of each slot within its TLP
   * - Header
     - ``fakeram_256x128``
     - 1
     - One entry per TLP record
   * - Descriptor
     - ``fakeram7_256x32``
     - 1
     - Per TLP record: stream (3 bits), kind (2), flits minus one (3), group
       (6), first slot (10), next TLP record (8)

A slot number is {bank, index}. Each stream's TLPs form a linked list through
the descriptors' next-record field, and each TLP's flits form a list through
the next-pointer macros. Every macro is single port, so the release read and
the ingress write must use different banks in a cycle. The allocator writes the
incoming flit into the precomputed free slot of a bank other than the one being
read. When the only free slots are in the bank being read, the write takes that
bank and the release skips its read for the cycle. Next-pointer links, headers
and descriptors that collide with a read wait in small queues that are
forwarded to any read of their address.

Die and core
------------

The outline is a rectangle four times as long as it is wide, at 52% starting
utilization of cells and macros over the core. The macro sizes come from the
kit's LEF files.

.. list-table::
   :header-rows: 1
   :widths: 30 24 10 36

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 16
     - 16 x 702.24 = 11,235.8
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 5
     - 5 x 351.12 = 1,755.6
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1
     - 1,404.5
   * - All macros
     -
     - 22
     - 14,395.9

The standard-cell area below is the pre-synthesis estimate. It is replaced by
the area of the first synthesis, and the floorplan script computes the outline
from the synthesized netlist in the same way.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell area source
     - Cells (um2)
     - Core (um)
     - Die (um)
   * - Pre-synthesis estimate
     - 7,500
     - 406.13 x 103.68
     - 410.45 x 108.00
   * - First synthesis with scan flops (runs depth_1 and place_2, ``TRACKER_DEPTH`` 24)
     - about 6,540
     - 405.27 x 99.36
     - 409.59 x 103.68

For the estimate, cells and macros take 7,500 + 14,395.9 = 21,895.9 um2, and
at 52% the core is 21,895.9 / 0.52 = 42,107.5 um2. At 4:1 its height would be
sqrt(42,107.5 / 4) = 102.6 um. The height is rounded to a whole number of
eight-row groups (8 x 0.27 = 2.16 um), which gives 48 x 2.16 = 103.68 um, and
the length follows as 42,107.5 / 103.68 = 406.13 um on the 0.054 um site grid.
The die adds 2.16 um on every side, 410.45 x 108.00 um.

The rows come in groups of eight so that a macro flush with the north edge has
its M4 pins on the M4 tracks, as one flush with the south edge does.

Floorplan
---------

The macros stand in columns along the length. Each bank is a back-to-back pair
of payload macros against the north edge (bits 127:0) and another against the
south edge (bits 255:128), each pair with its pins facing outward. The bank's
next-pointer macro stands beside the north pair, 20 um away, so that the pair's
east pins and the next-pointer pins share one channel. At the centre the
descriptor macro stands against the north edge and the 84 um header macro
against the south edge, 20 um further east, with both pin faces turned into the
channel between them. The tracker and the scheduler use the 61.7 um below the
descriptor macro and that channel. The input registers sit at the west edge,
and the egress registers, skid buffer, CSRs and failure log sit at the east
edge. Each bank's quarter of the free map and its bank-select logic lie in the
spine between its north and south macros.

.. code-block:: text

    west                                                                                        east
    +----------------------------------------------------------------------------------------------+
    | in  |[p0 p1]  np0 |  |[p0 p1]  np1 |  |DESC         |  |[p0 p1]  np2 |  |[p0 p1]  np3 |  eg  |
    |     | alloc q0    |  | alloc q1    |  |tracker [HDR]|  | alloc q2    |  | alloc q3    |  csr |
    |     |[p2 p3]      |  |[p2 p3]      |  |sched   [HDR]|  |[p2 p3]      |  |[p2 p3]      |  log |
    +----------------------------------------------------------------------------------------------+

The column widths along the length are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Column
     - Width (um)
     - Make-up
   * - Bank
     - 61.80
     - 2 x 16.72 pair, 20 channel, 8.36 next-pointer macro
   * - Centre
     - 45.08
     - 8.36 descriptor, 20 channel, 16.72 header
   * - Seven gaps
     - 406.13 - 4 x 61.80 - 45.08 = 113.85
     - 16.26 each, two of them at the east edge

The gaps hold the allocator and writer logic between banks and the edge
registers. At the pre-synthesis estimate the gaps are 16.26 um, under the 18 um
minimum that the floorplan script asks of them. The first synthesis gave less
cell area than the estimate (about 6,540 um2 with the scan flops, from the core
of 405.27 x 99.36 um that the floorplan stage sized), so the flow narrows the
channels beside the next-pointer and descriptor macros from 20 to 10 um and
leaves them without rows, for routing only. The seven gaps are then (405.27 - 4 x 51.80 - 35.08) / 7 = 23.3 um each. Vertically the estimated core has 103.68 - 2 x 42 = 19.68 um of
spine between the macro rows, and 61.68 um below the descriptor macro. In the
core that the first synthesis gave these are 15.36 um and 57.36 um.

Pins
~~~~

The long north and south edges abut sibling ports and carry no pins. The flit
buses follow the macros that hold their bits.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Band
     - Pins
   * - West
     - north of the middle band
     - ``in_hdr[127:0]``, ``in_data[127:0]``
   * - West
     - middle 24 um
     - ``clk`` at the exact middle (M4), the other ``in_*`` controls,
       ``vd_*``, ``cr_slot``, ``cr_group``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]``
   * - West
     - south of the middle band
     - ``in_data[255:128]``
   * - East
     - north of the middle band
     - ``eg_hdr[127:0]``, ``eg_data[127:0]``
   * - East
     - middle 24 um
     - ``eg_*`` controls, ``eg_ready``, ``eg_credit``, ``axil_*``, ``irq``,
       ``csr_clk``, ``csr_rst_n``, ``scan_out[15:0]``
   * - East
     - south of the middle band
     - ``eg_data[255:128]``

Pins use M4 and M6.

Routing resources
~~~~~~~~~~~~~~~~~

In this kit M5 and M7 are vertical, and the macros block M1 to M4. Along the
length, a macro row is therefore crossed only on M6, while the spine has M2,
M4 and M6. The technology LEF gives M6 a horizontal pitch of 0.064 um, and the
platform's track script lays the M6 tracks at that pitch (y offset 0.016 um).
A 42 um macro row thus holds 42 / 0.064 = 656 M6 tracks. The power vias that
drop from each M8 strap to M5 take about 3 of them (see the power grid), and
10.5 straps cross a row, so about 625 tracks are left.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Region
     - Horizontal tracks
     - Main demand
   * - North macro row
     - M6: about 625
     - write data 127:0, read data 127:0, and ``in_hdr`` in the west half or
       ``eg_hdr`` in the east half, about 384 tracks (61%)
   * - South macro row
     - M6: about 625
     - write and read data 255:128, about 256 tracks (41%)
   * - Spine (19.68 um)
     - M2: 510, M4: 410, M6: 307
     - bank selects, free-map results, addresses, the clock trunk

At the centre the header macro also blocks M1 to M4 in the spine, so spine
routes on M2 and M4 pass it in the 19.68 um above it. The floorplan is judged
by the congestion of these layers at global routing.

The late change (a slot reserve behind one new register bit) will add up to
300 cells on the credit path in the allocator region. No area is fenced off
for it. ``make eco-room`` measures the free area around the allocator's
per-stream registers and the credit outputs, 5 um beyond their box: on the
routed database of droute_2 the box runs from (261.5, 16.6) to
(400.5, 42.3) um and 1,567 of its 3,567 um2 are free (44%), against about
50 um2 for 300 cells. The enable bit is reserved as bit 0 of ``CTRL``
(Wicklow-ICB ports and registers, Registers).

Release loop
------------

The release loop is one cycle and is never pipelined. In one cycle it picks a
stream (round robin among those whose head TLP is releasable and has its packet
credit) or continues the TLP in flight, drives the read address of the payload
bank and its next-pointer macro, advances the head and the occupancy count,
returns the freed slot's credit, and passes the read bank to the allocator,
which steers the same cycle's ingress write to another bank.

The longest path starts at a next-pointer macro, whose output is the next slot
of the TLP in flight, and ends at the address pins of the farthest bank. The
budget below is at SS with 5% OCV on cells and wires and 10% on the macros,
whose Liberty is typical only. The clock-to-output (218 ps) and the address
setup (50 ps) are read from the kit's Liberty of ``fakeram7_256x32``. The
constraints derate delays and not checks, so the setup is taken as it stands.
The other figures are our estimates before synthesis, and the whole budget is
an estimate because it rests on a typical-only SRAM model.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Clock OCV on the unshared tree branches (5% of about 150 ps, both ends)
     - -15
   * - Next-pointer clock to output (218 x 1.10)
     - 240
   * - Wire to the scheduler at the centre, up to 160 um (75 x 1.05)
     - 79
   * - Link forwarding, bank select and start-or-continue select (60 x 1.05)
     - 63
   * - Ingress write steering off the read bank (40 x 1.05)
     - 42
   * - Wire to the farthest bank, up to 160 um (75 x 1.05)
     - 79
   * - Read-or-write address select at the bank, with hold padding (60 x 1.05)
     - 63
   * - Address setup
     - 50
   * - Margin
     - 339

The start of a TLP follows a different path, from the pick to the head
descriptor's first slot. It starts at flops (about 45 ps) and needs the
eligibility terms (30 ps), an eight-way round robin (90 ps) and an 8:1 select of
the prefetched first slots (60 ps). That is about 225 ps at the select, ahead
of the 319 ps at which the next pointer arrives there.

The hold padding needs a note. The macros ask 50 ps of hold at every corner,
and the write address comes from nearby flops, so the flow adds hold buffers at
the macro inputs. Where they land on the shared pin they also delay the loop, so
we keep 40 ps for them in the last select. The margin is what the RTL
restructuring and placement may spend. The run record gives the loop's measured
slack before and after each change.

From a passing verdict at the pins to the first released flit there are six
stages (input register, tracker match, pick, macro read, egress register and
skid buffer), within the 7 cycles that the specification allows without
contention.

Steady state
------------

The sizing case is the one in the requirements: all eight streams active,
TLPs of 256 bytes (8 flits), four TLPs per group and each verdict 600 cycles
after its group's last flit. We take each group's four TLPs to arrive back to
back, with the streams taking turns by group. A group then lives

- 32 cycles while its flits arrive,
- 600 cycles waiting for its verdict,
- 7 cycles from the verdict to its first released flit,
- 32 cycles while its flits leave,

which is 671 cycles. At one flit per cycle a new group opens every 32 cycles,
so by Little's law 671 / 32 = 21 groups are in flight. The first synthesis
set ``TRACKER_DEPTH`` to 24, the depth whose cell count lies nearest the
planned 48,000 (run record depth_1), which leaves 3 entries spare for the group
credits that the engine holds unspent.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Resource
     - In use
     - Available
     - Notes
   * - Tracker entries
     - 21
     - 24
     - 671 / 32
   * - Payload slots
     - at most 21 x 32 = 672, on average 639
     - 1,024
     - plus at most 8 x 16 = 128 unspent credits
   * - TLP records
     - 21 x 4 = 84
     - 256
     -
   * - Slots per stream
     - at most 3 groups, 96
     - ``SLOT_LIMIT`` 128
     - 96 + 16 unspent = 112

The average slot count takes each group's slots as rising from 0 to 32 while it
arrives and falling back while it leaves:
(16 x 32 + 32 x 607 + 16 x 32) / 32 = 639. Rule 3 of the slot credits holds
easily, since 1,024 - 672 = 352 free slots exceed 128 unspent credits by more
than 8.

With ``TRACKER_DEPTH`` 16, at most 16 groups are in flight, and a group still
lives 671 cycles, because its arrival, its verdict wait and its departure do not
shrink when the input slows down. The block then takes
16 x 32 / 671 = 0.76 flits per cycle, or about 76% of full rate (the
requirements round this to about 80%). A group credit's round trip through the
output register and the engine adds a few cycles and takes off another half
percent or so. At 48 entries the tracker never binds in this case.

A stream working alone is bound by what the idle streams keep. Each of them
holds one unspent group credit, so the stream alone may hold 24 - 7 = 17
entries, or 17 x 32 / 671 = 0.81 flits per cycle. Its default ``SLOT_LIMIT`` of
128 allows only four groups of 32 flits, which holds it to about 20%.

Note that these figures assume groups arrive whole. If the engine interleaves
the streams TLP by TLP, each group's arrival and departure spread over about 200
cycles, a group lives about 1,000 cycles and needs about 31 entries. Each
stream then holds about 112 slots, which with its 16 unspent credits reaches
the default ``SLOT_LIMIT`` of 128. The workload run must state which arrival order it uses.

Power grid
----------

The grid uses the M1 and M2 cell rails, M5 straps over the cells and over the
macros, M6 and M7 straps, and a mesh of M8 and M9. M3 and M4 carry no straps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 22 36

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Feeds and is fed by
   * - M9
     - vertical
     - 2.0
     - 6.25
     - the bumps, M8 through via arrays at every crossing (cut pitch 0.114)
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - M7 through V7
   * - M7
     - vertical
     - 0.544
     - 6.25
     - M6 through V6 (cut pitch 0.078)
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - M5 through V5
   * - M5
     - vertical
     - 0.12
     - 10.8 over cells, 2.7 over macros
     - the rails through V2 to V4 stacks, the macros' M4 supply pins
       through V4
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (every row boundary)
     - the cells

VDD and VSS straps alternate half a pitch apart on every layer. The core's
straps run to within 0.5 um of each macro, so that the outer rail of the last
row beside a macro edge meets them.

Bumps and currents
~~~~~~~~~~~~~~~~~~

We assume that the SoC feeds each rail through 16 um bumps on a 50 um grid of
its own, with the VSS grid offset by 25 um from the VDD grid in both
directions. The flow centres the pattern on the die, which puts the VDD bumps
at (13.8 + 50i, 15.4 + 50j) um and the VSS bumps 25 um further in both
directions, 16 bumps a rail (8 columns, 2 rows). A bump's pad lands on every
M9 strap of its rail that lies under its 16 um square, over the 16 um of their
overlap. Sign-off's drop analysis is fed at four points along each such strap,
-6, -2, +2 and +6 um from the bump's centre row
(``signoff/wicklow_icb.power.toml``, generated by ``make power-sources``).

At about 2 W/mm2 a bump's 50 x 50 um share of the die draws 5 mW, or 7.1 mA at
0.7 V. The macros are denser than that: a ``fakeram_256x64`` draws 3 mW on
702 um2, 4.3 W/mm2 or 6.1 uA/um2, and a bank column averages about 3 W/mm2. We
therefore size the mesh with the macro density over a bank and with 2 W/mm2
(2.86 uA/um2) over the logic. That is well above the logic's own average:
2 W/mm2 over the 42,108 um2 core is 84 mW, the macros draw 60.5 mW of it, and
the remaining 24 mW over the 27,700 um2 outside the macros is about 0.9 W/mm2.

Sheet resistances
~~~~~~~~~~~~~~~~~

The technology LEF has no RESISTANCE RPERSQ statement for any layer. We use
the values that the sign-off drop analysis uses, which are the platform's wire
resistances per micron times each layer's minimum width, and 0.401 ohm/sq for
M8 and M9, for which the kit has none. Via resistances are per cut.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - ohm/sq
     - Per micron at the width used
   * - M1
     - 1.268
     - 70.4 (0.018 um)
   * - M2
     - 0.832
     - 46.2 (0.018 um), 27.9 for the M1 and M2 rails together
   * - M5
     - 0.463
     - 3.86 (0.12 um)
   * - M8, M9
     - 0.401
     - 0.201 (2.0 um)

Cuts: V2 and V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3.

Worst path
~~~~~~~~~~

The farthest cell from a VDD bump is at the north-east corner of the die. The
nearest VDD bump is at (375, 75), so the corner lies 33 um north and 35.5 um
east of it, outside the symmetric 25 um square, because no bump row or column
lies beyond it. The corner region is logic (egress and CSR). The path and its
drop, step by step:

1. M9, from the pad edge (y = 83) to the north edge (y = 108), 25 um. The two
   VDD straps under the pad carry the current of the region they serve beyond
   the pad, 60.45 x 25 = 1,511 um2 at 2.86 uA/um2, which is 4.32 mA, or 2.16 mA
   each. Drawn off evenly along 25 um, the drop is
   2.16 mA x 0.251 ohm/um x 25 um / 2 = 6.8 mV.
2. M8, from the strap under the bump (x = 375) to the east edge, 35.5 um. One
   strap carries its 8 um band, 8 x 35.5 um2 x 2.86 uA/um2 = 0.81 mA, and drops
   0.81 mA x 0.251 x 35.5 / 2 = 3.6 mV.
3. The stack down to M5 carries a 5.4 x 8 um share, 0.12 mA, through
   (11.8 + 8.2 + 8.2) / 4 = 7.05 ohm, which is 0.9 mV.
4. M5 between two VDD M8 straps 8 um apart, fed at both ends:
   2.86 uA/um2 x 5.4 um x 3.86 ohm/um x (8 um)^2 / 8 = 0.5 mV.
5. The stack to the rails carries 5.4 um of rail, 8.3 uA, through
   17.2 + 17.2 + 11.8 = 46.2 ohm, which is 0.4 mV.
6. The rails between two M5 straps 5.4 um apart, fed at both ends. A VDD rail
   serves 0.54 um of row height, 1.54 uA/um, and drops
   1.54 uA/um x 27.9 x 5.4 x 5.4 / 8 = 0.16 mV.

Over a bank, at the macro density, the mesh drop in a full 50 um square is
5.5 mV on M9 (850 um2 beyond the pad edge on one side, 5.2 mA in two straps,
over 17 um) and 3.8 mV on M8 (200 um2 over 25 um), 9.4 mV in all. The stack,
the M5 straps over the macros (2.7 um pitch) and the V4 cuts to the macro pins
add 0.9, 0.5 and 0.15 mV, so a macro sees about 11.0 mV.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path
     - Budget (mV)
     - Estimate (mV)
     - Steps
   * - Mesh, M9 and M8
     - 13
     - 10.4
     - 1, 2
   * - Straps, stacks to M5 and M5
     - 4
     - 1.4
     - 3, 4
   * - Rails, stacks to M2 and rails
     - 2
     - 0.6
     - 5, 6
   * - Reserve
     - 2
     -
     -
   * - Total
     - 21 (3% of 0.7 V)
     - 12.4 (1.8%)
     -

This is an estimate. It treats the mesh as two one-dimensional runs in series,
which overstates the drop, since the outer M9 straps also share the current.
It rests on macro powers that the requirements give as estimates. The drop
analysis on the floorplan's grid, before placement, with the same bump sources
and macro powers, checks it (review finding R7 in the design review table), and
sign-off's ir check judges the final layout at the workload's power.

The derivation above was made for M8 and M9 at an 8 um pitch and M5 at
5.4 um, and it missed the worst place. Sign-off's analysis of the first full
layout, fed at the bumps with the workload's 147.6 mW, found 7.53% on VDD and
4.96% on VSS (run signoff_1), although the mean drop on VDD was only 1.15%.
Every pin above 45 mV sat on the outer rail of the last row under a macro
row: the core's M5 straps stopped 2.5 um from the macros, short of that rail,
which was then fed along 40 um of M1 and M2 from the channels. The straps now
run to 0.5 um from the macros, and the mesh is twice as dense and wider
(2.0 um at 6.25 um). Re-running sign-off's own analysis on that layout with
the new grid gave 2.38% on VDD and 2.61% on VSS at signoff_1's power (runs
grid_2). Of that, the macro edge alone took VDD from 7.53% to 3.27%.

A row that ends at a macro's halo is fed only by the M5 straps that cross
it. The core straps stop 0.5 um from a macro, inside the 2 um halo of the
rows, so the strap nearest a macro's side touches no rail, and the rail
between the row's end and its first strap, up to 10.8 um of M1 and M2 at
27.9 ohm/um, is a stub fed from one end. On release_21 sign-off read 22.4 mV
on VSS (3.19% against 3%) at ``clkbuf_3_3_0_clk_regs``, a trunk clock buffer
of 46.6 uW 0.6 um from a row's end and 9.1 um from its first strap, and
every node over 12.5 mV on either rail lay on such a stub beside a clock
tree cell (runs release_21). The cell's own current over that length gives
about 17 mV. Release 1.2 had the same grid and read 2.32% on VSS; where its
worst node lay is not recorded (runs release_17).

The mend is a post-route round before the threshold swaps
(``flow/eco_ir.tcl``). It sums, for each stub, r * I * d over the clock tree
cells on it, from their power at the typical corner, and a stub over 8 mV
whose row ends beside a core strap of its supply in the halo is tied to that
strap: the M2 rail runs on to it, and the strap gets a copy of the M2 to M5
via stack that the stub's own strap has on that rail. Data cells are left
out of the sum, because their power here comes from the timer's default
activity and not the workload's: with them, the estimate put 22.9 mV on a
VDD stub where sign-off read under 12.5 mV. The clock cells' sum was 4 to
5 mV below sign-off on each of the four worst stubs. On release_21's
shift-round database 19 stubs were over 8 mV; 8 of them, the four worst
among them, had a strap in the halo, and the other 11 (13.9 mV at most) are
left. Sign-off of release_23, built with the round, read 2.37% on VDD and
2.03% on VSS, each worst on one of the stubs left (16.6 and 14.2 mV, 4.8
and 5.4 mV above the round's estimate there).

Moving the clock tree cells onto the strap was tried first and dropped: it
cut the worst stub to 7.8 mV, but the moved trunk buffer's net, routed
again, reached the SRAM clock gates 39 ps later, and the flow's timer read
hold at -26.8 ps and a clock slew of 330.7 ps against 320 (runs
release_22). A grid with a strap at each row end next to a macro would
remove the stubs for every cell; it changes the grid and every stage after
it, and is left for the next floorplan change.

Resets
------

Both resets are synchronous and active low, and each passes a two-stage
pipeline (``reset_pipe``) clocked by its own domain. The pipeline delays both
ends of the reset by the same two edges, so the logic is in reset for as many
edges as the pin is sampled low. Signals between the domains are handed over
as pulses. A core event is held for two ``clk`` cycles, so that exactly one
``csr_clk`` edge sees it, and a CSR pulse lasts one ``csr_clk`` cycle (two
``clk`` cycles) and is taken once by edge detection in the core.

A core reset of 4 ``clk`` cycles, with the pin sampled low at edges 1 to 4,
works out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - ``clk`` edges
     - Core logic
     - Hand-over
   * - 1, 2
     - runs, the reset is in the pipeline
     - the core can still start a two-cycle pulse at edge 2
   * - 3, 4
     - in reset
     - that pulse is held over edges 3 and 4, and one ``csr_clk`` edge
       samples it
   * - 5, 6
     - in reset
     - both directions are idle for a whole ``csr_clk`` cycle, so the CSR side
       samples the idle value in either phase, and the core's edge detectors
       have sampled a whole CSR pulse period
   * - 7
     - out of reset (the third edge with the pin high)
     - empty

Two edges drain the last pulse and two hold the hand-over idle, which gives
the four cycles of the specification. The CSR reset is counted the same way in
``csr_clk`` edges. Its pulses to the core last one ``csr_clk`` cycle and drain
at its first edge in reset, so the four ``csr_clk`` cycles leave margin there.

When both resets are applied, the core clears the Insecure flags, the lost
flags and the log only in a cycle in which it sees its own reset and the CSR's
together. The
CSR pipeline is clocked by ``csr_clk``, so its output can start up to three
``clk`` edges after the first ``csr_clk`` edge at which its pin is sampled low,
while the core's reset ends two edges after its pin is last sampled low. With
the pins overlapping by two ``csr_clk`` cycles, the two internal resets overlap
by at least two ``clk`` edges, one of which is a ``csr_clk`` edge, in either
order of the pins. With one ``csr_clk`` cycle of overlap they can miss each
other. Note that a core reset of its minimum length is exactly two ``csr_clk``
cycles, so it can always lie inside a CSR reset.

Clocks and scan
---------------

``clk`` enters at the middle of the west edge. Before the tree is built, every
clock gate is cloned beside its flops: the flops of one gate are split by
location until a copy clocks at most 16 of them within 30 um (its bounding
box, width plus height), and each copy is placed at their centre. The 182 gates
of the netlist become about 700, all sharing their original's enable. A gate
with more than four flops is an ``ICGx3``. The tree builder is then given only
two nets, ``clk`` and the CSR clock behind ``clock_mux``, so the gates' own
nets get no tree and each copy drives its flops directly. A gate's clock pin
is then one gate delay ahead of its flops, where the builder's own subtrees
below each gate had put it 238 ps ahead (signoff_1), and every enable path
lost that much.

The builder treats the gates' clock pins as a separate group from the free
flops and builds two balanced trees that meet at the root, so the leaves come
out about 120 ps apart. The timing stage then balances leaf by leaf. Each net
of the tree that clocks registers is measured by the mean arrival of the
registers below it (through a gate where there is one), the latest of those
means is the target, and an early leaf gets a ``BUFx12f`` in front of all
its sinks, pass by pass, until it is within 15 ps of the target. Before
that, a leaf buffer whose farthest flop lies over 40 um away is moved to the
centre of its flops (a buffer that also drives tree buffers is left in
place, since moving one made the leaves below it late in release_18), and
flops still over 60 um from their leaf buffer get a
buffer of their own beside them; a spare flop gets one beyond 40 um, since it
stands alone in its island and its long branch set the worst clock slew
(runs/clocks_2.rst). Once the balance is done, every buffer of both trees is
set dont_touch, so that no later repair resizes or swaps it: in release_15
the timing stage's ``repair_timing`` swapped seven clock buffers to SLVT and
moved a whole branch of the register tree up to 30 ps early, which broke the
port window. The final stage lifts the flag for its ``global_connect``,
which passes over a dont_touch cell and left the guarded buffers' supply
pins on no net in release_16 (runs/release_16.rst), and sets it again. The
builder once left a gate clone off the
clock (release_13), so the tree stage joins any sink that was on a root net
before the builder ran and is on none after it to the nearest leaf, and stops
if a register or gate is still unclocked. The SRAMs
are clocked through gates of their own (SRAM clock gates, below), which leave
this balance and are balanced to a target of their own. Sign-off holds every
port register's arrival within 50 ps of the mean arrival over all of
``clk``'s registers (5% of the period, which is more than the 30 ps floor).
Our own check holds the spread over the register clock pins to 100 ps at
every corner, and each SRAM clock pin to within 50 ps of its target.

``csr_clk`` enters at the east edge, and delay buffers between its pin and
``clock_mux`` bring the mean arrival at the CSR flops up to that of ``clk``'s
registers. Paths between the CSRs and the core then see the same skew as paths
within ``clk``, and the port budgets of both clocks count from similar
arrivals. In ``test_mode`` the mux takes ``clk`` instead. Its ``clk`` input is
left off the tree while the builder runs, and is then joined to the tree net
whose arrival plus the CSR subtree's own latency (mux to CSR flops) comes
closest to the mean arrival of ``clk``'s registers. The CSR flops then shift
and capture with the core. Joined at the root instead, they would run one
whole tree latency late, which missed hold by 505 ps in the shift mode
(signoff_1).

Clock gates come from ``clock_gate`` for every register group with a load
enable (tracker entries, per-stream state, free-map words, log entries, CSRs
and the data pipeline). Their test enable is driven from ``scan_en`` or
``test_mode``.

Scan is full, in 16 chains balanced within one flop, from the west edge
(``scan_in``) to the east edge (``scan_out``). The chains are stitched by
location after global placement and stitched again after the clock tree is
built, leaf by leaf: the leaves are taken south to north into 16 bands of
equal count and each band runs west to east. Flops on one leaf share a clock
edge, so hold buffers are needed only at the steps between leaves. In ``test_mode``
the ``clock_mux`` puts the CSR flops on ``clk``, so every chain shifts on one
clock at 100 MHz. The shift mode's constraints set ``test_mode`` to 1 and leave
``scan_en`` free, so both the shift paths and the capture-cycle paths are timed
on the test clock. This includes hold between core and CSR flops, which in
capture launch from the core tree and are caught behind ``clock_mux`` (case P6
in the design review table).

SRAM clock gates
----------------

From release 1.2 every SRAM is clocked through a ``clock_gate`` of its own,
placed at the macro's clock pin where release 1.1 had a tree buffer. The kit's
SRAM models charge 1.345 pJ on every clock edge whether ``ce`` is set or not,
so a macro that is idle in a cycle costs as much clock power as one that is
accessed. Release 1.1 spent 34.1 mW of its 152.3 mW on such idle edges
(runs/power_1.rst), and the gates take them out with the function unchanged
cycle for cycle. The 22 gates form ten enable groups:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Group
     - Gates
     - Enable
   * - Payload macros of bank b (four groups)
     - 4 each
     - ``payload_ce[b]``, equal to ``bank_read[b] | bank_write[b]``
   * - Next-pointer macro of bank b (four groups)
     - 1 each
     - ``next_ce[b]``, equal to ``bank_read[b] | link_enable[b]``
   * - Header macro
     - 1
     - the record memory's read or queue drain
   * - Descriptor macro
     - 1
     - the record memory's read or queue drain

A gate's test enable is ``scan_en``, as for the register gates, so the SRAMs
see every shift clock. The enable also stays on the macro's ``ce`` pin. One
gate for a whole bank cannot work: a bank's four clock pins lie about 60 um
apart at the north and south edges, and the load is over the limit of every
gate in the kit. The flow makes every SRAM gate an ``ICGx5`` in SLVT, whose
delay into the 25 fF pin is about 35 ps at SS.

The payload and next-pointer enables are late, because the read bank comes
out of the release loop (bits 9:8 of the next pointer, or of the pick at the
start of a TLP) and the ingress write and the link write are steered off it
in the same cycle. The gate's clock pin also leads the macro's by the gate's
delay, and the gate asks 40 to 65 ps of setup, so an enable has about 40 ps
less than ``ce`` had in release 1.1. ``bank_enables`` therefore works out both
enables of every bank for each of the four banks that the read can take,
from registered terms alone (the read grant of each bank, the allocator's
first and second choices and the writer's parked and new links), and the read
bank selects among the four results last. An assertion holds the result equal
to the units' own ``bank_read | bank_write`` and ``bank_read | link_enable``
in every cycle. With the enables written straight from the units' signals, the
worst enable was -108.1 ps at the tree stage. With ``bank_enables`` it was
-33.5 ps, against -46.6 ps for ``ce`` in release 1.1 at the same stage
(runs/power_2.rst).

The placement stage has ideal clocks, so the gate's lead does not exist there.
It is given as a clock latency of -40 ps on each gate's clock pin, and the
enables are repaired with it. The tree stage takes each gate's clock pin off
the clock while the builder runs, and then taps it on the tree net that drives
the register leaf nearest the gate, as release 1.1 did for the macro pins.
After the register leaves are balanced, each SRAM is measured at its clock
pin, behind its gate. The SRAM target is the register target less
``MACRO_OFFSET_PS``. An SRAM later than the target by more than 15 ps is
tapped one tree level higher, and an early one gets ``BUFx12f`` delay buffers
in front of its gate, beside it, until it is within 15 ps. The tree stage
and the clock report list every SRAM's arrival against its target at SS, TT
and FF.

Spare cells
-----------

From release 1.1 the base layout carries spare cells, so that a fix found
after the base layers are made can be done in metal and vias alone. They are a
provision of the layout like taps and fill: the RTL does not name them, and
the stage that places them (``flow/spares.tcl``) runs after global placement
and before the scan chains are stitched, so the spare flops join the chains
and the clock tree like any other flop.

Islands sit on a 20 um grid over the standard-cell area. A grid point counts
when a row covers it and no macro, with its 2 um halo and 2 um more, lies
under it. Late changes land in the CSR block and in the allocator's credit
logic, so each of those two regions gets a grid of its own at no more than
half the pitch in place of the regular points inside it. A region is the box
of the middle 80% of its registers in x and in y after global placement. The
CSR block's registers are those clocked behind ``clock_mux``, because many of
them are named after the ports they drive (``slot_limit``, ``axil_rdata``).
The credit logic's are the per-stream state and the slot and record margins
of ``u_allocator``.

Every island has one gate of each kind that a small fix needs, one more of
the kind that is commonest within half a pitch of it, a scan flop and a tie
cell. The kit has no mux cell, so a mux is made from the AO22 and an
inverter. The CSR and credit islands also carry four ``BUFx2``, because a new
path there may need hold delay at FF and a metal-only fix cannot add a cell.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Per island
     - Reason
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``, ``BUFx2``
     - 1 each
     - the gates of a small fix
   * - one of the above
     - 1
     - the commonest kind around the island
   * - ``BUFx2``
     - 4 more in the CSR and credit islands
     - hold delay for a new path
   * - ``SDFHx1``
     - 1
     - a register, already scanned and clocked
   * - ``TIELOx1``
     - 1
     - ties every spare input of the island

The spare flop of a CSR island is clocked from the CSR clock behind
``clock_mux``, and every other one from ``clk``, before the tree is built. The
builder therefore hangs each on a free-running leaf of its region's clock and
never behind a clock gate, so a flop taken into use needs no clock change. The
chains are stitched afterwards and stay balanced within one flop. The
combinational spares and the ties are ``dont_touch``, which keeps repair,
resizing and the threshold swaps off them. The spare flops cannot be, because
the tree builder stops on a ``dont_touch`` flop, so ``make check-spares``
confirms on the final layout that every spare still has its listed master,
that its inputs are tied, and that each flop sits on a free-running leaf of
the right clock and on a chain.

With this design the stage builds 73 islands (50 on the grid, 15 in the CSR
block and 8 in the credit logic) of 895 cells: 749 gates, 73 flops and 73
ties. That is 2.0% of the 45,626 logic cells of synthesis (buffers left out),
or 1.8% without the ties, and 104.5 um2. The floorplan's utilization as
``make check-floorplan`` counts it (tap cells left out) goes from 53.0% to
53.3%, and with the taps from 53.4% to 53.7% (run spares_1). The outline,
macros and pins are those of release 1.0.

Metal-only fix of the CSR reset race
------------------------------------

Design review finding E5 is the first fix made this way. A write takes effect
at the edge where ``write_pending`` is high, while the CSR logic enters reset
two edges after the first edge at which ``csr_rst_n`` is sampled low (the
reset edge). A write whose effect edge is the reset edge therefore still loads
its register or sends its ``REKEY``, ``LOG_FREE`` or error-clear pulse to the
core. A sampled copy of the pin is one edge too late, so the fix takes the
pin's own net, as the handshake flops do: ``write_commit = write_pending &
csr_rst_n`` replaces ``write_pending`` in the write decode (``eco/metal.patch``).

In the layout ``write_pending`` is an ``SDFH`` with only ``QN``. Every
functional load of its net moves to the gated net, which an inverter and a
NAND2 of the CSR island nearest the loads produce. The loads that feed
``write_busy`` and ``axil_bvalid`` move too, which changes nothing, because
those terms are already gated by ``csr_rst_n``. The scan path keeps the flop's
own output. The NAND2 takes the pin's net where it feeds ``write_pending``'s
own next state, behind the input buffer and the base's hold buffers, so the
new path arrives no earlier than the handshake flops' path, which meets hold.

The stage (``flow/metal_fix.tcl``) starts from the base's filled, signed-off
final database, rewires the two spares, takes the wires off the nets that it
touched (the flop's output, the reset net it taps, the island's tie net and
the two new nets) and routes only those. It runs no filler, tie or repair
step and places no cell, and it fails if any cell of the base differs in
master, place or orientation. Sign-off's frozen check keeps the base layers.

The slot reserve (``wicklow_icb_eco``) is then made on this revision's routed
database, its patch applied after the fix's, so its ``CTRL`` write uses the
gated write as well.

Repeatability
-------------

Every stage is stamped with a sha256 over its inputs and settings, so two
runs from the same commit ought to write the same databases. Up to release
1.0 they did not: global route read the release loop at +60.9, +56.1 and
+14.2 ps in three builds of the same flow files, and the tree stage's repair
at -19.09 to -19.12 ns. The thread count is not the cause. The databases are
equal byte for byte through the tree stage, and the first design that differs
is the CTS stage's, at its last command, ``optimize_mirroring``. That command
takes its candidates in an order set by memory addresses, which repeats in a
fresh session straight after ``read_db`` but not after a session of repair.
A second, harmless difference came from the restitch stage, which destroyed
nets in the order of their handles' addresses, so the next stage's new cells
took other ids.

From release 1.1 the mirroring of the place and CTS stages runs at the start
of the next stage, straight after ``read_db``, and restitch takes the nets in
id order. Two clean runs (release_10 and release_11) then wrote the same
databases byte for byte from synthesis to restitch, and release_11's CTS and
global route databases equal those of a probe made from release_10's
restitch database, at no cost in run time (runs repeat_1). Release_12 then
wrote release_11's global and detailed route databases byte for byte, and a
third detailed route from the same input wrote them again, followed by
release_12's post-route rounds, each database byte for byte (runs
repeat_1).

Timing after routing
--------------------

The port budgets count from the register clock pin nearest the mean clock
arrival, and sign-off's SDC helper chooses that pin when the SDC is read,
from the arrivals timed at that moment. Sign-off reads the SPEF first, then
the SDC, one corner a session. Up to release_11 the flow's post-route
sessions read the SDC first with the slow and fast corners loaded, so they
chose another pin: on release_11's final database one 11.4 ps later in the
tree at FF, and the shift round repaired hold on port paths to 10 ps where
sign-off read -1.47 ps (runs hold_1).

From 783a769 every session that times a routed database reads the SPEF
before the SDC. The shift round, whose work is hold at FF, times the fast
corner alone and so counts from sign-off's pin. The functional rounds keep
both corners for slew, capacitance and hold at SS as well; their pin is the
one nearest the mean at both corners, 0.9 ps from sign-off's FF choice on
release_11's database, which their 10 ps margin covers. Release_12 then
signed off all three revisions with hold at +9.0 ps at worst (shift, FF),
on an internal path rather than a port (runs release_12).

The last post-route step swaps LVT cells on the paths within 10 ps of setup
at SS for their SLVT twins, which have the same outline, so nothing is
routed again. Flops and clock cells are left out while data cells remain.
Once none is left, a flop that launches a path still within the margin is
swapped, if its outputs have 20 ps of hold slack at FF: the twin's clock pin
adds 0.014 fF to a leaf, and its shorter clock-to-output took 5.0 ps of
hold at FF on the one flop probed. On release_20 the data cells ran out at
-8.9 ps with every miss launched by ``u_writer.in_valid_q``; with the flop
phase, release_21 swapped three flops and reached +7.5 ps on the flow's
timer (runs release_20, release_21).
