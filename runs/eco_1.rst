eco_1: the ECO stage on the routed database
===========================================

The ECO stage (``flow/eco.tcl``) starts from the droute_2 database (0 router
violations), changes what sign-off found, and routes again only the nets
whose pins changed. Cells that the repair leaves as they are stay locked
while the new cells are legalized.

Timing repair
-------------

Three ways to repair timing on the routed database failed in this
OpenROAD build, and timing repair was left out of the stage:

=============================================  ==================================
Attempt                                        Result
=============================================  ==================================
extracted SPEF read, incremental global route  ``[ERROR RSZ-0074] Failed to build
started, ``repair_timing``                     tree from global routes for pin
                                               '_46609_/Y' and net '_14172_'``
the same after a full global route             the same error
placement estimate, then the SPEF read over    ``[ERROR EST-0104] inconsistent
it, ``repair_timing``                          parasitics state``
full global route and its estimate, then       signal 8 in
``repair_tie_fanout``                          ``dpl::Opendp::pointOffMacro``
=============================================  ==================================

Hold repair on global-route parasitics had already failed to finish a pass at
the global route stage (groute_3), so the routed database carries the hold
misses that sign-off lists.

What the stage does
-------------------

Sign-off's electrical check on the droute_2 database found two kinds of slew
miss. A constant net (``_46042_``) carried a tie output to 96 SRAM data pins
across the die, with 4.04 ns of slew. After that was mended, the upper
buffers of the scan enable tree showed 1.65 ns at SS, because the functional
constraints hold ``scan_en`` at 0, so no earlier repair had looked at them.
The stage now reads the shift mode's constraints, gives every constant input
its own tie cell and runs ``repair_design``::

  [INFO RSZ-0042] Inserted 95 tie TIELOx1_ASAP7_75t_L instances.
  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 5 buffers in 2 nets.
  eco: 217 nets to route again

Global route then gives fresh guides, and detailed routing on the routed
database routed the changed nets and left no violation.
