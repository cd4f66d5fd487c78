power_1: release 1.1's power at the workload, at idle and its hold buffers
==========================================================================

Release 1.1 signed off at 152.3 mW at the sustained workload (run
release_12). We split that figure into its parts to see where a change to
the SRAM clocking can save power, measured the block at idle with the clocks
running, and counted the hold buffers by the endpoints they feed. Every
figure below is from release_12's build of commit e7eec2b: its final
database ``flow/final/wicklow_icb.odb`` (the same bytes as sign-off's
``layout/final.odb``), the sign-off run's power folder, its annotated
activity (gate-level simulation of the workload) and its TT SPEF. The tools
were OpenROAD 26Q2 at 4 threads and Python 3.11.

Commands
--------

From the repository root, with ``R=/var/cache/wicklow/r15_build`` and
``scripts/power.mk`` given to make beside the flow's makefile. The limits
file is the one of e7eec2b, taken with ``git show``. ``FLOW_BUILD`` points
``flow-libs`` at a scratch folder for the unpacked Liberty.

.. code-block:: sh

   git show e7eec2b:signoff/wicklow_icb.limits.toml > /var/cache/wicklow/power1/limits_e7eec2b.toml
   for target in power-breakdown power-breakdown-bad hold-buffers; do
     make --no-print-directory -f flow/flow.mk -f scripts/power.mk $target \
       POWER_DIR=/var/cache/wicklow/power1 POWER_SIGNOFF_DIR=$R/signoff/wicklow_icb/power \
       POWER_ODB=$R/flow/final/wicklow_icb.odb POWER_LIMITS=/var/cache/wicklow/power1/limits_e7eec2b.toml
   done
   make --no-print-directory -f flow/flow.mk -f scripts/power.mk idle-power FLOW_BUILD=/var/cache/wicklow/power1/flow \
     POWER_DIR=/var/cache/wicklow/power1 POWER_ODB=$R/flow/final/wicklow_icb.odb \
     POWER_SPEF=$R/signoff/wicklow_icb/parasitics/TT.spef

The targets ran one at a time. ``power-breakdown`` took 2.4 s,
``hold-buffers`` 4.4 s and ``idle-power`` 32 s.

Power at the workload
---------------------

Sign-off's total is the OpenSTA power of every instance plus the
specification's estimate for each SRAM, which it adds whatever the SRAM
does:

=====================================================  ==========
Piece                                                  mW
=====================================================  ==========
Internal, over ``power/instances.tsv``                 75.089
Switching                                              13.804
Leakage                                                2.946
Estimate: 16 × 3.0 + 4 × 1.5 + 5.0 + 1.5               60.500
Total (``report.json`` figure ``power_mw``)            152.339
=====================================================  ==========

The SRAM models charge 1.345 pJ for every transition of ``clk``, with
``ce_in`` high or low. With ``clk`` at 2 transitions/ns this is 2.690 mW a
macro, 59.18 mW for the 22. ``scripts/power_breakdown.py`` reads the energy
from the SRAM Liberty in sign-off's power folder, the ``clk`` toggle rate and
the ``ce_in`` duty of each macro from the activity, and splits the
clock-pin power into edges with ``ce_in`` low (idle) and high (active). The
duty is the fraction of time that ``ce_in`` is high. Because ``ce_in`` comes
from registers on ``clk`` and the simulation has no cell delays, this is
also the fraction of clock cycles with the SRAM enabled.

====================  =====  ==============  =======  ============  =============  ===============  ===========
Enable group          SRAMs  clk toggles/ns  ce duty  clock pin mW  idle edges mW  active edges mW  estimate mW
====================  =====  ==============  =======  ============  =============  ===============  ===========
bank 0 payload        4      2.000           0.449    10.760        5.931          4.829            12.00
bank 1 payload        4      2.000           0.449    10.760        5.933          4.827            12.00
bank 2 payload        4      2.000           0.449    10.760        5.933          4.827            12.00
bank 3 payload        4      2.000           0.448    10.760        5.935          4.825            12.00
bank 0 next pointer   1      2.000           0.449    2.690         1.483          1.207            1.50
bank 1 next pointer   1      2.000           0.449    2.690         1.483          1.207            1.50
bank 2 next pointer   1      2.000           0.337    2.690         1.785          0.905            1.50
bank 3 next pointer   1      2.000           0.448    2.690         1.484          1.206            1.50
header                1      2.000           0.224    2.690         2.087          0.603            5.00
descriptor            1      2.000           0.223    2.690         2.090          0.600            1.50
all SRAMs             22                     0.423    59.180        34.145         25.035           60.50
====================  =====  ==============  =======  ============  =============  ===============  ===========

The four payload SRAMs of a bank show the same ``ce_in`` activity. The rest of the power
falls into these parts, which add up to sign-off's total:

=================================================  =======  =======  ======
Part                                               Cells    mW       Share
=================================================  =======  =======  ======
SRAM clock pins, idle edges (ce low)               22       34.145   22.4 %
SRAM clock pins, active edges (ce high)            22       25.035   16.4 %
SRAM other pins, internal                          22       0.249    0.2 %
SRAM outputs, switching                            22       0.944    0.6 %
SRAM leakage                                       22       2.836    1.9 %
SRAM estimate of the specification                 22       60.500   39.7 %
Clock tree                                         1,742    11.575   7.6 %
Hold buffers                                       7,112    2.079    1.4 %
Registers                                          7,904    5.644    3.7 %
Other logic                                        47,063   9.332    6.1 %
Fillers, taps and other cells not in the netlist   462,101  0.000    0.0 %
Total                                              525,944  152.339  100.0 %
=================================================  =======  =======  ======

The clock tree is found by tracing the netlist from the ``clk`` and
``csr_clk`` ports, through buffers, inverters, the CSR clock mux, the tree's
dummy loads and clock gates (``CLK`` to ``GCLK``), up to the register and
SRAM clock pins. Name prefixes were not used, since the tree holds
``clkbuf_*``, ``clk_balance_buffer_*``, ``clk_macro_buffer_*``,
``u_icg_clone_*``, ``clkload*`` and the RTL's own gates. The traced cells
come to 11.575 mW, which is sign-off's own clock figure
(``clock_power_mw``) to the last digit. Hold buffers are the cells named
``hold<N>``, the names that ``repair_timing -hold`` gives in every round of
the flow: 7,111 ``BUFx2_ASAP7_75t_L`` and one ``BUFx2_ASAP7_75t_SL``.

So 34.1 mW of the 152.3 mW is spent on SRAM clock edges that do nothing,
and another 60.5 mW is the fixed estimate, which no change to the clocking
can lower. A clock gate in front of each enable group would at best remove
the 34.1 mW, less the power of the gates and their enable logic.

Power at idle
-------------

``scripts/idle_power.tcl`` times the final database with the TT Liberty of
the flow (``FLOW_CORNERS=typical``), the TT SPEF and the functional SDC
(``clk`` at 1 GHz, ``csr_clk`` at 2 ns). Every data input and every
register and SRAM output has activity 0, the resets are released (duty 1),
``test_mode`` and ``scan_en`` are low, and every SRAM ``ce_in`` and every
clock gate ``ENA`` is held low. The level that a register holds at idle is
not known, so register outputs and data inputs take duty 0.5, which weighs
only the leakage. The enables are set on the pins because the logic in front
of them, evaluated from those registers, gave ``ce_in`` of the header SRAM a
duty of 1. There is no target for this figure.

=============  ===========  ============  ==========  =========
Group          Internal mW  Switching mW  Leakage mW  Total mW
=============  ===========  ============  ==========  =========
Sequential     1.799        0.000         0.023       1.821
Combinational  0.032        0.057         0.067       0.156
Clock          6.387        3.853         0.007       10.247
Macro          59.180       0.000         2.836       62.016
Total          67.397       3.910         2.934       74.240
=============  ===========  ============  ==========  =========

::

   IDLE-POWER: 74.240 mW at idle, of which the SRAMs 62.016 mW from their Liberty (no per-macro estimate added)

Every SRAM's ``clk`` still toggles at 2 transitions/ns at idle, so the
SRAMs draw their full 59.18 mW of clock-pin power with no traffic. Sign-off's
method would add its 60.5 mW estimate on top of this figure.

The design has 629 clock gates today (the allocator's word gates and their
clones). OpenSTA gives a gate's ``GCLK`` the density of ``CLK`` times the
duty of ``ENA`` and carries it on to the registers behind the gate. The
script checks this on every gate and sets ``GCLK`` by hand where it does not
hold. On this database all 629 followed their enable, and none was set by
hand. A probe on the same database (register outputs at duty 0, resets not
set) read the gate ``u_allocator.g_bank[0].u_bank_map.g_word[0].u_word_gate.u_icg``
with every ``ENA`` at duty 0 and then at duty 1. The gate's ``GCLK`` and the
16 registers behind it went from 0 to 2 transitions/ns, and the total from
74.25 mW to 85.38 mW. We expect the same handling of the gates that will
clock the SRAMs.

Hold buffers
------------

``scripts/hold_buffers.tcl`` follows each ``hold<N>`` buffer forwards through
buffers and logic to the endpoint pins it reaches, and backwards through
logic to what launches its input. Input ports ``test_mode`` and ``scan_en``
are left out as sources, since both are low in functional mode.

==========================  =======================  =======
Endpoint                    Launched from            Buffers
==========================  =======================  =======
SRAM data (wd_in)           register                 3,076
SRAM address (addr_in)      register                 95
SRAM enable (ce_in, we_in)  register                 4
Register (D)                register                 546
Register (D)                input port or register   11
Register (D)                input port               2,567
Scan input (SI)             register                 519
Scan input (SI)             input port               89
Clock gate ENA              input port               2
Several endpoint classes                             203
Total                                                7,112
==========================  =======================  =======

Of the 203 buffers that reach several classes, 60 reach SRAM addresses and
register inputs, 64 reach clock gate enables and register inputs, 34 reach
SRAM data and scan inputs, and 30 reach register data and scan inputs. No
hold buffer feeds an output port. The SRAM data pins take 43 % of all hold
buffers, and input ports to registers 36 %.

Failures and what was not checked
---------------------------------

- The breakdown was run on a copy of the power folder whose
  ``instances.tsv`` stops after 1,000,000 bytes. It failed as it must:
  ``power-breakdown: FAILED, /var/cache/wicklow/power1/bad/power/instances.tsv
  line 9503: the line is cut short (no newline)``. The script also checks
  the table against the netlist's instances and the total against
  ``report.json``, which would catch a file cut at a line end. That case
  was not run.
- The activity has no cell delays, so glitch power is left out of every
  workload figure, as in sign-off.
- The idle figure depends on the enables being low. A clock gate that stays
  open at idle would add its registers' clock power.
- The idle combinational group still has 0.09 mW of internal and switching
  power with every input static. It was not traced.
- The hold buffer classes come from the netlist's connections, not from
  the timing paths that needed the buffers. A buffer whose logic cone
  reaches both a port and a register is shown as launched from either.
- Under the specification's estimate the SRAM power stays at 60.5 mW
  whatever the clocking. Only the Liberty part can show a saving.
