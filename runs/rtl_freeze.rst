RTL freeze
==========

The RTL is frozen at commit 1bd6a24, the free map restructuring of place_6.
It is the RTL of every run from place_6 on, including the routed database and
the sign-off run signoff_1. It matches the original RTL (bf88c46) output for
output in every cycle of the full bench (``make compare-original``), and
sign-off's bench, coverage, mutant, gate-level, equivalence and RTL checks
pass on it.

From here on a change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit and in a run record here. The
open timing misses (signoff_1) are the expected source of such reasons.

Changes after the freeze
------------------------

=========  ==========================================  ==============================
Change     Reason                                      Record
=========  ==========================================  ==============================
pick path  setup at sign-off, -174 ps at               restructure_2: cycle for cycle,
           ``descriptor_read_record[4]`` (signoff_1),  ``make compare-original``
           and -84 ps there after placement            passes 13 of 13
=========  ==========================================  ==============================

The egress pause that the ``one_bank`` run found inside a TLP (review finding
R1) was settled in the specification, not in ``rtl/``.
