release_10: the repeatable flow, stopped in the first post-route round
======================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
867c7b5 (the flow that repeats, runs/repeat_1.rst) with an empty HOME,
started at 21:59. Until 22:35 it shared the machine with release_9 at nice
10. At 23:30, during the post-route stage, its checkout was fast-forwarded to
3f080ad, which changes only ``flow/metal_timing.tcl`` (read after sign-off)
and a run record. It was stopped at 00:36 in the first post-route round and
has no sign-off figure.

================================  =========  ==========
Stage report                      release_8  release_10
================================  =========  ==========
place, release loop (ps)          -38.6      -41.7
CTS, balance target (ps)          474.4      536.9
CTS, balance buffers              883        1,633
CTS, setup after repair (ps)      -64.3      -51.1
CTS, hold after repair (ps)       -4.1       -14.4
global route, setup (ps)          0.0        0.0
global route, hold (ps)           -25.5      -43.0
global route, release loop (ps)   +56.1      +67.7
detailed route                    0 left     0 left
first round, hold endpoints       450        733
first round, worst hold (ps)      -16.7      -52.4
first round, legalized cells      692        1,781
first round, nets to route        1,398      3,514
================================  =========  ==========

The CTS stage's report is now taken before mirroring, which moved to the
start of global route, so its figures are not quite comparable with
release_8's. The tree was built as in release_9's third start, and its
balance target was again set by spare-only leaves behind reach buffers
(spares_1). Hold after global route and at the start of the post-route round
was much worse than in release_8, the worst at the payload SRAMs' write data
(``g_bank[0].u_bank.g_quarter[1].u_payload.u_macro/wd_in[14]``). The round's
hold repair reached +10.0 ps, but the cells that it added and legalized
touched 3,514 nets, over the 2,000 at which every signal net is routed again
from the guides. That route stood at 451 violations after 23 iterations
(about 40 minutes), after 426 at the 17th and a jump to 2,530 at the 18th,
when the run was stopped so that release_11 could start with the balance
target taken from functional leaves only.

Probes on this run's databases are recorded in metal_1 (the metal fix and
the late change, on the CTS and detailed route databases) and in spares_1
(``make check-spares`` and its bad input on the CTS database).

Not checked
-----------

Nothing after the first post-route round's route ran: no fill, no metal-fix
or late-change revision from the flow, no sign-off, no project check on a
final layout. That the detailed route repeats was not tested.
