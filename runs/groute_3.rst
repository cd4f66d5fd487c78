groute_3: global route and repair on the cts_3 tree
===================================================

The run routes the cts_3 database (flow at 5b5ac53 with the SRAM buffers
beside their leaf buffers, RTL 1bd6a24) with the per-layer adjustment of
groute_2, then repairs setup on global-route parasitics and routes the
touched nets again::

  M6              901400        367831           40.81%             0 /  0 /  0
  Total          5326483       1262027           23.69%             0 /  0 /  0

Global-route parasitics are far less kind than the placement estimate that
the earlier stages repaired against. The worst setup endpoints are clock-gate
enables (``u_scheduler.g_queue[0].u_entry_gate``), whose gate is clocked at the
top of its gated branch, and the log and descriptor registers of the
containment unit::

       0* |  ... | -213.443 |   -42804.2 |  -116997.3 |   1699 | u_containment.g_log\[2\].header\[52\]$_SDFFE_PP0P_/D
    final |  ... | -123.032 |   -40598.9 |   -69644.6 |   1138 | u_scheduler.g_queue\[0\].u_entry_gate.u_icg/ENA

The first attempt also repaired hold here. With 1,877 hold endpoints it ran
for over 25 minutes without finishing its first pass, in this run and in the
one before it, and was stopped both times. Hold is now left to the ECO stage,
which repairs on extracted parasitics (``GROUTE_HOLD_REPAIR`` turns it back on).

=======================  ===========  ==========  ================
Figure                   Tree stage   Global      Global route,
                         (placement   route,      after repair and
                         estimate)    before      incremental route
=======================  ===========  ==========  ================
Setup WNS                -23.4 ps     -285.2 ps   -145.3 ps
Setup TNS                -0.11 ns     -173.8 ns   -71.0 ns
Hold (FF)                +4.6 ps      -104.9 ps   -82.4 ps
Release loop             +2.5 ps                  -85.1 ps
Overflow                                          0
=======================  ===========  ==========  ================

The worst hold miss left is the functional-mode hold of ``scan_out[1]``,
whose last flop is clocked 139 ps before the mean that the output budget
counts from. The setup misses are far outside the trial netlist's 5% and
need work on the clock-gate enables and on the estimate that placement
repairs against. Neither was done in this run.
