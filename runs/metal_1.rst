metal_1: the metal-only fix and the slot reserve on release_10's databases
==========================================================================

The metal stage (``flow/metal_fix.tcl``) and the second revision's ECO on its
result were tried on release_10's own databases while that run was still in
its post-route rounds, in scratch folders at 4 threads with the environment
of ``flow/flow.mk``. A real start is the base's filled, signed-off final
database. These probes started from release_10's CTS and detailed route
databases, which have the same cells, spares and wires that the rounds then
add to, but neither fill nor the rounds' hold buffers. So they test the
stage's logic, routing and frozen-layer discipline, not the final timing.

Logic
-----

The base itself, spares in, passed sign-off's equivalence (6 of 6) and
structure (7 of 7) checks on release_10's CTS database, so the spare flops
and gates are no obstacle to either.

The rewiring part of the stage, run on release_10's CTS database, found
``write_pending``'s flop with only ``QN`` and read with ``csr_rst_n`` held at
0 that ``QN`` is the complement of ``write_pending``. It took the inverter
and the NAND2 of island spare_72, 7.9 um from the flop's one functional
load, and the pin's net that feeds ``write_pending``'s next state. Sign-off's
equivalence check, run alone on that database against the patched RTL's
synthesis, passed (6 of 6 items). The unchanged CTS database against the same
synthesis failed it, as it must, with 113 registers' next states differing
(``err_clear[0]`` to ``[3]``, ``irq`` and 108 more), so the check sees the
fix. The second revision's ECO, run the same way without its route on the
rewired database, passed equivalence against the RTL with both patches
(6 of 6), with its ``CTRL`` write on the fix's gated net and ``slot_reserve``
on a CSR leaf.

Routing and the base layers
---------------------------

On release_10's detailed route database the whole stage ran in 12 minutes::

  metal: u_csr.write_pending$_SDFF_PN0_, QN is the complement of write_pending on _01174_
  metal: csr_rst_n taken from net22026, one of 5 nets of the pin
  metal: island spare_72, 7.9 um from the centre of 1 loads
  metal: 2 spares used, 1 loads moved, 5 nets to route
  metal: 0 violations left
  metal: 5 nets routed again, wires of 0 other nets changed by the router
  metal: every cell of the base in place

The five nets are the flop's output, the tapped reset net, the island's tie
net and the two new nets. The two new nets were in fact left open: the stage
made them before starting the incremental route, so they had no guide, and
the router reported 0 violations without routing them. Neither the stage nor
the partial sign-off run here looked for opens. Release_11's metal sign-off
found them (LVS and parasitics), and fe0128b starts the route before the
rewiring and fails the stage on a touched net without a wire or guide. Sign-off's frozen check, with that database as the
start and ``base_layers``, ports, pins, pin order, outline and clock tree
kept, passed (6 of 6), with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0 (the goal
``metal_cells_changed`` = 0) and ``nets_rerouted`` = 3.

The second revision's ECO (``flow/eco_revision.tcl``) then ran on the
probe's result with its route, which took the fill out (there was none),
added 61 cells, routed 196 nets and ended with 0 violations. Sign-off's
frozen check against the stage's ``start.odb`` passed (7 of 7, 61 cells
added, 0 resized, moved or removed, ``nets_rerouted`` 198), and so did its
equivalence against the RTL with both patches (6 of 6).

Timing of the changed paths
---------------------------

``flow/metal_timing.tcl`` on the flow's extraction of the probe's result:

=========================  ===============  ===============
Paths                      setup at slow    hold at fast
=========================  ===============  ===============
from ``write_pending``     +1531.6 ps       +17.2 ps
through the fix            +415.9 ps        +61.8 ps
=========================  ===============  ===============

The fix's paths end at ``irq`` (setup) and ``err_clear[0]`` (hold). At 61.8
ps of hold at FF no spare buffer is needed, so ``METAL_HOLD_BUFFERS`` is 0.
The design's own worst figures on this database (-21.8 ps setup, -52.4 ps
hold) are those before the post-route rounds and say nothing of the fix.

Not checked
-----------

No sign-off of the metal-fix revision has run on a final database, so its
slack at every corner, DRC, LVS and drop are not yet known. Sign-off's
``nets_rerouted`` (3) counts fewer nets than the stage's list (5); the two
new nets have no wire in the start, which may be why.
