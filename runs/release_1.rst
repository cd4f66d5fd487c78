release_1: the restructured RTL from a clean checkout
=====================================================

``make SIGNOFF_FLAGS=--record THREADS=8 signoff`` in a clean clone of 758fdc9,
brought to 951c42b before the post-route stage (the later commits changed
the benches and the second revision only, none of the base's stage inputs).
The machine stopped while the project's checks were running, and its build
folder was lost with it, so the figures below are the ones read from the
stage logs and sign-off's summary during the run; the later sign-off items
(drop, clocks and DRC) and the second revision's run were not read.

Stages
------

=====================  ==========  ===========  ==============================
Stage                  WNS (ps)    TNS (ns)     notes
=====================  ==========  ===========  ==============================
placement              -171.5                   release loop -38.6 ps
tree, repaired         -64.3                    6,289 hold buffers; leaves
                                                459.5 to 475.9 ps, 883
                                                BUFx12f; release loop -42.9 ps
global route           -29.2       -0.59        no overflow; release loop
                                                -9.3 ps
detailed route                                  0 violations, 27 minutes
post-route, shift                               3,707 hold buffers, 0
                                                violations
post-route, func       -99.4 to                 extracted before repair, then
                       -23.8                    its own estimate after; 322
                                                hold buffers
=====================  ==========  ===========  ==============================

Sign-off
--------

Passed: size, placement, structure, design, equiv, coverage, crossings, bench,
grid, corners, power, macros.

Failed or open:

- slack: setup func SS -81.2 ps on 315 of 17,732 endpoints, worst
  ``u_writer.in_valid_q`` to the enable of a clock-gate clone of
  ``u_tracker.g_entry[20]``; hold func FF -2.4 ps on 52 endpoints (``in_data``
  to ``in_data_q``); hold shift FF -2.5 ps. Hold at SS and TT in both modes and
  output setup and hold passed.
- electrical: 32 slew pins at SS, worst 357 ps against 320 ps.
- lvs and parasitics: one open net, a tie cell's output
  (``_87518__25430`` to ``_87518_/A``) that was never routed. The shift round
  made its tie cells before the incremental route started, so the new net had
  no guide.

What followed
-------------

- The tie cells are now made after the incremental route starts, and the
  round fails if any net with pins has no wire (ea0c77d).
- The functional round's own estimate was 57 ps kinder than sign-off, since
  the nets it changed are timed on wire load models until routed. A second
  functional round now starts from the routed and extracted result with a
  40 ps setup margin (95b26d3). Tried by hand on this run's database, that
  round read -81.2 ps on its extraction before repair, equal to sign-off's,
  and -21.8 ps on its estimate after, with 47 hold buffers and 1,133 nets to
  route again; its routed result was not read before the machine stopped.
- The shift round's hold margin is 25 ps, since the functional round after it
  moved shift-mode hold by up to 17.5 ps.
