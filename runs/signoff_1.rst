signoff_1: the first whole sign-off run
=======================================

``make signoff SIGNOFF_FLAGS=--record`` at 0b412b5 (RTL 1bd6a24) rebuilt
nothing before the final stage, filled the ECO database, streamed the GDS and
ran ``signoff run signoff/wicklow_icb.toml`` whole, in the functional and the
shift mode at the slow, typical and fast corners::

  SIGNOFF FAIL wicklow_icb (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv`` (``--record``). Every failing item
is a row of ``signoff/pending`` with its figure.

=================  =========================================================
Check              Result
=================  =========================================================
function           design, bench, coverage (100% lines, 99.3% branches),
                   mutants, gate-level simulation of both netlists: pass
logic              size, equivalence, RTL match, structure, crossings: pass
layout             placement, macros, grid, routing, DRC, LVS, power: pass;
                   ir fails (VDD 7.53%, VSS 4.96% at 147.6 mW)
timing             corners, parasitics, sdc, constrained, exceptions: pass;
                   slack, clocks and electrical fail
=================  =========================================================

The timing misses at their worst:

=============================  ==========  ======================================
Item                           Figure      Worst path or pin
=============================  ==========  ======================================
setup/func/SS                  -174.1 ps   ``bank_block[3]`` to ``descriptor_read_record[4]``, 851 endpoints
hold/func/FF                   -48.5 ps    ``u_scheduler.pick_record_q[0]`` to ``start_record[0]``, 1,154 endpoints
hold/shift/SS                  -505.0 ps   ``u_containment.err_clear_level_q[2]`` to ``u_csr.irq_enable[2]/SI``, 381 endpoints
port_skew/func/SS/clk          120.4 ps    ``u_core_reset.stage_n[0]`` at 591 ps, mean 471 ps
slew/func/SS                   869 ps      ``u_csr_clock.u_mux/B2`` (``test_mode``), 161 pins
=============================  ==========  ======================================

A run on the droute_2 database before the ECO stage gave the same timing and
also failed gate-level simulation and two slew items. Gate-level simulation
failed because the bench checked outputs as held in reset before the pins'
reset had passed the reset pipeline, which a netlist starting from random
state does not meet; the bench now waits for it. The slew items were the tie
net and the scan enable tree that the ECO stage mends (eco_1).

The project's own checks ran after the command in the same ``make signoff``,
each with its bad input. Their results are in the README.
