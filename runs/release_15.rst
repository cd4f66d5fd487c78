release_15: release 1.2's make signoff with the dropped-sink guard and the wide leaves centred
=============================================================================================

``make SIGNOFF_FLAGS=--record signoff`` at 8 threads in a clean clone of
c41e467 with an empty HOME, started at 19:55. c41e467 is release_13's
commit with the tree stage's guard against sinks that the builder drops
(1e9d694), the SRAM gates' cell in the scan-shift models and the lifted
register bound in ``check-clocks-bad`` (088b2ff), and the timing stage's
centring of wide leaves (runs/slew_1.rst).

This record was written while the run was in its early stages. No result of
it is given here.
