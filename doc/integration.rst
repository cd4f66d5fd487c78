Wicklow-ICB integration notes
=============================

Wicklow-ICB is one hardened block, ``wicklow_icb``, placed once per x8 root
port between the IDE decrypt engine on its west edge and the root complex
fabric on its east edge. Its long north and south edges abut the sibling ports
and carry no pins. Release 1.1 has three revisions of it. ``wicklow_icb`` is
the base block, which from release 1.1 carries spare cells. ``wicklow_icb_metal``
is the base with the CSR reset race fixed in metal and via layers only, on
the base's spare cells. ``wicklow_icb_eco`` adds the slot reserve behind bit 0
of ``CTRL`` as an ECO on the metal-fix revision's routed database. All three
have the same outline, pins, clocks and supplies. The views name the cell
after the routed database's block, ``wicklow_icb``, so the revisions are
alternatives for one instance.

The ports and registers are specified in Wicklow-ICB ports and registers, and
the floorplan, clock trees and power grid in the Wicklow-ICB plan. This page
gives what the SoC must provide at the boundary and the views it gets.

Sign-off figures
----------------

Figures on this page come from release 1.0, the sign-off run release_8 on
the first revision, unless a table names another run. Both revisions are
signed off (SIGNOFF PASS in release_8). Sign-off judges power, the static
drop and every path through an SRAM on the typical-only SRAM models, so those
figures are estimates at every corner. They are marked so below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff_1 (``wicklow_icb``)
     - release_8 (``wicklow_icb``)
   * - Die
     - 402.678 x 105.84 um
     - 402.678 x 105.84 um
   * - Placed cells, SRAM macros
     - 65,145, 22
     - 62,824, 22
   * - Worst setup slack, function, SS
     - -174 ps (through an SRAM, estimate)
     - +10.0 ps (input ``eg_ready`` to a register)
   * - Worst hold slack, both modes, every corner
     - -505 ps (shift, SS)
     - +9.0 ps (shift, FF)
   * - Power, typical workload (estimate)
     - 147.6 mW, of which 124.5 mW in the SRAMs
     - 152.4 mW, of which 123.7 mW in the SRAMs
   * - Static drop, VDD and VSS (estimate)
     - 7.53% and 4.96%
     - 1.79% and 1.94%

The second revision's figures are in its own run record (runs/release_8.rst,
Sign-off).

Outline and pins
----------------

The die is 402.678 um long (west to east) and 105.84 um high. Signals are
routed on M2 to M7, and the block's supply pins are the M9 straps. Pins are
on M4 and M6 at the west and east edges only. The table gives each group's
span from the die's south edge, as the abstract of the signoff_1 database
has it. The middle of the edge is at 52.92 um.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Edge
     - Span (um)
     - Layers
     - Pins
   * - West
     - 65.0 to 79.6
     - M4, M6
     - ``in_hdr[127:0]``, ``in_data[127:0]``
   * - West
     - 63.5 to 64.9
     - M4
     - ``scan_in[15:0]``
   * - West
     - 51.0 to 54.8
     - M4, M6
     - ``clk`` at 52.9 on M4, ``in_valid``, ``in_sop``, ``in_eop``,
       ``in_group_end``, ``in_stream``, ``vd_*``, ``cr_slot``,
       ``cr_group``, ``rst_n``, ``scan_en``, ``test_mode``
   * - West
     - 28.7 to 40.9
     - M4
     - ``in_data[255:128]``
   * - East
     - 65.0 to 84.1
     - M4, M6
     - ``eg_hdr[127:0]``, ``eg_data[127:0]``
   * - East
     - 41.0 to 60.3
     - M4, M6
     - ``csr_clk`` at 53.6 on M6, ``eg_valid``, ``eg_sop``, ``eg_eop``,
       ``eg_stream``, ``eg_poison``, ``eg_ready``, ``eg_credit``,
       ``axil_*``, ``irq``, ``csr_rst_n``, ``scan_out[15:0]``
   * - East
     - 27.7 to 40.9
     - M4, M6
     - ``eg_data[255:128]``

There are 432 pins on the west edge and 525 on the east edge. The flit buses
follow the SRAM rows that hold their bits, bits 127:0 in the north half and
255:128 in the south half. The second revision is built on the
same database and must keep this outline and every pin. When its views are
built, its LEF abstract should be compared with the first revision's for size
and pins.

Clocks
------

``clk`` (1.0 GHz) enters at the middle of the west edge and ``csr_clk``
(500 MHz) at the east edge. ``csr_clk`` is ``clk`` divided by two in the
SoC's clock controller, and its rising edges must line up with every other
rising edge of ``clk`` at the block's pins. The two are timed as one
synchronous pair, with no synchronizer in the block, so any phase error
between them at the pins comes straight out of the setup and hold margins of
the paths between the core and the CSRs. Sign-off assumes none.

The port budgets count from the mean clock arrival at the block's own
registers (the SDC's reference pin is the register nearest that mean). To
meet them, the SoC must deliver each clock at the pin early by the block's
insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion delay, pin to registers (ps, release_8)
     - SS
     - TT
     - FF
   * - ``clk``, mean over all registers
     - 431.4
     - 326.0
     - 268.3
   * - ``clk``, earliest and latest register
     - 398.8, 459.3
     - 304.7, 350.1
     - 252.1, 293.0
   * - ``clk``, port register furthest from the mean
     - 457.7
     - 347.0
     - 286.7
   * - ``csr_clk``, mean over the CSR registers
     - 431.0
     - 315.7
     - 248.1

The Liberty views carry the insertion as their clock tree paths. These count
every clock pin, the SRAMs' among them, so they span wider than the port
registers do.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock tree path in the first revision's views (ps, make check-liberty on release_8)
     - SS
     - TT
     - FF
   * - ``clk``, min and max
     - 363.9, 443.9
     - 282.7, 342.0
     - 238.0, 288.4
   * - ``csr_clk``, min and max
     - 371.7, 434.0
     - 275.0, 319.2
     - 218.1, 252.1

Every port register of ``clk`` is within 26.3 ps of its mean arrival at SS
(sign-off's port window is 50 ps). The mean arrival of ``csr_clk`` is 0.4, 10.3
and 20.2 ps before that of ``clk`` at SS, TT and FF
(``make check-clocks`` on the release_8 parasitics), well within the block's
own 50 ps bound. This is inside the block and is timed there, so the SoC
still aligns the two clocks at the pins. The register figures come
from that check and the port register from sign-off's clocks check.

In scan shift, ``clk`` also clocks the CSR flops through the block's own clock
mux, and ``csr_clk`` is not used.

Resets
------

Both resets are synchronous and active low, and each passes a two-stage
pipeline inside the block. Their effects are given in Wicklow-ICB ports and
registers (Clocks and resets).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 cycles of ``clk``
   * - ``csr_rst_n``
     - 4 cycles of ``csr_clk``
   * - both, at power-up
     - each its own minimum, overlapping by at least 2 cycles of ``csr_clk``

The SoC must observe these rules.

- At power-up both resets are asserted together. Only this clears the
  Insecure flags, the lost flags and the failure log.
- A core reset (``rst_n``) must reset, at the same time, the decrypt engine's
  credit, group and verdict state towards the block and the fabric's packet and
  credit state towards it. The block cannot tell an old verdict from a new one,
  so an engine that kept its state after a core reset alone could have a pass
  verdict for a group from before the reset release a new group that was never
  checked (case P2 in the design review table).
- After ``rst_n`` rises, the fabric pulses its initial ``eg_credit`` no earlier
  than the fourth cycle after the rise. An earlier pulse may be lost.
- The engine starts counting slot and group credits from zero after the core
  reset and sends nothing until the block has given it credits.
- A CSR reset alone (``csr_rst_n``) abandons any AXI4-Lite transfer in
  progress, and the AXI4-Lite master or interconnect must be reset with it or
  must not wait for that transfer's response. The core carries on with
  traffic.

Port budgets
------------

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every
minimum delay is 0. The budgets are the specification's sign-off limits and
are the same for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 20

   * - Ports
     - Clock
     - Delay outside the block
     - Load
     - Edge
   * - ``in_*``, ``vd_*``, ``rst_n``
     - ``clk``
     - input 450 ps
     -
     - west
   * - ``cr_slot``, ``cr_group``
     - ``clk``
     - output 450 ps
     - 4 fF
     - west
   * - ``eg_*`` outputs
     - ``clk``
     - output 550 ps
     - 10 fF
     - east
   * - ``eg_ready``, ``eg_credit``
     - ``clk``
     - input 550 ps
     -
     - east
   * - ``axil_*``
     - ``csr_clk``
     - 1.0 ns in and out
     - 10 fF
     - east
   * - ``irq``
     - ``csr_clk``
     - output 1.0 ns
     - 10 fF
     - east
   * - ``csr_rst_n``
     - ``csr_clk``
     - input 1.0 ns
     -
     - east
   * - ``scan_*``, ``test_mode``, every port in shift mode
     - ``clk`` at 10 ns
     - 2.0 ns in and out
     - 10 fF
     - west in, east out

The decrypt engine abuts the west edge, which is why its budget is the tighter
one. Every output is driven from a flop, so the block uses little of the
outside budget on its own side. ``eg_credit`` goes straight into flops at the
east edge. ``eg_ready`` also pops the output queue in the cycle it arrives, so
it reaches the queue's entries through logic. In release_8 every input and
output meets its budget at every corner. ``eg_ready`` has the least margin,
+10.0 ps at SS to ``u_scheduler.g_queue[0].entry[86]``, and its paths end at
110 of the 114 endpoints with less than 20 ps of setup slack there (+11.2 ps
and 85 of 89 in the second revision).

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V typical. Its pins are the
M9 straps, 1.6 um wide at a pitch of 12.5 um for each net, and the grid
reaches down through M8 to M5 and the cell rails. The drop analysis assumes
16 bumps of 16 um on a 50 um grid for each rail, the VSS grid offset by 25 um
from the VDD grid in both directions. If the SoC's bumps land differently, the
analysis must be repeated with the real map.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Rail
     - Bump centres from the die's lower-left corner (um), i = 0 to 7, j = 0 and 1
   * - VDD
     - (13.04 + 50i, 15.42 + 50j)
   * - VSS
     - (38.04 + 50i, 40.42 + 50j)

Sign-off feeds each rail at points on the M9 straps under these bumps
(``signoff/wicklow_icb.power.toml``, generated from the bump map). The
block's own limit is a static drop of 3% of the supply (21 mV) on each rail,
from the M9 straps under the bumps to the cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Static drop
     - VDD
     - VSS
     - Power
   * - ir_1, floorplan grid, specification's power (estimate)
     - 1.79%
     - 1.39%
     - 83.4 mW
   * - signoff_1, routed block, typical workload (estimate)
     - 7.53% (52.7 mV)
     - 4.96% (34.7 mV)
     - 147.6 mW
   * - release_8, grid derived again, typical workload (estimate)
     - 1.79% (12.5 mV)
     - 1.94% (13.6 mV)
     - 152.4 mW

Both rows rest on the SRAM powers, which are the specification's estimates
in ir_1 and the typical-only SRAM models in the routed runs, where the SRAMs
draw 124.5 of 147.6 mW (signoff_1) and 123.7 of 152.4 mW (release_8). The
grid was derived again for release_2 (Wicklow-ICB plan, Power grid), and in
release_8 its drop is within the limit on both rails. In a hierarchy the drops of the levels add, so the package, the
bumps and any SoC metal above M9 must fit in the SoC's own share of the drop
budget on top of the block's 3%.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Port
     - Edge
     - Use
   * - ``test_mode``
     - west
     - 1 for every test mode. It puts the CSR flops on ``clk``.
   * - ``scan_en``
     - west
     - 1 while shifting, 0 for capture
   * - ``scan_in[15:0]``
     - west
     - chain inputs
   * - ``scan_out[15:0]``
     - east
     - chain outputs

There are 16 chains of 489 or 490 flops (7,831 in all), all on ``clk``,
shifted at up to 100 MHz. The chains are stitched along the clock tree's
leaves, and ``make scan-shift`` flushed every chain of the release_8
netlist. The scan flops of this library have only an inverting output, and
each flop passes its data on through it. A bit shifted in at ``scan_in[i]``
therefore leaves ``scan_out[i]`` inverted when chain i has an odd number of
flops and true when it has an even number.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 2, 10 to 15
     - 489
     - inverted
   * - 3 to 9
     - 490
     - true

Both ``scan_en`` and ``test_mode`` must be 0 in functional operation. In
release_8 the shift mode meets setup and hold at every corner.

The CTRL reserve bit
--------------------

Bit 0 of ``CTRL`` (offset 0x004) is where the two revisions differ for
software and for the engine. In the first revision it reads 0 and ignores
writes. In the second it is ``SLOT_RESERVE``, reset to 0 by the CSR reset.
While it is 1 and fewer than 64 slots are free, a stream that holds more than
256 slots gets no slot credit. The rule, its boundaries and its timing are
given in Wicklow-ICB ports and registers (Second revision: slot reserve).

For integration this means:

- With the bit at 0, which is its state after power-up, the second revision
  behaves as the first at every port, cycle for cycle.
- With the bit at 1, ``cr_slot[s]`` pulses can stop for a stream that holds
  many slots while others still get credits. The engine must start a TLP
  only when it holds credits for all of its flits, as the port specification
  requires of both revisions ("Wicklow-ICB ports and registers", Slot
  credits). An engine model in the SoC testbench must not assume that a
  stream under its ``SLOT_LIMIT`` always gets credits.
- Both revisions have the same ``ID`` value, so software that must know the
  revision writes 1 to ``CTRL`` bit 0 and reads it back.
- The bit adds no port and changes no port budget.

How the revisions differ
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``wicklow_icb``
     - ``wicklow_icb_metal``
     - ``wicklow_icb_eco``
   * - RTL
     - ``rtl/``
     - ``rtl/`` with the reset-race fix (``eco/metal.patch``)
     - ``rtl/`` with the fix and then the slot reserve (``eco/rtl.patch``)
   * - Routed database
     - final stage of the flow, with 73 spare-cell islands
     - the base's final database with two spare cells rewired and five
       nets routed again, no cell added, removed, moved or resized
     - ECO on the metal-fix revision's routed database, up to 300 cells
       added beside the credit logic
   * - Writes at the CSR reset edge
     - a write whose effect edge is the reset edge still takes effect
     - dropped
     - dropped, ``CTRL`` included
   * - Outline, pins, grid, bumps
     - as above
     - the same
     - the same
   * - ``CTRL`` bit 0
     - reads 0
     - reads 0
     - ``SLOT_RESERVE``
   * - Hand-off views
     - ``build/handoff/wicklow_icb``
     - ``build/handoff/wicklow_icb_metal``
     - ``build/handoff/wicklow_icb_eco``

Release 1.0 (5628f10, run release_8) has the first and the last of these
without spare cells and without the fix, and its sign-off figures are the
ones given above.

Each revision's timing, drop and power differ slightly from the others', so
each revision's views must be used with that revision.

Hand-off views
--------------

``make handoff`` builds the views of both revisions, ``make handoff-base`` or
``make handoff-eco`` one of them. The views depend only on files (the routed
database, its GDS and netlist, and sign-off's parasitics), so the targets
never rebuild a flow stage, and they stop with the name of any input that is
missing. One revision takes about 2.5 minutes (152 s on the signoff_1
database with 3 threads).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View in ``build/handoff/REVISION/``
     - Contents and source
   * - ``REVISION.gds``
     - Layout, copied from the final stage
   * - ``REVISION.lef``
     - Abstract with the pins and blockages (``write_abstract_lef``)
   * - ``REVISION.v``
     - Netlist of the final stage
   * - ``REVISION_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the functional mode, one OpenROAD session a corner,
       read with that corner's SPEF
   * - ``REVISION_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's own extraction
   * - ``REVISION_func.sdc``, ``REVISION_shift.sdc``
     - The block's constraints of each mode

The inputs are set by these variables.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Variable
     - Default
   * - ``HANDOFF_BASE_ODB``
     - ``build/flow/final/wicklow_icb.odb``
   * - ``HANDOFF_BASE_SPEF_DIR``
     - ``build/signoff/wicklow_icb/parasitics``
   * - ``HANDOFF_ECO_ODB``
     - ``build/flow_eco/final/wicklow_icb.odb``
   * - ``HANDOFF_ECO_SPEF_DIR``
     - ``build/signoff/wicklow_icb_eco/parasitics``
   * - ``HANDOFF_ROOT``
     - ``build/handoff``

The GDS and netlist are taken from beside the database (``HANDOFF_BASE_GDS``
and the like override them). A single revision can also be built with
``make handoff-revision`` and ``HANDOFF_REVISION``, ``HANDOFF_ODB`` and
``HANDOFF_SPEF_DIR``. For example, the views of the preserved signoff_1
database were built with (``BASE`` being the folder that holds it)::

  make handoff-base HANDOFF_ROOT=build/handoff_dev \
    HANDOFF_BASE_ODB=$BASE/final/wicklow_icb.odb \
    HANDOFF_BASE_SPEF_DIR=$BASE/signoff/parasitics

Points to note when using the views:

- Each corner's model is written in a session of its own. With several
  corners loaded, the fast view would get the slow clock-to-output.
- The models are written from the functional SDC without ``set_driving_cell``
  and ``set_load``. ``write_timing_model`` adds the clock port's driving cell
  to every arc, and it counted an output's load twice, once in the delay and
  again in the table over load. With the load left in, clock to ``eg_valid``
  came out 27.3 ps late at SS at the budget's 10 fF (signoff_1 database).
- The arcs carry no on-chip-variation derate and no clock uncertainty. The
  top applies its own.
- A clock-to-output arc holds the late arrival only. On the outputs that the
  check samples, the block's early arrival is up to 41 ps earlier
  (``cr_slot[0]`` at SS in signoff_1), so hold at the top through the models is
  optimistic by that much. Time hold flat, with the
  netlist and SPEF, or keep that margin.
- Setup and hold arcs are single values for an ideal input edge, and do not
  follow the slew of the top's driver.
- There is no model of the shift mode. Test timing at the top needs the
  netlist and SPEF.
- Paths through an SRAM are typical at every corner, since the SRAM model is
  typical only. None of the sampled port paths below pass through one, but
  the clock tree paths count the SRAM clock pins.
- The SDC files are the block's own. They source sign-off's ``sdc.tcl`` to
  place the port budgets at the mean clock arrival, so they are read where
  the ``signoff`` command is installed.
- The three SPEF files are one extraction, since the kit has one RC corner.

Liberty read-back check
-----------------------

``make check-liberty`` reads each corner's model back into OpenSTA as the only
cell of a wrapper netlist, and times the same port paths in the routed
database with that corner's SPEF in OpenROAD. Both sides read the functional
SDC's clocks, case analysis and loads, and time every sampled port from or to
its clock's edge at the pin, with no uncertainty and no derate. The block side
leaves out the SDC's driving cells and port delays to match. A difference of
more than 5 ps, a path that one side cannot find, or a sampled port missing
from the model fails the check.

Each corner compares 32 figures: setup and hold slack from 10 inputs (three
of them on ``csr_clk``), the slack of the clock-to-output paths of 8 outputs,
and the min and max insertion of both clocks. The run on the signoff_1
database (``make check-liberty-base`` with the variables above) gave:

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Corner
     - Result
     - Largest difference
     - Inputs and insertion
   * - SS
     - pass
     - 1.0 ps, clock to ``axil_rdata[0]``
     - under 0.1 ps
   * - TT
     - pass
     - 1.0 ps, clock to ``axil_rdata[0]``
     - under 0.1 ps
   * - FF
     - pass
     - 1.0 ps, clock to ``axil_rdata[0]``
     - under 0.1 ps

In release_8 both revisions pass at every corner, with 0.8 ps at most
(clock to ``eg_hdr[0]`` at every corner), and the two revisions' views give
clock tree paths within 0.2 ps of each other.

``make check-liberty-bad`` scales the clock-to-``cr_slot[0]`` tables of the SS
model by 1.01 (``tests/cases/scale_liberty_arc.py``) and must see the check
fail on that path alone. It did, with the model 10.0 ps off on the signoff_1
database and 7.4 ps off in release_8.

The check does not cover the ports it does not sample, loads other than the
SDC's, slews at the inputs, or the shift mode. ``make check-liberty`` checks
the second revision's models as well, so it fails while that revision's
database is missing.
