release_9: release 1.1's first make signoff, stopped three times
================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in clean clones of main
with an empty HOME, the first run of the three revisions. No start reached
the end of the flow, so none has a sign-off figure.

First and second starts
-----------------------

The first start, a clean clone of efd1ff8 at 20:26, was stopped after eight
minutes, when the as-built review (design review, V2) found that the spare
cells had no supply connections. The second, a clean clone of a060f54 (the
supplies connected, the CSR region taken by clock) at 20:36, was
fast-forwarded at 20:43, during placement, to a483d20, which adds the bench's
``reset_write`` run and its targets and no stage input. Its tree stage
showed the spare flops' own leaves raising the leaf balance target from 474.4
to 528.3 ps, with 1,575 balance buffers (spares_1), and it was stopped in
global route at 20:55 so that the spare flops could join existing leaves
instead.

Third start
-----------

A clean clone of 236785f at 20:56. Synthesis to global route ran through:

==========================  =========  ==========
Stage report                release_8  release_9
==========================  =========  ==========
place, release loop (ps)    -38.6      -39.0
CTS, balance target (ps)    474.4      536.9
CTS, balance buffers        883        1,633
CTS, setup after repair     -64.3      -45.9
CTS, hold after repair      -4.1       -7.8
global route, setup         0.0        0.0
global route, hold          -25.5      -44.9
global route, release loop  +56.1      +28.9
==========================  =========  ==========

Detailed route came down to one M2 short by its 19th iteration and kept it
through the 49th, whose passes over the whole design took over 15 minutes
each while release_10's detailed route shared the machine. With the stage
still short of its 64 iterations after 85 minutes, the run was stopped at
22:35 so that release_10, started at 21:59 from 867c7b5 with the repeatable
flow, had the machine. The short was not located, because the router writes
its report at the end.

Not checked
-----------

Nothing after detailed route ran: no metal-fix or late-change revision, no
sign-off, no project check.
