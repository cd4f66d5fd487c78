power_2: SRAM gate enables and the SRAM offset, judged at placement and at the tree
===================================================================================

Release 1.2 clocks each SRAM through a gate at its clock pin (Wicklow-ICB
plan, SRAM clock gates). The gate's clock pin leads the macro's by the gate's
delay, so its enable has less time than the macro's ``ce`` had. We judged the
enables at SS with that lead in place, first at placement, where the lead is
a -40 ps clock latency on each gate's clock pin, then on the built tree. All
runs are the flow's own stages at 8 threads in a working copy, on estimated
parasitics, and none of them is signed off.

Enables straight from the units
-------------------------------

The first build gave each gate the enable that the bank already used, the OR
of the units' ``bank_read`` with ``bank_write`` or ``link_enable``. Its worst
path runs from a next-pointer macro's bank bits through the four-way bank
select, the start-or-continue select, the decode, the allocator's steering
and the OR, and then fans out to four gates and four ``ce`` pins about 60 um
apart::

  239.8  g_bank[3].u_bank.u_next.u_macro/rd_out[8]
   75.0  rebuffer19095 .. rebuffer19062 (five BUFx3 in series)
   75.9  _78627_/Y (OR2x6_ASAP7_75t_SL)
   80.0  place11215, place11214, wire to the ENA pin
  -40.9  library setup time of ICGx5_ASAP7_75t_SL
 -108.1  slack (VIOLATED)

At the tree stage the worst enable was -108.1 ps and the release loop
-48.6 ps, against -60.8 ps (a ``ce_in`` pin) and -27.0 ps for release_12 at
the same stage. Release_12 gained about 72 ps from the tree stage to
sign-off, which would have left the enables about 36 ps short, so this first
attempt was not taken further.

Enables selected by the read bank last
--------------------------------------

``bank_enables`` works out every payload and next-pointer enable for each of
the four banks that the read can take, from registered terms only, and the
read bank selects among them last. An assertion holds the result equal to the
units' own enables in every cycle, the testbench passes all 13 runs on it and
compare-original passes 12 of 12. The worst enables by group, in ps at SS:

===================  ==========  ==========
Group                placement   tree
===================  ==========  ==========
bank 0 payload       -45.1       -33.5
bank 1 payload       -56.6       +4.8
bank 2 payload       +22.8       +16.4
bank 3 payload       -23.7       -21.2
bank 0 next pointer  +48.5       +74.9
bank 1 next pointer  +170.2      +90.3
bank 2 next pointer  -2.8        +20.8
bank 3 next pointer  -13.1       +14.4
header               +159.6      +152.6
descriptor           +313.3      +332.5
===================  ==========  ==========

The build's other figures beside release_12's:

===========================  ==========  ==========  ==========
Figure (SS, estimated)       release_12  direct      selected
                                         enables     last
===========================  ==========  ==========  ==========
placement, WNS (ps)          -172.4      -75.7       -56.6
placement, release loop      -41.7       -28.9       -15.9
tree, WNS (ps)               -60.8       -108.1      -33.5
tree, TNS (ns)               -10.23      -7.40       -4.75
tree, release loop (ps)      -27.0       -48.6       -28.4
tree, worst hold (ps)        -5.1        +1.0        -1.0
tree, SRAM balance buffers   (none)      57          56
===========================  ==========  ==========  ==========

Release_13 (runs/release_13.rst) is this commit from a clean checkout, and its
tree stage wrote the same report. Its global route repaired setup to 0.0 ps
with the release loop at +45.9 ps (release_12: +62.6 ps) and hold at
-21.4 ps before the post-route rounds (release_12: -36.7 ps).

An earlier SRAM target
----------------------

At the tree stage every SRAM is balanced to the register target less
``MACRO_OFFSET_PS``. With an earlier target the SRAMs' 50 ps hold needs fewer
buffers on the register-to-SRAM paths, but the offset is made of tree delay,
which shrinks at FF where the SRAM hold checks bind, and every path from a
flop to a gate or an SRAM loses it at SS. We ran the tree stage again on the
same restitched database with a 40 ps offset. At FF it moved the SRAMs by
about 33 ps against the register mean (mean deviation +16.5 ps at 0 ps and
-16.3 ps at 40 ps). Release_12's tree is measured the same way, and closure_2
and closure_3 are the earlier runs with an SRAM branch of their own and with
that branch 30 ps early (runs/closure_3.rst).

=================================  ==========  =========  =========  ==========  ==========
Tree stage                         release_12  closure_2  closure_3  offset 0    offset 40
=================================  ==========  =========  =========  ==========  ==========
hold buffers, all                  5,940       3,589      3,239      8,257       7,506
to SRAM data (``wd_in``)           2,436                             3,685       1,514
to SRAM address (``addr_in``)      41                                60          0
register to register (D)           331                               1,228       2,870
input port to register (D)         2,489                             2,458       2,358
scan inputs (SI)                   462                               518         502
several classes                    171                               292         256
worst hold, both corners (ps)      -5.1        -42.3      -38.9      -1.0        +4.4
release loop at SS (ps)            -27.0       -27.8      -21.9      -28.4       -21.2
worst enable at SS (ps)                                              -33.5       -43.2
WNS / TNS at SS (ps / ns)          -60.8 /     -62.9 /    -62.9 /    -33.5 /     -43.2 /
                                   -10.23      -2.49      -1.94      -4.75       -0.76
SRAM deviation at FF, mean (ps)    +10.9                             +16.5       -16.3
=================================  ==========  =========  =========  ==========  ==========

The class counts come from ``make hold-buffers`` on each tree database
(closure_2 and closure_3 gave totals only). After routing, closure_2's round
added 6,996 hold buffers and closure_3's 3,340.

The offset cut the buffers on SRAM data pins by 2,171 but more than doubled
those between registers, and it took 9.7 ps from the worst enable (bank 3's
payload gates, -33.5 to -43.2 ps). The release loop gained 7.2 ps, since it
ends at SRAM pins. The plan adopts an offset only if the buffers fall in every
endpoint class and the loop, the enables and the TLP start keep their margins
at SS. The 40 ps offset failed both tests, so the release keeps a 0 ps offset
and its SRAM pins no earlier than the registers' target. We did not route the
40 ps build, so its post-route hold buffers are not known, and no offset
other than 40 ps was tried. We did not trace why the register-to-register
count rose.

Release 1.1 with the SRAMs on the same target came out with the SRAMs 5.6 ps
later against the register mean at FF at the tree stage (+16.5 ps against
+10.9 ps), and with 1,249 more buffers on SRAM data pins. The routed SRAM
arrivals against release_12's are in runs/release_13.rst.
