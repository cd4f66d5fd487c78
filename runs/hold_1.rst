hold_1: why the flow read release_11's shift-mode hold 11.5 ps kinder than sign-off
===================================================================================

Release_11's base missed hold in the shift mode at FF by 1.47 ps on 8
endpoints, all from ``axil_wdata`` into ``u_csr.write_data``, after the
post-route shift round had repaired hold to its 10 ps margin on the flow's
own extraction (runs/release_11.rst).

Parasitics
----------

The flow's extraction of the shift round's result and sign-off's SS and FF
SPEFs of the final database were compared on the net of ``axil_wdata[1]``:
the same five resistors with the same values, via resistance included. The
kit has one set of RC rules, and sign-off writes the same file for every
corner. So the parasitics were not the cause.

The reference pin
-----------------

The port delays of both SDCs count from the register clock pin nearest the
mean clock arrival (``at_mean_arrival clk``, sign-off's SDC helper), and the
pin is chosen when the SDC is read, from the arrivals timed at that moment.
Sign-off reads the SPEF first and then the SDC, one corner a session. Every
post-route session of the flow read the SDC first, with slow and fast
loaded.

Probes on release_11's final database (sign-off's ``layout/final.odb``) with
sign-off's FF SPEF and the shift SDC, in OpenROAD at 4 threads, path
``axil_wdata[1]`` to ``u_csr.write_data[1]``:

========================  ===========  ===================================================================  =============  ========
Order                     Corners      Pin chosen                                                           FF arrival     Slack
========================  ===========  ===================================================================  =============  ========
SDC, then SPEF (flow)     slow, fast   ``u_writer.g_tail[2].flits[2]$_SDFF_PP0_/CLK``                       257.3 ps       +9.97 ps
SDC, then SPEF            fast         ``u_tracker.count_q[87]$_SDFFCE_PP0P_/CLK``                          240.3 ps       -7.05 ps
SPEF, then SDC            slow, fast   ``u_allocator.g_bank[2].u_bank_map.first_any_q[1]$_SDFF_PP1_/CLK``   246.8 ps       -0.58 ps
SPEF, then SDC            fast         ``u_writer.in_hdr_q[85]$_DFF_P_/CLK``                                245.9 ps       -1.47 ps
sign-off                  FF           ``u_writer.in_hdr_q[85]$_DFF_P_/CLK``                                245.9 ps       -1.47 ps
========================  ===========  ===================================================================  =============  ========

The data and capture paths were the same in every row; only the pin that
the input delay counts from moved. The flow's session chose a pin 11.4 ps
later in the tree than sign-off's, so its input delay started 11.4 ps later
and its hold was kinder by as much. With the SPEF first and the fast corner
alone, the session chose sign-off's pin and read sign-off's slack to 0.01 ps.

The fix (783a769)
-----------------

- ``flow/eco.tcl``, ``flow/eco_vt.tcl``, ``flow/metal_timing.tcl`` and
  ``scripts/routed_timing.tcl`` read the SPEF before the SDC.
- The shift round runs with the fast corner alone (``ECO_SHIFT_CORNERS`` in
  ``flow/flow.mk``, part of the round's stamp). Hold binds at FF, and the
  shift round of release_11 found no slew or capacitance to repair at
  either corner (0 nets split, no ``repair_design`` change). Shift-mode hold
  at SS and TT is judged by sign-off only: release_11 read +17.0 and +8.1 ps
  there.
- The functional rounds keep both corners. With both, the pin is the one
  nearest the mean at both corners, 0.9 ps from sign-off's FF choice on this
  database, inside the rounds' 10 ps margin.

Probe of the fix on release_11's route
---------------------------------------

A copy of release_11's build folder, with the working tree of 783a769, at 4
threads. The two functional rounds were marked up to date by hand, so they
are release_11's own (read in the old order); the shift round, the
threshold pass, fill and the GDS ran with the fix. This tests the shift
round and sign-off's reading of it, not a whole run.

=================================  =============  ===================
Shift round                        release_11     probe
=================================  =============  ===================
Hold before repair, FF             -2.6 ps        -8.5 ps
Endpoints repaired                 40             58
Hold buffers                       42             93
Nets routed again                  291            393
Router violations left             0              0
=================================  =============  ===================

The threshold pass then swapped 191 cells (release_11: 81), setup at SS from
-4.9 to +13.4 ps, hold 10.0 ps on the flow's timer.

``signoff run signoff/wicklow_icb.toml --only timing`` on the probe's final
database (parasitics, electrical, slack and corner checks) passed every
item but one: the pending row for hold/shift/FF, under which nothing failed
any more, which the command fails until the row is removed. Its figures:

======  ==========  ==========  ==========  ==========
Mode    Corner      Setup       Hold        Worst hold endpoint
======  ==========  ==========  ==========  ==========
func    SS          +13.4 ps    +17.0 ps
func    TT          +117.6 ps   +12.8 ps
func    FF          +169.2 ps   +10.0 ps
shift   SS          +7187.6 ps  +17.0 ps
shift   TT          +7350.3 ps  +11.6 ps
shift   FF          +7445.5 ps  +8.9 ps     ``log_free[1]`` from ``u_containment.log_free_level_q[0]``
======  ==========  ==========  ==========  ==========

No hold path from a port is the worst any more.

The metal stage and the late change then ran on the probe's final database
(``make flow-metal flow-eco-revision``, 4 threads): the metal stage used
island spare_72's inverter and NAND2, routed 5 nets with 0 violations and
left every base cell in place; the late change added 61 cells and routed
196 nets to 0 violations. ``signoff run signoff/wicklow_icb_eco.toml --only
timing`` passed all four checks (63 items): setup +13.3 ps at SS, hold
+10.0 ps (func, FF) and +9.6 ps (shift, FF), where release_11's base gave
the late change +0.49 ps. The pending rows for the
base and the metal-fix revision were removed (e7eec2b), and release_12 is
the whole run of the fix.
