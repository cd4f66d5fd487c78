release_21: the tracker mend with the launching flops in the threshold swaps
============================================================================

``make SIGNOFF_FLAGS=--record THREADS=8 signoff`` in a clean clone of
83555f2 with an empty HOME. 83555f2 is 9d0e0b7 (release_20) with the last
phase of the post-route threshold swaps (flow/eco_vt.tcl,
``VT_SWAP_FLOP_HOLD_PS``). The folders from synthesis to detailed route,
and the func, func2 and shift rounds of the post-route stage with their
stamps, were copied from release_20's build; their inputs are unchanged, so
make found them up to date, and the threshold swaps ran first here, at
23:59 on 2026-12-30.

Threshold swaps
---------------

::

  eco_vt: pass 1, 121 endpoints within the margin, 106 cells swapped
  eco_vt: pass 2, 56 endpoints within the margin, 19 cells swapped
  eco_vt: pass 3, 55 endpoints within the margin, 0 cells swapped
  eco_vt: launching flop u_writer.in_valid_q$_SDFF_PN0_ to SDFHx1_ASAP7_75t_SL
  eco_vt: pass 4, 55 endpoints within the margin, 1 launching flops swapped
  eco_vt: launching flop u_writer.tlp_active_q$_SDFFE_PN0P_ to SDFHx1_ASAP7_75t_SL
  eco_vt: launching flop u_tracker.vd_stream_q[1]$_DFF_P_ to SDFHx1_ASAP7_75t_SL
  eco_vt: pass 5, 7 endpoints within the margin, 2 launching flops swapped
  eco_vt: pass 6, 3 endpoints within the margin, 0 launching flops swapped
  eco_vt: 128 cells swapped, of which 3 launching flops, 0 left for their hold slack
  eco_vt: before: worst slack max -34.7, tns max -778.2, worst slack min 10.0
  eco_vt: after: worst slack max 7.5, tns max 0.0, worst slack min 10.0

The first three passes equal release_20's. The flow's timer reads setup
+7.5 ps at SS and hold +10.0 ps on the pass's extraction, with sign-off's
30 ps of setup uncertainty in the SDC.

First attempt
-------------

The final stage, the GDS, the layout pictures and the metal fix were built.
At 00:52 on 2026-12-31 the late-change revision's detailed route of this
run and release_20's sign-off runs were in memory together and the machine
ran out of its 47 GB (runs/release_20.rst). The late-change revision's
build was killed, and sign-off had reported no timing level for any
revision.

Second attempt
--------------

The same command in the same clone at 01:37, alone on the machine; make
found every stage up to the final stage up to date. The late-change
revision was built again (its detailed route converged to 0 violations by
02:30), and the three sign-off runs ended by 03:04.

Verdicts
--------

::

  SIGNOFF FAIL wicklow_icb (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL wicklow_icb_metal (not signed off): 27 passed; failed: ir; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL wicklow_icb_eco (not signed off): 27 passed; failed: ir; not applicable: lock, antenna, rebuilt, levels, faults, record

Each revision fails the static drop on VSS alone::

  fail drop/VSS: 3.1936 % (at most 3), 22.4 mV at clkbuf_3_3_0_clk_regs (134.676, 22.14)

Every other level passed on all three revisions, among them slack (36 of
36), clocks (13 of 13), power (4 of 4), equivalence, gate-level simulation,
the bench (16 of 16), LVS and DRC. ``record`` did not write
``runs/signoff.csv``, which stays release_17's.

Figures
-------

From this run's sign-off reports and its ``figures:`` lines:

======================================  ===============  ===============  ===============
Figure                                  base             metal fix        late change
======================================  ===============  ===============  ===============
power at the workload (mW)              119.03           119.03           119.03
setup at SS (ps)                        +7.5             +7.5             +7.5
hold at worst (ps)                      +7.6             +7.6             +7.5
static drop, VDD / VSS (%)              2.55 / 3.19      2.55 / 3.19      2.55 / 3.19
cells changed                                            0                61
======================================  ===============  ===============  ===============

The base's setup at TT and FF is +118.4 and +171.5 ps; its functional hold
at SS, TT and FF is +10.8, +12.5 and +10.0 ps, and its shift hold at FF
+10.0 ps (``timing/*/*/setup.rpt`` and ``hold.rpt``).

The drop
--------

Release_17 read 1.86% on VDD and 2.32% on VSS at 115.9 mW. Here power is
2.7% higher and the VSS drop 38% higher, so the rise is local, not the total
current. The worst point is the trunk buffer ``clkbuf_3_3_0_clk_regs``. A
20 um square around it holds 19 ``BUFx12f_ASAP7_75t_L`` clock buffers and 90
flops among about 900 cells (a probe of the final database). The balance
buffers of release_19's tree stage (1,034, most in chains of single
BUFx12f) are the likely cause, since that stage is the one that changed
the clock tree's make-up against release_17; this was not traced to a
figure. The run ended at 03:04 on 2026-12-31, too late in the working
session for a change and another run. Nothing of release 1.3 is signed
off.
