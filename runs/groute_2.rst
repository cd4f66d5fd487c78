groute_2: where global route overflows, and the per-layer adjustment
====================================================================

groute_1 routed without overflow only with a layer adjustment of 0.10 on every
layer, and detailed routing on it did not converge (droute_1). On the cts_2
database (flow at 0c8ed0c, RTL 1bd6a24) we ran global route alone with the
platform's 0.25 on M2 to M7, ten overflow iterations and congestion allowed,
to see where the overflow is::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              757449        314467           41.52%             2 /  0 / 115
  M4              758727        257024           33.88%             3 /  0 / 345
  M6              695662        313767           45.10%             2 /  0 / 644
  M7              644217         14132            2.19%             0 /  0 /  0
  Total          4723335       1329912           28.16%             8 /  0 / 1105

Every overflow is on a horizontal layer. Binned by 20 um, it lies in one
strip from x = 260 um to x = 300 um over the whole height, east of bank 2's
payload pair, where its next-pointer macro stands in the north row. The nets
named in the report there are payload read data of banks 1 and 3 and repair
buffers on them, tracker entry clocks and scan enable branches. The same run
on the placed database before the tree (place_6) gave 243, in the same strip,
so the tree and its 6,654 hold buffers add to a strip that is already full.

Two changes were tried at global route, each judged by the same run:

==========================================  ==========  =================
Change                                      Overflow    Where
==========================================  ==========  =================
none, placed database (place_6)             243         x = 260 to 300 um
placement density 0.50, routability mode,   1110        x = 260 to 300 um
M6 straps at 10.8 um (before the tree)
none, after the tree (cts_2)                1105        x = 260 to 300 um
0.25 on M2 and M3, 0.15 on M4, 0.10 on M5   0           none
to M7 (after the tree)
==========================================  ==========  =================

Spreading the cells made it worse. The strip's demand comes from buses that
cross it and logic that is tied to both sides, and a lower density only
lengthened the wires. The flow now keeps the platform's 0.25 on M2 and M3,
where the pins are reached, and gives 0.15 on M4 and 0.10 on M5 to M7, which
are the layers the long horizontal runs use. Routing then takes
M2 37.9%, M4 28.4% and M6 40.1% of their resources, with no overflow::

  M6              901400        361652           40.12%             0 /  0 /  0
  Total          5326477       1267952           23.80%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 852151 um

Whether detailed routing converges on these guides is for droute_2 to show.
The wider centre channel that a shorter aspect ratio would give was not
tried, because the outline is held at 4:1.
