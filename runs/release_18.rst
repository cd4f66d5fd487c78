release_18a and release_18: the tracker mend through the timing stage
=====================================================================

Both runs are ``make SIGNOFF_FLAGS=--record THREADS=8 signoff`` in a clean
clone with an empty HOME, on the RTL that mends the tracker's entry test for
a group opened without a group credit (decision 10 of the protocol models).
Neither became the release. The figures below are the timing stage's own
report (``build/flow/cts/timing.rpt``), at SS on placement parasitics.

release_18a (478af19)
---------------------

Started at 14:36 on 2026-12-30 and stopped at 15:40 in global route. The
timing stage ended at -201.4 ps after repair::

  Startpoint: u_tracker.credit_priority_q[2]$_SDFFE_PP0P_
  Endpoint: u_writer.u_data_gate.u_icg_clone_32 (rising clock gating-check end-point clocked by clk)
     ... _57142_/Y (AO21x2_ASAP7_75t_SL)       1009.9
     ... wire19563 to wire19557 (six BUFx12f and BUFx16f)   1133.7 to 1489.3
                           -201.4   slack (VIOLATED)

In 478af19 the entry test reached the writer's store enable through the
round-robin grant (13 levels from ``credit_priority_q``), a compare and the
selection by stream, and then crossed from the tracker to the writer's data
gates. 2c3cd54 takes the test from registers alone: a grant goes out exactly
when a stream qualifies and none went last cycle, so the test reads
``qualify_q`` and ``cr_group_q``, both compares are made from the registers,
and the writer gets one bit per stream and selects it by its own stream. The
function is the same (``make bench``, ``compare-original`` and the three
planted faults of the verification page).

release_18 (2c3cd54)
--------------------

Started at 15:42 and stopped at 17:05, in detailed route (with the fallback
below, at 18:38). The worst path of
release_18a was gone, but the timing stage ended at -103.5 ps with 168 ps of
setup skew, and its leaf balance did not converge::

  leaf balance pass 0, 186 leaves, target 555.0 ps, 183 early, spread 325.9 to 573.1 ps
  leaf balance pass 9, 186 leaves, target 555.0 ps, 71 early, spread 488.8 to 556.5 ps
  leaf balance: 1559 BUFx12f_ASAP7_75t_L, target 555.0 ps, 71 leaves still early

A probe that ran the stage's steps up to the first balance pass on the
restitched database found leaves 59, 60, 50, 67 and 49 of ``clk_regs`` at
555.0, 538.6, 535.9, 533.6 and 523.7 ps, against about 450 ps for the
others. They all sit below ``clkbuf_3_6_0_clk_regs``, which the wide-leaf
step had moved 47.3 um to the centre of the two flops on its own net
("farthest was 50.7 um"), so every buffer below it got a longer wire. The
step counted only the flops of a net and moved any buffer, trunk or leaf.
In release_18a the step moved only leaf buffers and the target was 488.0 ps
with 934 balance buffers.

1c1ffe5 leaves a buffer that drives tree buffers where the builder put it.
The same probe with that change reads a first-pass target of 501.2 ps, set
by ``clknet_leaf_4_clk_regs`` (18 flops, two of them spares).

======================================  ===============  ===============
Timing stage (SS, placement)            release_18a      release_18
======================================  ===============  ===============
leaf balance target (ps)                488.0            555.0
balance buffers, leaves still early     934, 0           1559, 71
setup WNS / TNS after repair (ps / ns)  -201.4 / -32.1   -103.5 / -30.1
hold after repair (ps)                  -8.3             -12.8
======================================  ===============  ===============

release_18's global route repaired setup to -3.1 ps (TNS -10.4 ps), with
-44.5 ps of hold left for the post-route rounds. Its detailed route was
started again at 17:11 from the global-route database, at 6 threads and a
lower priority beside release_19, as a fallback. It was stopped at 18:38 in
the ninth optimization iteration, with the violations at 23,355, 4,387,
3,763, 955, 743, 494, 423, 383 and 359 after iterations 0 to 8.
