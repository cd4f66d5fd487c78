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
found every stage up to the final stage up to date.
