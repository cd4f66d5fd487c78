release_22: clock tree cells moved off the rail stubs (stopped)
===============================================================

``make THREADS=14 flow-final``, to be followed by
``make SIGNOFF_FLAGS=--record THREADS=8 signoff``, in a clean clone of
16afcc1 with an empty HOME, from 06:24 on 2026-12-31. 16afcc1 is 83555f2
(release_21) with a post-route round before the threshold swaps
(flow/eco_ir.tcl, ``IR_STUB_MV`` 8) that moved the clock tree cells of each
rail stub over 8 mV onto the stub's strap. The folders from synthesis to
detailed route and the func, func2 and shift rounds with their stamps were
copied from release_21's build; make found them up to date.

The cause of release_21's drop
------------------------------

Read from release_21's sign-off folder (``ir/VSS.voltage.csv``, the powers
in ``ir/VSS.tcl``) and its final database. The worst node, 22.4 mV at
``clkbuf_3_3_0_clk_regs`` (134.676, 22.14), lies 0.6 um from the left end
of a row that starts at x 134.082, the edge of the 2 um halo of bank 1's
quarter-3 payload macro. The VSS M5 strap at x 132.952 lies in that halo and
touches no rail; the first strap on the rail is at x 143.752, 9.7 um on. The
second worst, 18.3 mV at (210.384, 44.82), has the same shape beside the
header macro (row end 209.790, halo strap 208.552, first strap 219.352).
Every node over 12.5 mV on either rail was at a row end beside a macro, next
to a clock tree cell: five places on VSS (22.4, 18.3, 14.2, 13.5 and
12.8 mV) and four on VDD (17.9, 16.6, 15.7 and 12.7 mV).

The round's estimate, the clock tree cells' current times their distance
along the stub at 27.91 ohm/um (M1 and M2 rails of 0.018 um side by side,
from the database's sheet resistance), gave 17.7 and 15.7 mV on the two VSS
stubs and 17.3 and 14.0 mV on the VDD stubs at the same places, 4 to 5 mV
below sign-off's figures. With the data cells' power added at the timer's
default activity, the estimate put 22.9 mV on a VDD stub where sign-off
read less than 12.5 mV, so the round sums the clock tree cells alone.

The round
---------

::

  eco: ir, 2056 clock tree cells, 696 stubs with one
  eco: ir, 19 stubs over 8 mV, 12 clock tree cells moved
  eco: ir, 23 nets to route again
  eco: ir, 0 violations left

``clkbuf_3_3_0_clk_regs`` went from (134.190, 22.140) to (142.344, 22.410),
its share from 17.68 to 1.80 mV, and the worst stub from 17.7 to 7.8 mV
(``build/flow/eco/ir.rpt``). The round took 20 minutes at 14 threads.

Threshold swaps
---------------

::

  eco_vt: 340 cells swapped, of which 3 launching flops, 3 left for their hold slack
  eco_vt: before: worst slack max -32.7, tns max -651.1, worst slack min -26.8
  eco_vt: after: worst slack max 7.2, tns max 0.0, worst slack min -26.8

Hold was -26.8 ps on the flow's timer, against +10.0 ps before the round
(release_21). A probe of the round's database on its extraction found 161
hold misses, all of the worst at SRAM pins of bank 0's next-pointer macro,
and four pins over the 320 ps slew limit at SS, the worst
``clk_macro_balance_buffer_318648/A`` at 330.7 ps. The moved trunk buffer's
net ``clknet_3_3_0_clk_regs`` (16 loads from (78, 103) to (135, 22), 33.8 fF
of wire, as before) was routed again, and at FF its far loads' arrival rose
from 58 to 89 ps after the driver and their slew from 191.9 to 277.3 ps;
its global-route guides use much the same layers as before (M4 20 against
17, M6 34 against 37). The SRAM clock behind those loads came 39 ps later.

The round ended at 06:43 and the swaps at 06:54; the run was stopped at
07:00 in the metal fix, before sign-off. 304dd36 mends the stubs without
moving any cell (release_23).
