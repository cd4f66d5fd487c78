cts_3: SRAM clock pins, far leaf flops and late port registers
==============================================================

All runs start from the cts_2 tree (place_6, RTL 1bd6a24) and change only the
timing stage after it, except where the tree stage is named.

Far leaf flops
--------------

cts_2 left 109 ps of clock-pin slew at TT on the ``header_push_data`` flops,
whose gated net the builder clustered by load. The timing stage now gives
every group of flops more than 30 um from their leaf driver a buffer of its
own, one for each 30 um square, at the group's centre::

  cts: 99 buffers for flops beyond 30 um of their leaf driver

The worst clock-pin slew at TT fell from 109.2 ps to 43.3 ps (limit 60 ps),
now at an SRAM clock pin.

SRAM clock pins
---------------

In cts_2 each SRAM clock pin hung on its nearest register leaf, with a buffer
beside the pin, one buffer level later than the leaf's flops. Three places
were tried, each with the 99 leaf buffers above:

==================================  =============  ============  =============
SRAM pin and its buffer             Hold buffers   WNS after     Hold at global
                                    (tree stage)   repair        route, after
                                                                 setup repair
==================================  =============  ============  =============
leaf net, buffer beside the SRAM    6,654          -20.9 ps      not run
(cts_2)
net above the leaf, buffer beside   5,766          -19.9 ps      -160.8 ps
the SRAM
net above the leaf, buffer beside   11,746         -23.4 ps      -82.4 ps
the leaf buffer
==================================  =============  ============  =============

With the buffer beside the SRAM, the net above the leaf carries wires of up
to 90 um to the SRAM buffers. The placement estimate hid that, and global
route put the flops below such a net 140 to 180 ps late (``u_header.hit_entry_q``
at 679 ps against 380 ps for the capture flop), hence the hold misses. With
the buffer beside the leaf buffer the tree nets stay short, and the buffer
drives the long wire to the SRAM pin. The SRAM is then clocked up to 40 ps
after its leaf's flops, and the SRAM inputs' 50 ps of hold need about twice
the hold buffers. The flow keeps the last arrangement, because its skew holds
at global route.

Late port registers
-------------------

The port registers spread over 145 ps at SS after the leaf buffers (mean
390.5 ps, latest 528.1 ps), against the 50 ps window. 22 registers were over
440 ps: ``cr_slot`` (8), ``u_scheduler.eg_credit_q`` (7),
``u_scheduler.queue_valid_q`` (3), ``u_tracker.vd_stream_q`` (2),
``u_tracker.vd_valid_q`` and a core reset stage. We tried moving every port
register later than 35 ps after the mean up to the net above its leaf, up to
three times::

  cts: port registers mean 423.4 ps at the slow corner, 26 moved up a level
  cts: port registers mean 423.0 ps at the slow corner, 15 moved up a level
  cts: port registers mean 422.6 ps at the slow corner, 20 moved up a level

It did not converge, and the skew it made cost 11,221 hold buffers and WNS
-53.3 ps after repair. It was dropped, and the port window stays open.
