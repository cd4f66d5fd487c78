closure_5: the post-route round keeps the wires that it did not change
======================================================================

The seventh attempt at setup at SS, again aimed at the post-route round.
Its commit is 0788496 on the branch ``closure`` (closure_4 and one
setting), run at 6 threads in the same working copy, from closure_3's
routed database. It has no sign-off result.

The change
----------

Above ``ECO_REROUTE_ALL_NETS`` changed nets (2,000) a round routed every
signal net again from the global route's guides, a fallback written for the
router stopping on DRT-1231 (closure_1). closure_3 and closure_4 took it and
held. The setting is now above the design's net count, so the round keeps
every wire that it did not change and the router works on the changed
nets; a route that stops still falls back to every net's guides.

Result
------

The repair was closure_4's (2,646 ``HB4xp67``, 5,371 nets changed). The
router read 9,213, 2,517, 2,176, 1,909 and 1,856 violations after
iterations 0 to 4, about as slowly as the routes from the guides, and was
stopped at 22:16 to free its threads for reading the hold margins. Its
violations were not located.

What the two rounds point to
----------------------------

The tree stage repairs hold to 10 ps (``HOLD_MARGIN_PS``) on the placement
estimate, and the post-route rounds to 15 ps (``ECO_HOLD_MARGIN_PS``) on
the extraction. Hold endpoints at FF in the functional mode on the
extraction of closure_3's routed database, by the kind of endpoint (read
with the probe script that became ``make routed-timing``'s table):

============  ====  ====  ====  ====  =====  =====
endpoint      < 0   < 3   < 5   < 8   < 10   < 15
============  ====  ====  ====  ====  =====  =====
SRAM pins     144   188   203   253   290    372
scan inputs   22    40    52    78    124    1,776
data inputs   22    27    45    75    112    417
ports         0     0     0     0     1      1
============  ====  ====  ====  ====  =====  =====

1,652 scan inputs lie between 10 and 15 ps: the hops from one flop's output
to the next flop's scan input that the tree stage left at its own 10 ps
margin. The round's 15 ps margin puts a buffer on each of them. release_2's
sign-off read hold 3.3 ps under its round's 15 ps margin at worst
(+11.7 ps, shift, FF). The margin's effect on the route is read on
release_4's routed database (runs/release_4.rst).
