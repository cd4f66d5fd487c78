closure_6: the post-route rounds at the tree stage's hold margin
================================================================

The eighth attempt at setup at SS. Its commit is 369bcba on the branch
``closure`` (closure_3's tree, the kit's hold buffers from closure_4, and
the rounds' hold margin at 10 ps), run at 8 threads in closure_3's working
copy from closure_3's routed database, with ``make flow-gds`` and then
``make signoff-base SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``. It is not a
clean-checkout run: the stages through detailed route were closure_3's by
their content stamps.

The change
----------

``ECO_HOLD_MARGIN_PS`` from 15 to 10 ps, the tree stage's own margin
(``HOLD_MARGIN_PS``), for the reason in closure_5's record: at 15 ps the
round re-buffered 1,652 scan inputs that the tree stage had left between 10
and 15 ps. ``ECO_REROUTE_ALL_NETS`` is back at 2,000.

Post-route functional round
---------------------------

The repair before hold was as closure_3's (19 buffers on 25 slew nets, 58
resized, estimate after setup repair -8.5 ps). Hold repair found 527
endpoints (closure_3 at 15 ps: 2,566) and inserted 605 ``HB*xp67``
buffers (+0.3% area; closure_3: 3,340 ``BUFx2``). 1,555 nets changed, fewer
than 2,000, so the round kept every other wire and routed those nets:
4,205, 488, 337 and 227 violations after iterations 0 to 3, then a slow
descent (140 after iteration 16, 76 after 21 to 26, 50 after 27).
Iteration 43, a pass over the whole die, took 15 minutes and left 3; the
route then held at 2 from iteration 44 to 52, about 1.5 minutes each. It
was stopped at 01:13 so that release_5's sign-off had the machine's cores;
the shift round, the final stage and sign-off did not run, and closure_6
has no sign-off figure.

The same 10 ps margin on release_5's fresh routed database (main, 466530d)
gave 565 hold buffers and a route of its 1,615 changed nets to 0 violations
in 7 iterations (runs/release_5.rst), so the slow tail is not the
incremental route's in general. What in this placement held it, and where
the last 2 violations lay, was not read.
