clocks_2: why release_15 missed the port window and the clock slew
===================================================================

Release_15 (c41e467, runs/release_15.rst) failed sign-off's ``clocks``
item on all three revisions: 20 port registers more than 50 ps before the
port registers' mean at SS (worst ``cr_slot[4]``, 67.8 ps), and one clock pin
0.2 ps over the 60 ps slew limit at TT. ``check-clocks`` failed on the same
database with a register skew of 110.5 ps at SS. This record traces both on
release_15's own databases with probes (OpenROAD sessions that only read),
and names the fix that release_16 runs.

Port window
-----------

Each register clock pin was timed at SS twice: on the timing stage's
database with the stage's placement estimate, and on the final database
with sign-off's SS extraction. Grouped by leaf buffer, the extraction came
out 14.3 ps earlier on average, but the leaves under
``clkbuf_3_7_0_clk_regs`` (the east half of the credit logic and the CSR
side, ``cr_slot[4]`` on ``clkbuf_leaf_58_clk_regs`` among them) came out 39
to 56 ps earlier than the estimate. In release_12 (release 1.1) the same
comparison gave 4.6 ps earlier on average and at most 30 ps for a leaf.

The timing stage itself was then run again on release_15's restitched
database with the leaf spread printed after each step. The estimated spread
of leaf means was 444.1 to 534.0 ps after the leaf balance, and the same
after the SRAM balance, the CSR balance, the test clock and
``repair_design``. After ``repair_timing`` it was 414.9 to 520.0 ps, and
408.5 to 516.5 ps after detailed placement. The timing stage's database
holds seven clock tree buffers swapped from LVT to SLVT, and release_12's
holds none::

  delaybuf_0_                        BUFx12f_ASAP7_75t_SL
  clkbuf_regs_0_                     BUFx12f_ASAP7_75t_SL
  clkbuf_0_clk_regs                  BUFx12f_ASAP7_75t_SL
  clkbuf_1_1_0_clk_regs              BUFx12f_ASAP7_75t_SL
  clkbuf_1_1_1_clk_regs              BUFx12f_ASAP7_75t_SL
  clkbuf_3_7_0_clk_regs              BUFx12f_ASAP7_75t_SL
  clk_macro_balance_buffer_1318189   BUFx12f_ASAP7_75t_SL

``repair_timing``'s threshold swaps took these clock buffers as it takes
any other cell. The worst setup endpoints at that point were clock gate
enables (-236 ps before repair); which endpoint each swap served was not
traced. The seven lie on the path to the leaves that came out early, and the
final database has the same seven and no other, so no later stage swapped a
clock buffer. Release_13, without the centred
leaves, had a register skew of 81.1 ps; we did not check whether its timing
stage swapped any.

Global route's parasitics were also compared with sign-off's extraction:
a fresh global route of the timing stage's database put every leaf within
-9 to +31 ps of the extraction (placement: -56 to +10 ps). The flow's leaf
balance still runs on the placement estimate; a balance on global-route
parasitics was not tried.

Clock slew
----------

At TT on sign-off's extraction the four worst clock pins were spare flops::

  spare_58_flop/CLK   60.2 ps   59.5 um from its leaf driver
  spare_01_flop/CLK   60.2 ps   46.7 um
  spare_03_flop/CLK   59.6 ps   52.1 um
  spare_68_flop/CLK   57.4 ps   59.6 um
  u_core_reset.stage_n[0]$_DFF_P_/CLK   54.7 ps

A spare flop stands alone in its island, up to 20 um from any other flop,
and the tree stage joins it to the nearest leaf, whose driver can be 60 um
away. The flow's reach buffers served only flops beyond 60 um.

The fix (0b31ee2)
-----------------

- ``protect_clock_tree`` (flow/common.tcl) marks every buffer that drives a
  clock net dont_touch once the timing stage has balanced the tree, ahead
  of ``repair_design`` and ``repair_timing``. The flag stays in the
  database, so the global route and post-route repairs cannot swap a clock
  buffer either. The post-route rounds lift it only while they reconnect a
  pin of an unrouted net. The CSR clock mux is left unmarked: marked, its
  select pin stopped ``repair_design`` from buffering ``test_mode``
  (RSZ-3006 in the first try).
- Spare flops more than ``SPARE_REACH_UM`` (40 um) from their leaf driver get
  a reach buffer, as other flops beyond 60 um do. A leaf of spares alone sets
  no balance target.

On release_15's restitched database the timing stage then gave a balance
target of 453.5 ps (release_15: 458.9), 652 balance buffers (702), seven reach
buffers (three), 36 SRAM balance buffers (40), one SRAM gate tapped one
level up, which is the first time the tap raise has run, and 935 buffers
guarded.

Clock check
-----------

Design review G5 asked ``check-clocks`` to see that each SRAM has a gate of
its own. It now fails an SRAM whose clock pin is not the only load of a
clock gate, and ``check-clocks-bad`` gained a fourth case that moves the
second SRAM by name onto the first one's gate. The off-target case had put
its buffer chain between the gate and the pin, which the new rule also
caught, so that it no longer failed for one reason; its chain now goes in
front of the gate. Run from a copy of the working tree on release_15's
databases:

- ``check-clocks-bad``: the ideal clocks, the 1 ps skew bound, the SRAM off
  its target (bank 0's quarter-0 SRAM +79.7 ps at SS, and nothing else) and
  the shared gate (both SRAMs on it reported at all three corners) were
  caught.
- ``check-clocks``: 22 of 22 SRAM clock pins on a gate of their own at each
  corner; it failed, as in release_15, on the register skew and on two SRAMs
  early at SS.

These checks were not run in release_16, whose clone predates them; they
are run on its databases afterwards.
