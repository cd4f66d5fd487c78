place_6: placement after the free map restructuring
===================================================

place_5 missed the trial netlist's target on the free map of bank 0. Its
worst path ran from ``last_q``, the register of last cycle's pick, through a
compare with every word's registered first bit, then through a ripple of
eleven ``AO21`` cells that synthesis made of the lowest-word search, and
finally through a decode of the picked index into each word's clear bits and
clock-gate enable::

  u_allocator.g_bank[0].u_bank_map.last_q[5]$_DFF_P_/QN   108.2  108.2
  _46121_/Y (NOR2x1_ASAP7_75t_L)                            32.4  368.5
  _48887_/Y (AO221x1_ASAP7_75t_L)                           50.6  731.5
  ...g_word[15].u_word_gate.u_icg/ENA                             1013.3
  slack                                                          -82.5

We changed ``free_pick`` in two ways (commit 1bd6a24). Each word now has a
one-hot select (free bit in the word and none in a lower one), and its clear
bits and enable come from that select and the word's own bit index, so the
picked index is only encoded for the candidate registers. The skip of last
cycle's pick, which compared ``last_q`` with each word's first bit, is now
registered per word (``hit_q``) in the cycle of the pick. The outputs are the
same in every cycle: ``make compare-original`` ran all 12 bench runs on the
original RTL (bf88c46) and on 1bd6a24 and found no difference, and ``make
bench`` passed.

The run was ``make -f flow/flow.mk flow-place`` at 1bd6a24, at the slow corner
with scan flops, clock gates, ideal clocks, 5% derates and 30 ps of setup
uncertainty::

  wns max -9.9
  tns max -17.7
  worst slack min -18.9
  release loop slack 17.7 ps at g_bank[0].u_bank.u_next.u_macro/addr_in[6]

The free map has left the worst endpoints. Those left are the scheduler's
``pick_record_q`` bits, 20 cells after ``eg_valid_d_q``. The release loop, from
a next-pointer macro output to a macro address, is 20 cells deep with the
repair buffers.

=======================  ========  ========
Figure                   place_5   place_6
=======================  ========  ========
Setup WNS                -82.5 ps  -9.9 ps
Setup TNS                -16.32 ns -0.018 ns
Hold, ideal clocks       -18.2 ps  -18.9 ps
Release loop             +4.4 ps   +17.7 ps
Cells                    51,713    51,206
SLVT cells               200       226 (0.4%)
Flops                    7,800     7,831
=======================  ========  ========

The 31 extra flops are the per-word hit registers (16 a map) in place of the
pick register (9 bits) in each of the five free maps, less what synthesis
merged.
