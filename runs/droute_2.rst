droute_2: detailed route converges
==================================

The run routes the groute_3 guides (flow at 6b8e84c, RTL 1bd6a24), M2 to M7,
at 8 threads (``make -f flow/flow.mk flow-droute``). droute_1 had stopped in
its seventh pass with 5,018 violations on guides that needed a layer
adjustment of 0.10 on every layer. With the per-layer adjustment of groute_2
and the chains stitched along the clock leaves, the violations fell quickly
and the router finished with none::

  [INFO DRT-0199]   Number of violations = 22027.     (pass 0)
  [INFO DRT-0199]   Number of violations = 3746.      (pass 1)
  [INFO DRT-0199]   Number of violations = 371.       (pass 3)
  [INFO DRT-0199]   Number of violations = 171.       (pass 6)
  [INFO DRT-0199]   Number of violations = 0.
  droute: 0 violations left
  [INFO DRT-0267] cpu time = 02:14:22, elapsed time = 00:22:11, memory = 10727.73 (MB), peak = 12928.34 (MB)

======  =================
Layer   Wire length (um)
======  =================
M2      140,885
M3      154,539
M4      158,734
M5      55,948
M6      214,659
M7      10,477
Total   735,244
======  =================

The database has 713,171 vias. It carries the timing of groute_3, which the
ECO stage repairs on extracted parasitics before fill and GDS.
