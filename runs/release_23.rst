release_23: rail stubs tied to the halo straps (release 1.3)
=============================================================

``make THREADS=14 flow-final && make SIGNOFF_FLAGS=--record THREADS=8
signoff`` in a clean clone of 304dd36 with an empty HOME, from 07:18 on
2026-12-31. 304dd36 is 83555f2 (release_21) with a post-route round before
the threshold swaps (flow/eco_ir.tcl, ``IR_STUB_MV`` 8) that ties each rail
stub over 8 mV to the core strap of its supply left in the macro halo
beyond the row's end (the plan, Power grid). The folders from synthesis to
detailed route and the func, func2 and shift rounds with their stamps were
copied from release_22's build, itself copied from release_21's; their
inputs are unchanged, so make found them up to date and the static drop
round ran first.

Static drop round
-----------------

From ``build/flow/eco/ir.rpt`` and the round's log::

  rails 27.91 ohm/um; 696 stubs with a clock tree cell, 19 over 8.0 mV (estimate, typical corner)
  VSS rail y 22.140, left of the strap at x 143.752, 17.68 mV: rail end at x 134.082 tied to the strap at x 132.952 (3 vias)
  VDD rail y 22.410, left of the strap at x 143.560, 17.31 mV: rail end at x 134.082 tied to the strap at x 132.760 (3 vias)
  VSS rail y 44.820, left of the strap at x 219.352, 15.65 mV: rail end at x 209.790 tied to the strap at x 208.552 (3 vias)
  ... five more, 11.74 to 8.93 mV
  eco: ir, 19 stubs over 8 mV, 8 tied to a strap in the halo, 11 left

The 11 stubs left have no strap of their supply in the halo; the worst are
VDD y 45.090 (13.95 mV), VDD y 103.410 (11.83 mV) and VDD y 44.550
(11.11 mV). Detailed routing of the round read 8 violations after its first
pass and 0 at the end; wire length stayed 740,469 um. No cell moved.

Threshold swaps
---------------

::

  eco_vt: 128 cells swapped, of which 3 launching flops, 0 left for their hold slack
  eco_vt: before: worst slack max -34.7, tns max -777.6, worst slack min 10.0
  eco_vt: after: worst slack max 7.6, tns max 0.0, worst slack min 10.0

The same passes and the same three flops as release_21.

Revisions
---------

The metal fix used 2 spares, moved 6 loads and routed 5 nets again, with 0
violations left and every cell of the base in place. The late change added
61 cells (0 resized, 0 moved, each within 2.2 um of its target) and routed
196 nets again to 0 violations. The final stage ended at 07:45, the metal
fix at 08:11 and the late change at 08:39.

Sign-off
--------

The three sign-off runs started side by side at 08:39. The base and the
late change ended by 09:27 with SIGNOFF PASS. The metal-fix revision's run
was ended by the kernel's out-of-memory killer at about 08:47, after its
design level: a CI run on a clean clone of 304dd36 was running beside the
three sign-off runs from 08:35 to 09:07. The project's checks then ran and
all passed, and ``make signoff`` ended with "the metal-fix revision did not
pass".

The metal-fix revision's run was started again alone, in the same clone,
by ``make SIGNOFF_FLAGS=--record REVISION_CORES=12 signoff-metal`` at 14:48
and ended at 15:19. Since that run wrote the revision's extraction again,
which ``metal-timing`` reads, ``make THREADS=8 signoff-checks`` was run
again after it (below).

Verdicts
--------

::

  SIGNOFF PASS wicklow_icb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wicklow_icb_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wicklow_icb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` for the three revisions.

Figures
-------

From each revision's ``report.json`` and ``figures:`` line:

======================================  ===============  ===============  ===============
Figure                                  base             metal fix        late change
======================================  ===============  ===============  ===============
power at the workload (mW)              119.03           119.03           119.03
setup at SS / TT / FF (ps)              +7.6 / +118.4    +7.6 / +118.4    +7.6 / +118.6
                                        / +171.5         / +171.5         / +171.5
hold at worst (ps)                      +7.6 (func, TT)  +7.6 (func, TT)  +7.5 (func, TT)
static drop, VDD / VSS (%)              2.37 / 2.03      2.37 / 2.03      2.37 / 2.03
port registers, clk at SS (ps)          26.7             26.7             27.2
clock-pin slew at TT (ps)               59.1             59.1             59.1
cells changed                                            0                61
======================================  ===============  ===============  ===============

The base's worst setup path at SS runs from ``u_writer.in_valid_q`` to the
entry gate of tracker entry 20; its hold at worst is a scan input of
``u_csr.read_select[8]`` at TT. Shift-mode hold is +10.8, +12.5 and
+10.0 ps at SS, TT and FF.

The drop
--------

VDD: 16.6 mV at ``clkbuf_3_7_1_clk`` (301.482, 103.41); VSS: 14.2 mV at
``clk_balance_buffer_75418365`` (21.546, 76.68). Both lie on stubs that the
round left, having no strap in the halo: VDD y 103.410, estimated at
11.83 mV, and VSS y 76.680, estimated at 8.84 mV. Sign-off read 4.8 and
5.4 mV above the estimate there, as on release_21's worst stubs. The four
stubs tied, which carried release_21's 22.4 and 18.3 mV on VSS and 17.9 and
15.7 mV on VDD, are no longer the worst. Against release_21 the VSS drop
fell from 3.19% to 2.03% and the VDD drop from 2.55% to 2.37%.

Project checks
--------------

All passed in ``make signoff`` after the three sign-off runs, each check
with its bad input. ``make THREADS=8 signoff-checks``, run again in the same
clone from 15:20 to 16:32 after the metal-fix revision's second sign-off
run, passed every check again with the same figures. Among them:

- ``check-vt``: SLVT 1.89% of 65,463 cells (33.43% caught).
- ``check-clocks``: ``clk`` register skew 59.3 ps at SS, 39.6 at TT, 41.9 at
  FF against 100; every SRAM within 31.9 ps of its target; 22 of 22 SRAMs
  on a gate of their own.
- ``scan-shift``: 16 chains of 494 to 495 flops shift 990 bits each.
- ``compare-original``: 12 of 12 against the original RTL. Only the
  ``errors`` run differs, from cycle 2,286, after its group-without-credit
  phase starts in cycle 2,149: the tracker mend (a group that opens without
  a group credit takes no entry promised to another stream) is the one
  difference allowed, and the script allows it for that run alone.
- ``eco-bench`` 23 of 23, ``metal-bench`` 15 of 15, with ``reset_write``
  failing on the base RTL as it must.
- ``power-breakdown``: the parts add up to 119.028 mW; no SRAM clock edge
  without ``ce``. ``idle-power``: 16.740 mW (release_17: 13.737 mW).
  ``hold-buffers``: 8,123 (release_17: 9,160).
- ``handoff``: 11 views for each revision; ``check-liberty``: every model
  within 1.1 ps at SS, TT and FF.
- ``metal-timing``: the design's worst at SS +7.6 ps on the base and the
  metal fix, and the path through the fix +477.8 ps at SS and +54.0 ps at
  FF.
