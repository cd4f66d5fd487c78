release_19: the tracker mend with the trunk buffers left in place
=================================================================

``make SIGNOFF_FLAGS=--record THREADS=8 signoff`` in a clean clone of
1c1ffe5 with an empty HOME, started at 17:11 on 2026-12-30. 1c1ffe5 is
2c3cd54 with the timing stage's wide-leaf step restricted to leaf buffers
(runs/release_18.rst) and documents. The stages from synthesis to the
restitched database have the same inputs as release_18's, so their folders
were copied from release_18's build and make found them up to date by their
content hashes. Everything from the timing stage on ran here.

Timing stage and global route
-----------------------------

::

  leaf balance: 1034 BUFx12f_ASAP7_75t_L, target 501.2 ps, 0 leaves still early
  SRAM balance: 71 BUFx12f_ASAP7_75t_L, 0 taps raised, target 501.2 ps (offset 0 ps), 0 still early, 0 late
  clock tree guard: 1361 buffers dont_touch

==================================  ================  ================
SS, placement or global route       timing stage      global route
==================================  ================  ================
setup WNS / TNS after repair        -115.0 ps /       -7.5 ps /
                                    -39.0 ns          -23.3 ps
hold after repair (ps)              -8.3              -39.7
release loop slack (ps)             -60.7             +73.7
==================================  ================  ================

The leaf target came down from release_18's 555.0 ps to 501.2 ps and every
leaf reached it. The worst paths of the timing stage are the writer's store
enable to the clones of ``u_writer.u_data_gate`` and the tracker's entry
gates, as in release_18, and global route's repair took them to -7.5 ps.

Where it stopped
----------------

Detailed route started at 18:28. Its violations after iterations 0, 1 and
2 were 22,902, 4,023 and 3,518 by 19:28 (release_18: 23,355, 4,387 and
3,763). The run stops with the working session, in detailed route, before
the post-route rounds, so nothing of release 1.3 was signed off. The next run
can start from this build's global-route database, whose inputs are
unchanged.
