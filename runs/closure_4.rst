closure_4: the post-route round's hold repair on the kit's hold buffers
=======================================================================

The sixth attempt at setup at SS, aimed at the post-route round whose route
had stopped closure_2 and closure_3. Its commit is a251505 on the branch
``closure`` (closure_3's 26305fd and one change to the round), run at 6
threads in closure_3's working copy: every stage up to detailed route was
closure_3's by its content stamp, so the round started from closure_3's
routed database and extraction. It has no sign-off result.

Where closure_3's route held
----------------------------

A copy of closure_3's round with two additions (the placed database written
before the route, and the router's violations written after every
iteration) ran the same repair as closure_3 to the same figures (3,340
hold buffers, 6,448 nets changed). Read from it:

- After iteration 1, 2,539 of the 4,833 violations lay in the strip from
  the west edge to 20 um in, between 60 and 100 um up: the ingress
  registers' strip between the die edge and the payload SRAMs of bank 0,
  whose pins face it. Most were ``EolKeepOut`` and shorts on M2 to M4.
- 512 of the round's 3,340 new buffers were placed in that strip (all
  ``BUFx2``). Their nets run from bank write-data registers (343), ingress
  data (94) and header (45) registers, to the next flop's scan input, and
  to the write-data pins of the payload SRAMs.

The change
----------

Hold repair in the round may take the kit's hold buffers
``HB1xp67`` to ``HB4xp67`` (``HOLD_REPAIR_CELLS``), which the flow's
dont-use list bars elsewhere. At FF and 1 fF, ``HB4xp67`` gives about three
times the delay of ``BUFx2`` in 1.4 times its area.

Result
------

The repair before hold was as closure_3's. Hold repair took 2,646
``HB4xp67`` for the same 2,566 endpoints (closure_3: 3,340 ``BUFx2``),
+1.2% area, 320 of them in the strip. 5,371 nets changed, so every signal
net (57,994) was routed again from the guides: 25,418, 4,447, 3,080, 1,527,
1,399, 1,392, 1,381, 1,373 and 1,373 violations after iterations 0 to 8
(closure_3: 2,227 after iteration 4; the route from scratch on closure_3's
placement read 965 there and went on down). It was stopped at 21:33 as not
converging. Nearly one hold buffer per endpoint means that the count
follows the number of endpoints under the margin, not the delay each
needs; that was read next (closure_5, and the hold margins below it).
