grid_2: where the static drop was, and the grid that mends it
============================================================

Sign-off measured 7.53% on VDD and 4.96% on VSS at 147.6 mW (signoff_1),
against 3%. The per-pin voltages that sign-off writes (ir/VDD.voltage.csv)
show a mean drop of only 8.1 mV (1.15%) on VDD, with the worst 52.7 mV in
single rows: every pin above 45 mV sits on the rail at y = 59.67 um, the top
rail of the last row under the north macro row, and its twin above the south
macros. The core's M5 straps stopped 2.53 um from each macro (the sram grid's
halo of 2 um plus the via snap), which is short of that outer rail. The rail
was then fed only from the channels between macros, along 40 um of 0.018 um
M1 and M2. On VSS the worst pins are at the west end (x < 25 um), the
farthest from a VSS bump column, and the mean is 12.8 mV.

The experiments re-ran sign-off's own drop script (its resistances, its
per-instance powers from signoff_1, no Liberty loaded) on the signoff_1
database with the grid ripped up and built again, signal wires removed so that
pdngen saw no blockage. The harness gave 7.53% on the unchanged grid, the same
as sign-off.

==================================================  ========  ========
Grid                                                 VDD       VSS
==================================================  ========  ========
signoff_1 grid, one feed point a strap               7.53%     4.96%
the same, 4 points along each strap under the pad    7.35%
M8 and M9 at 6.25 um pitch, 2.0 um wide, 4 points    6.63%
macro halo 0.5 um, signoff_1 mesh, one point         3.27%     4.91%
macro halo 0.5 um, signoff_1 mesh, 4 points                    2.83%
**macro halo 0.5 um, 6.25 um mesh 2.0 um, 4 points** **2.38%** **2.61%**
the same with M7 at 3.125 um pitch                             2.52%
==================================================  ========  ========

The halo carried most of the miss. The denser, wider mesh and the feed
points along the pad take the rest below 3%. The feed points stand for the
bump's pad, which lands on each M9 strap of its net over the 16 um of their
overlap: four points at -6, -2, +2 and +6 um from the bump's centre, on every
strap of the net that lies under the pad. M7 at half its pitch gave 0.09% on
VSS and costs signal tracks, so it was left as it is.

The grid in flow/pdn.tcl now has the sram grid's halo at 0.5 um
(``PDN_MACRO_HALO``), M8 and M9 straps of 2.0 um at 6.25 um pitch
(``MESH_PITCH``, ``MESH_WIDTH``), and flow/power_sources.tcl writes the four
points a strap (``FEED_OFFSETS``). These figures use signoff_1's power; the
closure run measures the drop again at its own power.
