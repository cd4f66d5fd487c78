release_3: release 1.0 again, one uninterrupted run (stopped)
============================================================

``make SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_CORES=6 signoff`` in a clean
clone of a704011 (release 1.0's code, 2ad882d, with later documents), with an
empty HOME, to give release 1.0 the one uninterrupted ``make signoff`` that
release_2 lacked. It ran beside closure_2 (8 threads), so it had 6. Neither
run finished, and release 1.0 still rests on release_2.

A first start at 14:18 reached detailed route and was ended there by a stop
meant for another run's detailed route. The run was started again from an
empty build folder at 14:51.

=====================  ========  ========  ====================================
Stage                  WNS (ps)  TNS (ns)  notes
=====================  ========  ========  ====================================
placement              -171.5    -15.6     release loop -38.6 ps, as release_2
tree, repaired         -64.3     -19.1     6,289 hold buffers, as release_2 to
                                           the tenth of a picosecond
global route           -59.4     -8.48     no overflow (M6 42.5%, M2 36.6%);
                                           release loop -51.2 ps; release_2
                                           read -43.9 ps and -0.70 ns at 8
                                           threads
detailed route                             0 violations in 41 minutes,
                                           719,387 um
post-route func,       -98.0     -1.88     92 endpoints, the worst a clock-gate
extracted before                           enable in the descriptor queue;
repair                                     hold -68.6 ps on 3,354 endpoints;
                                           2,664 hold buffers; 10,607 nets
                                           changed
post-route func,                           ``global_route -end_incremental``
incremental route                          ran on one thread for 70 minutes
                                           without a line of output; in
                                           closure_2 and release_2 the
                                           repair and this route took about
                                           4 minutes together; stopped at
                                           17:20
=====================  ========  ========  ====================================

From global route on, the figures differ from release_2's, whose code and
inputs were the same: the thread count was 6, not 8. The global router's
repair and the post-route repair do not repeat across thread counts, so a
release run pins 8 threads (the count of release_2) and runs alone.

Nothing after the post-route stage ran: no GDS, sign-off, second revision,
hand-off views or project checks.
