Wicklow-ICB integration notes
=============================

Wicklow-ICB is one hardened block, ``wicklow_icb``, placed once per x8 root
port between the IDE decrypt engine on its west edge and the root complex
fabric on its east edge. Its long north and south edges abut the sibling ports
and carry no pins. The ports and registers are specified in
the port and register specification (Wicklow-ICB ports and registers), and the floorplan, clocks and power grid in
the plan. This page lists what the SoC must provide at the block's
boundary.

Clocks
------

``clk`` (1.0 GHz) enters at the middle of the west edge and ``csr_clk``
(500 MHz) at the east edge. ``csr_clk`` is ``clk`` divided by two in the SoC's
clock controller, and its rising edges must line up with every other rising
edge of ``clk`` at the block's pins. The two are timed as one synchronous pair,
with no synchronizer in the block, so any phase error between them at the pins
comes straight out of the setup and hold margins of the paths between the core
and the CSRs.

The block's port budgets count from the mean clock arrival at its own
registers. To meet them, the SoC must deliver each clock at the pin early by
the block's insertion delay. The values come from the clock-tree stage.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay, pin to registers (ps)
     - SS
     - TT
     - FF
   * - ``clk``, mean over all registers
     - 470.6
     - 364.8
     - 306.2
   * - ``clk``, latest port register (``u_core_reset.stage_n[0]``)
     - 591.0
     - 471.9
     - 408.0
   * - ``csr_clk``, mean over the CSR registers
     - 400.9
     - 293.5
     - 230.7

The figures are sign-off's, on the extracted parasitics of the routed design
(run signoff_1). The port registers do not yet lie within 50 ps of the mean
arrival of ``clk``: the latest is 120 ps after it at SS, which sign-off lists
as open. The west and east port registers have not been reported apart.

In scan shift, ``clk`` also clocks the CSR flops through the block's own clock
mux, and ``csr_clk`` is not used.

Port budgets
------------

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every
minimum delay is 0. The budgets are the specification's sign-off limits.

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
outside budget on its own side. ``eg_ready`` and ``eg_credit`` go straight into
flops at the east edge.

Resets
------

Both resets are synchronous and active low, and their minimum lengths and
effects are given in the port and register specification (Wicklow-ICB ports and registers). The SoC must observe these rules.

- At power-up both resets are asserted together, each for at least its minimum
  (4 cycles of ``clk`` for ``rst_n``, 4 cycles of ``csr_clk`` for
  ``csr_rst_n``), overlapping by at least 2 cycles of ``csr_clk``. Only this
  clears the Insecure flags, the lost flags and the failure log.
- A core reset (``rst_n``) must reset, at the same time, the decrypt engine's
  credit, group and verdict state towards the block and the fabric's packet and
  credit state towards it. The block cannot tell an old verdict from a new one,
  so an engine that kept its state after a core reset alone could have a pass
  verdict for a group from before the reset release a new group that was never
  checked (case P2 in the design review table).
- After ``rst_n`` rises, the fabric pulses its initial ``eg_credit`` no earlier
  than the fourth cycle after the rise. An earlier pulse is lost.
- The engine starts counting slot and group credits from zero after the core
  reset and sends nothing until the block has given it credits.
- A CSR reset alone (``csr_rst_n``) abandons any AXI4-Lite transfer in
  progress, and the AXI4-Lite master or interconnect must be reset with it or
  must not wait for that transfer's response. The core carries on with
  traffic.

Scan
----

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

There are 16 chains of equal length within one flop, all on ``clk``, shifted at
up to 100 MHz. The scan flops of this library have only an inverting output,
and each flop passes its data on through it. A bit shifted in at ``scan_in[i]``
therefore leaves ``scan_out[i]`` inverted when chain ``i`` has an odd number of
flops and true when it has an even number, and the flop at position ``k``
(counting from 1 at ``scan_in``) holds it true for odd ``k``. The chain
lengths are written by the scan stage in ``chains.txt`` and recorded in
``runs/scan_1.rst``. Both ``scan_en`` and ``test_mode`` must be 0 in functional
operation.

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V typical, fed from above
through M9 straps of 1.6 um at an 8 um pitch per rail. The drop analysis
assumes the bump map below. If the SoC's bumps land differently, the analysis
must be repeated with the real map.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Rail
     - Bumps
     - Centres from the die's lower-left corner (um)
   * - VDD
     - 16 um, 50 um grid
     - (25 + 50i, 25 + 50j), 16 on the die
   * - VSS
     - 16 um, 50 um grid
     - (50i, 50j), 27 touching the die, offset 25 um from VDD in both
       directions

Each bump carries about 5 mW (7 mA) at about 2 W/mm2, and more over the
macro banks. The block's own limit is a static drop of 3% of the supply
(21 mV) on each rail, measured from the M9 straps under the bumps to the cells.
The plan estimates 1.8% for the worst cell. In a hierarchy the drops of the
levels add, so the package, the bumps and any SoC metal above M9 must fit in
the SoC's share of its own drop budget on top of the block's 3%.
