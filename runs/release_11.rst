release_11: release 1.1's make signoff with the tree of release_8's size
========================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
b65c4a0 with an empty HOME, started at 00:36. b65c4a0 takes the CTS stage's
leaf balance target from leaves with a functional sink (spares_1), on the
repeatable flow of release_10. This record was written while the run was
still going, and gives what it had done by then.

=================================  =========  ==========  ==========
Stage report                       release_8  release_10  release_11
=================================  =========  ==========  ==========
CTS, balance target (ps)           474.4      536.9       470.4
CTS, balance buffers               883        1,633       830
CTS, setup after repair (ps)       -64.3      -51.1       -60.8
CTS, hold after repair (ps)        -4.1       -14.4       -5.1
global route, setup (ps)           0.0        0.0         0.0
global route, hold (ps)            -25.5      -43.0       -36.7
global route, release loop (ps)    +56.1      +67.7       +62.6
detailed route, iterations to 0    19         18          9
first round, hold endpoints        450        733         623
first round, worst hold (ps)       -16.7      -52.4       -38.8
first round, nets to route         1,398      3,514       2,251
first round, route from guides     no         23 it.,     0 left
                                              451 left    after 7 it.
second round, nets to route        279                    410
=================================  =========  ==========  ==========

Synthesis to restitch wrote the same databases as release_10, byte for byte,
and the CTS and global route databases equal those of the probe in spares_1
(runs/repeat_1.rst).

The first post-route round again touched more than 2,000 nets, so every
signal net was routed again from the guides, but this time the route
converged in 7 iterations (about 20 minutes). A probe of the same round with
the limit at 4,000 nets, routing only the 2,251 touched nets from the same
database, stood at 306 violations after 4 iterations when the whole-design
route had finished, and was stopped, so the limit of 2,000 stays.

Not checked at the time of writing
----------------------------------

The second and shift rounds, the threshold swaps, fill, the metal-fix and
late-change revisions from the flow, the three sign-off runs and the project
checks on the final layouts had not finished when this was written.
