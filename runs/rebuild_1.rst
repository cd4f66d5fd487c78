rebuild_1: release 1.0 rebuilt from a clean checkout
====================================================

One plain ``make signoff`` (8 threads, no ``SIGNOFF_FLAGS``) in a clean clone
of e3126e5 with an empty HOME took 3 hours 27 minutes. e3126e5 is the commit
that records release_8. It changes no flow file against c09d44c, the clone
that release_8 started from, and
``git diff --stat c09d44c e3126e5 -- flow constraints rtl signoff/*.toml``
prints nothing. The rebuild therefore ran release_8's flow files from the
first stage.

No logs or reports of this rebuild are kept in the repository. The figures
below are the ones the rebuild reported.

Sign-off
--------

``SIGNOFF PASS`` for both revisions, with 28 checks passed for ``wicklow_icb``
and 29 for ``wicklow_icb_eco``. That is one more check in each than in
release_8. A plain run does not record its figures, so sign-off's record check
applies and compares the run with the figures that release_8 recorded. It was
within its bounds. The project checks ended with ``signoff-checks: all
passed``.

==============================  ======================  ======================
Item                            release_8               rebuild_1
==============================  ======================  ======================
setup, SS                       +10.0 ps                +10.2 ps
hold, worst (shift, FF)         +9.0 ps                 +8.4 ps
port window, SS                 26.3 ps                 25.8 ps
``clk`` skew (check-clocks)     60.5 ps                 55.4 ps
``csr_clk`` mean, SS/TT/FF      -0.4, -10.3, -20.2 ps   +1.1, -8.7, -18.7 ps
power                           152.4 mW                152.7 mW
static drop                     VDD 1.79%, VSS 1.94%    VDD 1.78%, VSS 1.88%
SLVT (check-vt)                 2.63%                   2.50%
release loop, global route      +56.1 ps                +14.2 ps
second revision, setup SS       +11.2 ps                +10.2 ps
second revision, worst hold     +8.9 ps                 +5.9 ps
second revision, cells added    61                      61
==============================  ======================  ======================

The ``csr_clk`` row is check-clocks' mean latency of ``csr_clk`` relative to
``clk``'s.

The release loop at global route
--------------------------------

The global route stage read the release loop at +14.2 ps, against +56.1 ps in
release_8 on the same flow files. The flow's stages have not repeated exactly
from one run to the next (release_4, release_8), and here the loop at global
route moved by 42 ps. The loop still met setup at sign-off, since no path in
the design read worse than +10.2 ps there.

What was not checked
--------------------

The figures in the table are all that this record holds of the rebuild.
Setup at TT and FF, the post-route rounds, the threshold swaps and every stage
figure other than the loop at global route are not recorded, and without logs
they cannot be read again.
