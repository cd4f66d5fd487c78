p3_1: a fast-corner cap on the SRAM arrivals at the timing stage
================================================================

Design review P3 asks that no SRAM clock pin be later than in release 1.1.
Release_17 met that at SS, missed it by 0.3 ps at TT on one SRAM and by 4.5
to 6.6 ps at FF on four (runs/release_17.rst), because the timing stage
balances the SRAMs at SS only and their gated branches take a larger share
of their SS delay at FF than release 1.1's branches did.

Change tried
------------

In a clone of 0f9ebe9 with release_17's databases up to the restitch stage,
the timing stage (flow/cts.tcl) got one more step after the SRAM balance,
behind a setting that was on for this run only: on the placement estimate,
any SRAM whose early arrival at the fast corner was later than the mean of
the clk registers' early arrivals there lost the balance buffer in front of
its gate, or, where it had none, was tapped one tree level higher; up to six
passes. The run was ``make THREADS=8 MACRO_FF_CAP=1 flow-eco``, at 8
threads, from 17:11.

Result
------

The step did not converge and the run was stopped in its timing stage::

  cts: SRAM fast-corner pass 0, clk register mean 247.8 ps, 18 SRAMs later
  cts: SRAM fast-corner pass 1, clk register mean 249.6 ps, 12 SRAMs later
  cts: SRAM fast-corner pass 2, clk register mean 252.5 ps, 9 SRAMs later
  cts: SRAM fast-corner pass 3, clk register mean 251.6 ps, 7 SRAMs later
  cts: SRAM fast-corner pass 4, clk register mean 254.6 ps, 9 SRAMs later
  cts: SRAM fast-corner pass 5, clk register mean 251.5 ps, 11 SRAMs later
  cts: SRAM fast-corner cap: 30 balance buffers removed, 36 taps raised, clk register mean 251.5 ps FF

It removed 30 of the 36 SRAM balance buffers and raised 36 taps, and left
the SRAMs from 295.2 to 460.0 ps at SS against the target of 453.5 ps, up
to 158 ps early, which would fail the project's 50 ps SRAM window and cost
every path into an SRAM. Two causes, read from the log:

- On the placement estimate 18 of 22 SRAMs are later than the register mean
  at FF, where sign-off's extraction of release_17 has 11 of 22 later and
  the SRAM mean 0.2 ps before the register mean. The estimate at FF is not
  a reference that can be held to a few ps.
- Each raised gate loads the net above it, which makes the registers below
  that net later: the register mean moved between 247.8 and 254.6 ps from
  pass to pass, so the cap chased its own reference.

What it decided
---------------

A cap on the placement estimate at FF is not a way to P3; the change was
not committed. A next attempt needs a reference that does not move with
the taps, such as each SRAM's own release 1.1 arrival less the stage's
known estimate error, and a bound on how early an SRAM may go at SS.
