closure_2: the bank SRAMs on a clock branch of their own
========================================================

The fourth attempt at setup at SS (issue C4 and C5 of the late-work review,
after signoff_1, release_1 and release_2). Its commit is 5874044 on the
branch ``closure``, whose parent is a704011; main keeps the release flow.
``make SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=6 signoff`` in a clean
clone of 5874044. The run was stopped in the post-route stage, so there is
no sign-off result. The tree stage's first form, and its global route, ran
in a working copy whose stages before the tree were release_2's, by their
content stamps.

The change
----------

On release_2 the worst path was the release loop from bank 3's next-pointer
SRAM to bank 1's: each SRAM's clock buffer hung off the register leaf
nearest to it, so the two clock paths parted at the root of the register
tree. With the 5% derates on about 250 ps of separate path, the capturing
pin came 67 ps ahead of the launching one at SS, and 25.7 ps came back as
common path. OpenSTA on release_2's final database with sign-off's
parasitics read the loop's other ends too: bank 3's next-pointer SRAM to the
registers -2.9 ps, the registers to it +11.7 ps, and hold from the registers
into the next-pointer SRAMs +16 to +26 ps at FF, with the SRAMs' 50 ps hold
time.

- ``flow/cts.tcl``: the macro buffers of the twenty bank SRAMs (payload and
  next pointer) leave their leaves for one branch that hangs off the deepest
  tree net above them all: a root buffer at their centre, a buffer for the
  western and one for the eastern pair of banks, and one a bank. Their nets
  are left out of the leaf balance, and delay buffers go in front of the
  branch's root, on the shared path, until the mean arrival is within 15 ps
  of the leaves' target.
- ``flow/eco.tcl``: hold buffers in the post-route rounds leave 50 ps of
  setup slack (``ECO_HOLD_SETUP_MARGIN_PS``), since the round times the nets
  it changes without wires and its estimate was 51 ps kinder than the
  routed result on release_2; and after the hold repair every net is
  estimated from the placement and ``repair_design`` runs again, since on
  release_2 a placement buffer took eight loads over 48 um in the round and
  reached 370 ps of slew.
- ``CSR_BALANCE_PS`` from 10 to 2 ps, for the 1.2 ps by which ``csr_clk``'s
  mean missed at FF in release_2.

Stages
------

=========================  ========  ========  =================================
Stage                      WNS (ps)  TNS (ns)  notes
=========================  ========  ========  =================================
tree, next-pointer SRAMs   -67.7     -15.7     first form, only the four
only, repaired                                 next-pointer SRAMs on the branch:
                                               the worst path moved to their
                                               payload SRAMs' ``addr_in`` and
                                               ``ce_in``; hold -12.1 ps; not
                                               routed
tree, twenty SRAMs,        -62.9     -2.49     worst a scan input
repaired                                       (``u_descriptor.entry_valid_q[1]/SI``);
                                               3,589 hold buffers (release_2:
                                               6,289); 699 ``BUFx12f`` in the
                                               leaf balance (883); branch pins
                                               448.6 to 456.6 ps with two
                                               delay buffers; release loop
                                               -27.8 ps (-42.9); hold -42.3 ps
global route               -11.6     -0.019    no overflow (M6 40.0%, M2
                                               37.6%); release loop -0.1 ps
                                               (release_2: -43.9 ps, -0.70
                                               ns); hold -79.5 ps, repaired
                                               after routing
detailed route                                 0 violations in 49 minutes,
                                               733,029 um
post-route func,           -37.8     -0.36     22 endpoints, release loop
extracted before repair                        -4.2 ps (release_2: -44.9 ps,
                                               1.52 ns, 103 endpoints, loop
                                               -32.9 ps); hold -73.8 ps at FF,
                                               897 endpoints below 0 and
                                               3,727 below the round's 15 ps
                                               margin (release_2: -36.6 ps,
                                               297 and 3,154), 484 and 732 of
                                               them SRAM pins (165 and 394),
                                               the worst on payload ``wd_in``
post-route func, after     -23.5               the setup repair's first line,
``repair_design``                              25 endpoints
post-route func, repair                        17 buffers on 19 slew nets, 16
                                               resized, 95 tie cells, 6,996
                                               hold buffers (release_2:
                                               2,752); the second
                                               ``repair_design`` found nothing
post-route func, route                         12,719 nets changed, so every
                                               signal net (55,041) was routed
                                               again from the guides: 6,025,
                                               4,262, 2,907, 2,761, 2,752,
                                               2,750, 2,746 violations after
                                               iterations 1 to 7 (5.5 minutes
                                               each); stopped
=========================  ========  ========  =================================

The extracted figures before repair, for both runs, are from ``make
routed-timing`` on each run's detailed-route database and the round's own
extraction (both corners on the one SPEF, as the round reads them), so they
compare alike.

The working copy's global route on the same tree database read -11.9 ps and
-17.6 ps TNS (the run's -11.6 ps and -18.5 ps); global route has not
repeated exactly between runs (release_1 and release_2).

After iteration 7 the violations were shorts (416 on M2, 283 on M3, 195 on
M4), ``eolKeepOut`` (258, 322, 399 on M2 to M4), end-of-line and metal
spacing, and cut spacing on V3 and V4: local crowding on the lower layers,
not overflow.

Reading
-------

The branch did what it was for: the release loop was -0.1 ps at global
route and the whole design -37.8 ps on 22 endpoints on the routed database,
against -44.9 ps on 103 in release_2. It moved the cost to hold. On its
own branch an SRAM shares only the root with the registers that feed it, so
the paths into its pins lost their common path, and with a 50 ps hold time
897 endpoints missed hold at FF after routing (297 in release_2), 484 of
them SRAM pins, mostly write-data pins of the payload SRAMs, and they missed
by up to 73.8 ps against 36.6. The 6,996 hold buffers that fixed them sit along
the macro edges, where the route did not converge. The 50 ps setup margin
of the hold repair did not stop the count: write-data paths have setup slack
to spare.

Next step
---------

closure_3 sets the branch earlier than the leaves' target
(``SRAM_EARLY_PS``), which gives the SRAMs' hold to the SRAM-to-register
paths, and costs setup on the register-to-SRAM paths, which were +11.7 ps
at the worst next-pointer SRAM on release_2.
