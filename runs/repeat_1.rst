repeat_1: why two runs of the same flow differ
==============================================

Wicklow-ICB's flow stamps each stage with a sha256 over its inputs and
settings, so two runs with equal stamps ought to write equal databases. The
builds of release_7 (7020c5a) and release_8 (c09d44c), both complete runs at
8 threads, did not. Global route read the release loop at +60.9 ps in
release_7's build and +56.1 ps in release_8's, and rebuild_1 read +14.2 ps on
release_8's flow files. The release records have put this down to the tree
stage's repair (``flow/cts.tcl``, the CTS stage below), whose TNS came out
between -19.09 and -19.12 ns. This record finds the first stage that
differs with equal inputs and the command inside it. The stages were rerun
from the stored databases in scratch copies under /tmp, with the environment
of ``flow/flow.mk`` and ``openroad -no_init -exit -threads 8`` as make calls
it. Restitch is the first stage whose database differs, though only in
OpenDB's free lists, and the CTS stage is the first whose design differs, at
``optimize_mirroring``.

The two builds
--------------

Between the two commits only ``flow/eco_vt.tcl`` and ``flow/flow.mk``
changed, and both changes belong to the post-route stage. The stamps are
equal from synthesis to restitch, and every output file through the tree
stage has the same sha256 in both builds. The restitch database is the first
file that differs, in 109 of its 31,547,836 bytes. Its ``chains.txt`` and log
are the same, and a dump of both databases through OpenROAD (instance ids,
names, masters, locations and orientations, and the pins of every net) is
identical. From the CTS stage on the stamps differ, because the restitch
database is an input of that stage.

==============  ===========  ================================================
Stage           Stamps       Outputs, release_7's build against release_8's
==============  ===========  ================================================
synth to tree   equal        equal, byte for byte
restitch        equal        database differs, its dump is equal
cts and later   differ       differ
==============  ===========  ================================================

Restitch
--------

``flow/scan_restitch.tcl`` removes the buffers that placement repair left on
the old scan paths (11 of them). It visits the nets in the order of
``lsort -unique $old_nets``, but the list holds SWIG handles, whose text is a
memory address. The addresses change from run to run, so the buffers and
nets are destroyed in a different order and OpenDB's free lists differ. Ten
reruns of the stage from the tree database gave two different databases, and
six of them that printed the list showed five different orders. The CTS
stage's new cells then take the freed ids in another order. Instance 15924,
for example, is ``clk_macro_buffer_4179517717`` in release_7's build and
``clk_macro_buffer_4179617718`` in release_8's.

With the nets sorted by id, six reruns wrote the same database, and its dump
equals the builds'. The id order alone does not change the design. The CTS
stage without mirroring (see below) and then global route, run from release_7's
restitch database, gave the same cells, placement, connections, timing
reports and route guide as when run from the fixed one.

CTS stage
---------

The builds of release_4, release_5, release_6 and release_8 share one CTS
stamp, because their restitch databases are equal. Their CTS logs differ only
in the DPL-0020 and DPL-0022 lines of ``optimize_mirroring``.
``repair_design``, both ``repair_timing`` calls (setup ends at -59.907 ps on
602 endpoints, hold inserts 6,289 buffers) and ``detailed_placement`` report
the same figures in every one. The mirrored count differs, and so does the TNS
of the stage's timing report::

  [INFO DPL-0020] Mirrored 21796 instances     (release_4's build)
  [INFO DPL-0020] Mirrored 21793 instances     (release_8's build)

``flow/cts.tcl`` was rerun from release_8's restitch database six times,
with a ``write_db`` just before ``optimize_mirroring``. That database was the same
in all six, at 8 threads and at 1 thread, so the repair and detailed
placement repeat exactly. The six databases written after it were all
different. ``optimize_mirroring`` alone, in a fresh session on the saved
database, mirrored 21,791 instances to the same orientations in 29 runs out
of 29 (at 8 threads, at 1 thread and with ASLR off).

==========================  =======  ==========  ==========  ===========
Run (same CTS input)        Threads  Mirrored    TNS after   Stage time
==========================  =======  ==========  ==========  ===========
release_4's build           8        21,796      -19.121 ns
release_5's build           8        21,799      -19.111 ns
release_6's build           8        21,801      -19.092 ns
release_8's build           8        21,793      -19.110 ns
rerun 1                     8        21,794      -19.099 ns  306 s
rerun 2                     8        21,797      -19.098 ns  314 s
rerun 3                     1        21,793      -19.110 ns  536 s
rerun 4                     1        21,797      -19.099 ns  538 s
rerun 5, ASLR off           8        21,797      -19.121 ns  320 s
rerun 6, ASLR off           8        21,794      -19.105 ns  335 s
==========================  =======  ==========  ==========  ===========

The public source of the command (``src/dpl/src/OptMirror.cpp``) explains
this. The candidates come from an ``unordered_map`` keyed by ``dbNet``
pointer and are sorted by HPWL, with ties left in map order. Each one is
mirrored in turn and kept if its nets' HPWL does not grow, so the result
depends on the order. Right after ``read_db`` the net objects lie in memory
the same way every run. After a session of repair and buffer insertion they
do not, even at one thread. The command takes no options, so no seed or
setting reaches it. The source of the installed 26Q2 build was not read.

The place stage runs the same command. The stored build of 2ad882d mirrored
18,193 instances there, against 18,192 in the builds of release_3 to
release_8 and of 5874044, which have the same place stamp. Its tree database
was nevertheless the same as theirs.

Note that each stage's ``detailed_placement`` sets cells back to their row
orientation (release_8's place database has 20,257 cells in MY or R180, and
its tree database 2,065). Mirroring therefore only shapes the next stage's
first steps, which are the clustering in the tree stage and the first global
route and ``repair_design`` in the global route stage.

Making it repeat
----------------

Neither one thread nor ASLR off makes the CTS stage repeat, and one thread
costs 230 s on a 5-minute stage. What works is to run ``optimize_mirroring``
in a session that has done nothing but read the database, that is, straight
after ``read_db`` in the next stage, or not at all. Both were run at 8
threads. The proposed change moves the command from the end of the place and
CTS stages to just after ``read_db`` in the tree and global route stages, and
has restitch take its nets in id order.

===============================================  ====  ========  ==========
Run                                              Runs  Repeats   Stage time
===============================================  ====  ========  ==========
restitch in id order, CTS stage without          2     yes,      7, 315 and
mirroring, then global route                           every     321 s;
                                                       file      7, 319 and
                                                       equal     309 s
global route with mirroring after ``read_db``,   2     yes,      391, 397 s
on that CTS database                                   21,798
place stage without mirroring, then the tree     1, 2  yes, the  97 s;
stage with mirroring after ``read_db``                 tree      22, 22 s
                                                       stage
===============================================  ====  ========  ==========

The tree stage run this way wrote the same database, byte for byte, as every
stored build. The CTS stage then reports before mirroring and so reads worse,
although global route starts from a mirrored placement as before. The command
itself takes about a second, so run time does not change. The global route
times above vary with the router's congestion iterations, and the machine was
shared with another 8-thread OpenROAD job during some of the runs.

===============================  ===========  ===========  ===========  ===========
Figure                           release_7's  release_8's  without      mirroring
                                 build        build        mirroring    at global
                                                                        route
===============================  ===========  ===========  ===========  ===========
CTS, TNS after repair            -19.110 ns   -19.110 ns   -22.657 ns   -22.657 ns
CTS, worst hold                  -4.2 ps      -4.1 ps      -9.3 ps      -9.3 ps
global route, WNS before repair  -20.9 ps     -21.3 ps     -24.6 ps     -21.7 ps
global route, WNS after repair   0.0 ps       0.0 ps       0.0 ps       0.0 ps
global route, worst hold         -24.8 ps     -25.5 ps     -34.7 ps     -35.5 ps
release loop at global route     +60.9 ps     +56.1 ps     +49.2 ps     +61.9 ps
===============================  ===========  ===========  ===========  ===========

The two right-hand columns are the reruns of this record, from the fixed
restitch database. Hold at global route is repaired later in the post-route
rounds and was not followed further.

The change in whole runs
------------------------

The change went into 867c7b5, with ``flow/metal_fix.tcl`` taking its nets in
name order as well. Release_10 (867c7b5) and release_11 (b65c4a0, whose only
flow change is in the CTS stage's leaf balance) were separate clean clones,
each run through make at 8 threads. Their stage stamps are equal from
synthesis to restitch, and so are the databases, byte for byte (synthesis
netlist ``e2fc6da82f80``, restitch database ``44ce4b786c7f``, the first 12
hex digits of their sha256). The CTS and global route stages of release_11
then wrote byte-identical databases to those of a probe that ran b65c4a0's
two stages from release_10's restitch database an hour earlier (CTS
``baf7a64a46b9``, global route ``b1fc7f36276f``), so the flow repeats through
global route.

Detailed route
--------------

Release_12 (e7eec2b, a clean clone at 8 threads) wrote the same global route
database as release_11 (``b1fc7f36276f``), and its detailed route database
equals release_11's byte for byte (``0ec69dc304cf``). A third detailed route
from release_12's global route database, in a copy of its build folder with
a clone of e7eec2b at 8 threads, beside release_12's own post-route rounds,
wrote ``0ec69dc304cf`` again, with the same violation count at every
iteration (0 left after the 9th stubborn-tiles iteration). So the flow
repeats through detailed route.

Post-route rounds
-----------------

In the same copy, ``make flow-eco`` at 8 threads then ran the three rounds
and the threshold pass again from that detailed route database, after
release_12 had finished. Each database equals release_12's byte for byte:
first round ``93de1fa5832b``, second ``aea31304464e``, shift round
``ce4f383aa9aa``, and the stage's result after the threshold swaps
``99463909f43d``. Only the SPEF files differ, in their date line. So the
flow repeats from synthesis to the end of the post-route stage at a fixed
thread count.

What was not checked
--------------------

The final stage (fill) and the metal and late-change stages were not run
twice on one input.
