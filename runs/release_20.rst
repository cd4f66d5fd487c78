release_20: the tracker mend routed, with threshold swaps alone after routing
=============================================================================

``make SIGNOFF_FLAGS=--record signoff`` in a clean clone of 9d0e0b7 with
an empty HOME, started at 20:16 on 2026-12-30. 9d0e0b7 has the same flow
inputs as 1c1ffe5 (release_19); the commits between them change documents
and run records only. The folders from synthesis to global route were
copied from release_19's build, and make found them up to date by their
content hashes. Detailed route ran alone at 14 threads (``make THREADS=14
flow-droute``, the stage's hash does not hold the thread count); everything
after it ran in ``make THREADS=8 signoff``.

Detailed route
--------------

From 20:18 to 21:20. Violations after each iteration::

  22902 4023 3518 981 743 583 498 434 382 328 172 139 139 62 57 57 13 13 13 5 5 3 0

The first three equal release_19's at 8 threads. Wire and via counts are in
the stage's log.

Post-route rounds
-----------------

Each round on its own extraction, before repair, with the flow's timer:

- func: setup -35.5 ps (TNS -797.0 ps), hold -30.4 ps; 21 buffers on 32
  slew nets and 13 nets split; 110 hold buffers; 838 nets routed again, 0
  violations left.
- func2: setup -34.7 ps (TNS -778.3 ps), hold +7.2 ps; 15 hold buffers; 236
  nets routed again, 0 violations left.
- shift: hold +4.7 ps at FF; 10 hold buffers; 227 nets routed again, 0
  violations left.

The threshold swaps then ran out of data cells::

  eco_vt: pass 1, 121 endpoints within the margin, 106 cells swapped
  eco_vt: pass 2, 56 endpoints within the margin, 19 cells swapped
  eco_vt: pass 3, 55 endpoints within the margin, 0 cells swapped
  eco_vt: before: worst slack max -34.7, tns max -778.2, worst slack min 10.0
  eco_vt: after: worst slack max -8.9, tns max -65.5, worst slack min 10.0

A probe on the swapped database with the pass's own extraction listed the
19 endpoints below zero at SS. All 19 are paths from
``u_writer.in_valid_q`` to the enables of the tracker's entry gates (entries
20, 10, 3, 1, 6, 23, 2, 5 and 11, -8.9 to -0.1 ps). The worst runs 25 cells,
all SLVT after the pass, from a flop clocked at 505.2 ps to a gate clocked
at 407.5 ps whose enable needs 47.3 ps of setup. Hold at those enables is 87
to 122 ps at FF. The one cell on these paths that the pass may not swap is
the launching flop, which it leaves out with every flop and clock cell.

A second probe swapped that flop alone to ``SDFHx1_ASAP7_75t_SL``, read the
extraction again and timed both corners: worst setup +4.4 ps, TNS 0, worst
hold still +10.0 ps; the in_valid_q paths read +7.5 ps, and the hold slack
through the flop's output at FF went from 27.9 to 22.9 ps. The flop's clock
pin loads its leaf 0.014 fF more than the LVT flop's (0.476 against 0.462 fF
at SS in the Liberty), under 0.1% of the leaf's 15.6 fF. 83555f2 adds that
step to the pass as a last phase (flow/eco_vt.tcl) and release_21 runs it.

Sign-off
--------

This run went on, at the lowest scheduling priority once release_21 had
started, to give the other figures of the same layout. It did not give
them. At 00:52 on 2026-12-31 the sign-off runs of both builds were in
memory at once and the machine ran out of its 47 GB: the kernel killed two
of sign-off's processes, and both runs ended. By then this run's sign-off
had passed size, design, structure and crossings for all three revisions,
placement for two and equivalence for one; no timing, power or physical
level had reported. Nothing of this run is signed off, and no figure of it
is a sign-off figure. Two builds' sign-off runs must not overlap on this
machine.
