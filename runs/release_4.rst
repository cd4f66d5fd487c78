release_4: release 1.0 again, one uninterrupted run (stopped)
============================================================

``make SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=6 signoff`` in a clean
clone of 7a4d67c (release 1.0's code, 2ad882d, with later documents and the
``make routed-timing`` report target), with an empty HOME, started at 19:46.
It was to give release 1.0 the uninterrupted ``make signoff`` that release_2
lacked and release_3 did not finish. It ran at 8 threads, release_2's count,
beside post-route experiments on 6. It was stopped at 22:59 in the
post-route functional round's route, and release 1.0 still rests on
release_2.

=====================  ========  ========  ====================================
Stage                  WNS (ps)  TNS (ns)  notes
=====================  ========  ========  ====================================
placement              -171.5    -15.6     release loop -38.6 ps, as release_2
tree, repaired         -64.3     -19.12    6,289 hold buffers, leaves and CSR
                                           balance as release_2; TNS differs
                                           (release_2 -19.11, release_3
                                           -19.12)
global route           -30.8     -0.66     no overflow (M6 39.6%, M2 37.8%);
                                           release loop -30.7 ps (release_2
                                           -43.9 ps at 8 threads)
detailed route                             0 violations in 38.5 minutes,
                                           732,473 um, done at 20:58
routed, extracted      -35.2     -0.98     ``make routed-timing`` on the
                                           detailed-route database and the
                                           round's extraction: 77 endpoints;
                                           release loop -20.6 ps (release_2
                                           -32.9); hold -43.2 ps at FF
post-route func,                           repair: 10 buffers on 15 slew
repair                                     nets, 34 resized, estimate after
                                           setup repair +3.6 ps; 3,389 hold
                                           endpoints under the 15 ps margin,
                                           3,970 hold buffers (release_2:
                                           2,752); 10,536 nets changed, so
                                           every signal net (56,607) was
                                           routed again from the guides
post-route func,                           25,405, 4,065, 2,589 and 860
route                                      violations after iterations 0 to
                                           3, then 773 down to 561 by
                                           iteration 16; the router's wider
                                           rip-up at iterations 17 and 25
                                           raised them to 2,859 and 3,603,
                                           and each time they fell back to
                                           about 500; stopped at iteration 27
=====================  ========  ========  ====================================

The tree stage's repair does not repeat exactly at one thread count: its
TNS came out -19.12 ns here and -19.11 ns in release_2, both at 8 threads,
and every later stage differs from there. Pinning the thread count keeps
the settings the same, not the result.

Hold endpoints at FF in the functional mode on the round's extraction of
the routed database, by kind of endpoint (the probe that became
``make routed-timing``'s table):

============  ====  ====  ====  ====  =====  =====
endpoint      < 0   < 3   < 5   < 8   < 10   < 15
============  ====  ====  ====  ====  =====  =====
SRAM pins     241   284   313   358   406    479
scan inputs   56    68    73    90    128    1,826
data inputs   185   279   336   461   574    1,079
ports         1     1     1     2     2      2
============  ====  ====  ====  ====  =====  =====

1,698 scan inputs lie between 10 and 15 ps, left there by the tree stage's
10 ps margin, and the round's 15 ps margin buffers each of them.

The same round at a 10 ps margin
--------------------------------

A copy of the round with ``ECO_HOLD_MARGIN_PS=10`` and two additions (the
placed database written before the route, the router's violations after
every iteration) ran on this run's routed database and extraction at 6
threads: 1,112 endpoints, 1,968 hold buffers, 5,010 nets changed, every
signal net routed again from the guides. Its route read 23,719 and 3,015
violations after iterations 0 and 1 (at 15 ps: 25,405 and 4,065). Of the
3,015, 429 lay in the strip from the west edge to 20 um in, between 60 and
100 um up (closure_3's round at 15 ps: 2,539 of 4,833). It went on to
1,703, 211, 98 and 0 violations after iterations 2 to 5, the first
post-route route from the guides to finish since release_2's. The flow's
post-route rounds now repair hold to 10 ps, the tree stage's margin.

Nothing after the post-route stage ran: no GDS, sign-off, second revision,
hand-off views or project checks.
