# Wicklow-ICB

Wicklow-ICB is the PCIe IDE receive containment buffer of one x8 root port. It
holds decrypted TLPs from the IDE decrypt engine in a 32 KB buffer until the tag
check of their MAC group has passed, then releases them to the root complex
fabric in stream order. A failed check is contained: the group's requests are
dropped, its completions go out poisoned, everything behind it on the stream
is purged the same way, and the stream stays Insecure until software re-keys
it. The block is one flat level, `wicklow_icb`, in ASAP7 at 1.0 GHz, with about
48,000 standard cells and 22 SRAM macros. There are three revisions: the base
`wicklow_icb`, which carries spare cells; `wicklow_icb_metal`, the base with
the CSR reset race fixed in metal and via layers only; and `wicklow_icb_eco`,
which adds a slot reserve behind one register bit as an ECO on the metal-fix
revision's routed database. Since release 1.2 every SRAM is clocked through
a clock gate of its own, so an SRAM that is idle in a cycle sees no clock
edge. Release 1.3 (304dd36) is the current release, signed off for all three
revisions.

![Routed base revision of release_23 (release 1.3), cells coloured by unit, SRAM clock gates and spare islands marked](doc/layout_routed.png)

## Release 1.3

Release 1.3: commit 304dd36, run release_23 (`runs/release_23.rst`). One
`make SIGNOFF_FLAGS=--record signoff` in a clean clone of 304dd36 with an
empty HOME (8 threads; the stages up to detailed route and the first three
post-route rounds copied from release_21's build, whose inputs are the
same) gave SIGNOFF PASS for `wicklow_icb` and `wicklow_icb_eco` at
119.03 mW against the goal of 125 mW. Its `wicklow_icb_metal` run was ended
by the machine running out of memory, with a CI run beside the three
sign-off runs; the same run started again alone in that clone
(`make SIGNOFF_FLAGS=--record signoff-metal`) gave SIGNOFF PASS, and the
project's checks, run again after it, all passed.

What release 1.3 changes against release 1.2:

- The verdict tracker. A group that opens without a group credit takes an
  entry only if one is left after every unspent group credit, including a
  credit granted in the same cycle, and the group-credit qualification
  counts an entry taken that way in the cycle it is taken (decision 10 of
  the protocol models; 478af19, with the test moved onto registers in
  2c3cd54). Such a group otherwise loses its stream (Wicklow-ICB ports and
  registers, Ingress errors), and a stream that holds a group credit always
  finds its entry. The bench's `group_promise` run checks `INSECURE`,
  `ERR_CREDIT`, `ERR_VERDICT` and the egress in that case, and fails on
  the RTL of release 1.2 (Wicklow-ICB verification, Results).
- The timing stage moves only leaf clock buffers to the centre of their
  flops (1c1ffe5).
- The post-route threshold swaps take the flops that launch the paths still
  within the margin once no data cell is left, where their outputs have
  20 ps of hold slack (83555f2); release_23 swapped three.
- A post-route round ties each rail stub, the rail between a row's end at a
  macro halo and its first strap, whose clock tree cells are estimated over
  8 mV, to the core strap of its supply left in the halo (304dd36; the
  plan, Power grid). Release_23 tied 8 of 19 such stubs; 11 have no strap
  in the halo and stay.

The release runs before it on the mended RTL, all recorded in `runs/`:
release_18a (478af19) and release_18 (2c3cd54) were stopped at the timing
stage and in detailed route, on a -201.4 ps path that the first form of the
mend added and on a balance target raised by a moved trunk buffer;
release_19 (1c1ffe5) was in detailed route when its session ended;
release_20 (9d0e0b7) ran out of data cells to swap at -8.9 ps; release_21
(83555f2) failed sign-off on the static drop alone, 3.19% on VSS against
3%, on a rail stub beside bank 1's quarter-3 payload macro that fed the
trunk buffer `clkbuf_3_3_0_clk_regs` from one end; release_22 (16afcc1)
moved the clock tree cells off the stubs instead, which broke hold
(-26.8 ps) and a clock slew on the flow's timer, and was stopped before
sign-off.

The metal fix and the late change are made by the same scripts and patches
on each new layout (`eco/metal.patch`, `eco/rtl.patch`, `eco/tb.patch`
apply to the mended RTL and bench without fuzz), so no script or patch has
been set aside.

Targets against results, release_23 (304dd36). Timing figures are
sign-off's, on extracted parasitics with propagated clocks, 5% derates, 10%
on the typical-only SRAM views and 30 ps of setup uncertainty. Power, the
static drop and paths through the SRAMs rest on those views, so they are
estimates.

| Target | Specification | `wicklow_icb` | `wicklow_icb_metal` | `wicklow_icb_eco` |
|---|---|---|---|---|
| Sign-off (release_23, 304dd36) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (run again alone) | SIGNOFF PASS |
| Power at the sustained workload | at most 125 mW | met, 119.03 mW (release 1.2: 115.9 mW) | met, 119.03 mW | met, 119.03 mW |
| Power with the clock running, no traffic | no target | 16.7 mW without the SRAM estimate (release 1.2: 13.7 mW; the rise was not traced), `make idle-power` | not measured | not measured |
| Core clock, setup | 1.0 GHz at SS | met, +7.6 ps (TT +118.4, FF +171.5) | met, +7.6 ps | met, +7.6 ps |
| Hold, every corner and mode | met with 10 ps uncertainty | met, +7.6 ps at worst (func, TT) | met, +7.6 ps | met, +7.5 ps |
| Clock at port registers | within 50 ps of the mean | met, 26.7 ps at SS | met, 26.7 ps | met, 27.2 ps |
| Clock-pin slew | at most 60 ps at TT | met, 59.1 ps | met, 59.1 ps | met, 59.1 ps |
| Static IR drop | at most 3% per rail | met, VDD 2.37%, VSS 2.03% at 119.03 mW | the same | the same |
| Routing, DRC, LVS, equivalence, gate-level simulation | clean, pass | pass | pass, against the patched RTL | pass, against both patches |
| Cells added, removed, resized, moved | 0 for the metal fix, at most 300 for the late change | | 0, 0, 0, 0; 5 nets routed again | 61, 0, 0, 0; 196 nets routed again |
| Throughput, latency (bench) | 100%, at most 7 cycles | 100%, 7 cycles | 100%, 7 cycles | 100%, 7 cycles |
| SRAM clock pins no later than in release 1.1 (plan, design review P3) | none later | not measured in release_23; missed in release 1.2 (below) | not measured | not measured |

## Release 1.2

Release 1.2: commit 2a287e3, run release_17 (`runs/release_17.rst`). One
`make SIGNOFF_FLAGS=--record signoff` in a clean clone of 2a287e3, at 8
threads with an empty HOME, gave SIGNOFF PASS for `wicklow_icb`,
`wicklow_icb_metal` and `wicklow_icb_eco` at 115.9 mW against the goal of
125 mW (release 1.1: 152.3 mW), and every project check passed.

What release 1.2 changes, each derived in the plan (Wicklow-ICB plan, SRAM
clock gates, and Clocks and scan):

- 22 clock gates, one at each SRAM's clock pin in place of the tree buffer
  there, in ten enable groups (each bank's four payload macros, each
  next-pointer macro, the header macro and the descriptor macro). A gate's
  enable is its macro's `ce` for that edge, and its test enable is
  `scan_en`.
- `bank_enables` works out every payload and next-pointer enable for each of
  the four banks that the read can take and selects by the read bank last.
  An assertion holds it equal to the units' own enables in every cycle.
  With the enables taken straight from the units, the worst enable was
  -108.1 ps at the tree stage; this way it was -33.5 ps (`runs/power_2.rst`).
- The placement stage models each gate's lead as a clock latency. The tree
  stage taps each gate on a named tree net and balances the SRAMs to a target
  of their own, the register target less `MACRO_OFFSET_PS`. A 40 ps offset
  was tried and not adopted, because it moved hold buffers from SRAM data
  pins to register paths and cost the enables 9.7 ps (`runs/power_2.rst`).
- Once the tree is balanced, every clock tree buffer is set dont_touch, so
  that timing repair cannot swap one to another Vt and move a branch
  (release_15's port window, `runs/clocks_2.rst`), and spare flops more than
  40 um from their leaf buffer get a buffer of their own. The final stage
  connects the supplies of those buffers with the flag lifted
  (`runs/release_16.rst`).
- `check-clocks` holds the registers to the 100 ps skew bound, each SRAM to
  within 50 ps of its own target, and each SRAM to a clock gate of its own.

The release runs before it, all recorded in `runs/`: release_13 (848ce02)
met 117.6 mW and failed because the tree builder dropped a gate clone from
the clock and on 73.3 ps of clock slew; release_14 was stopped in its timing
stage; release_15 (c41e467) failed on the port window (67.8 ps) and the
clock slew (60.2 ps), from clock buffers that timing repair had swapped to
SLVT; release_16 (0b31ee2) met both (29.3 ps, 50.7 ps) and failed the grid
and IR checks, because the guarded buffers' supply pins were on no net.

Targets against results, release_17 (2a287e3). Timing figures are
sign-off's, on extracted parasitics with propagated clocks, 5% derates, 10%
on the typical-only SRAM views and 30 ps of setup uncertainty. Power, the
static drop and paths through the SRAMs rest on those views, so they are
estimates. The SRAM models charge a deselected macro's clock edge in full,
so the saving of the gates would be smaller on a real compiler's macro, which
burns much less when deselected.

| Target | Specification | `wicklow_icb` | `wicklow_icb_metal` | `wicklow_icb_eco` |
|---|---|---|---|---|
| Sign-off (release_17, 2a287e3) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Power at the sustained workload | at most 125 mW | met, 115.9 mW (release 1.1: 152.3 mW) | met, 115.9 mW | met, 115.9 mW |
| Power with the clock running, no traffic | no target | 13.7 mW without the SRAM estimate (release 1.1: 74.2 mW), `make idle-power` | not measured | not measured |
| Core clock, setup | 1.0 GHz at SS | met, +12.0 ps (TT +119.8, FF +173.2) | met, +12.0 ps | met, +12.0 ps |
| Hold, every corner and mode | met with 10 ps uncertainty | met, +8.5 ps at worst (shift, FF) | met, +8.5 ps | met, +8.5 ps |
| Clock at port registers | within 50 ps of the mean | met, 29.3 ps at SS | met, 29.3 ps | met, 29.3 ps |
| Clock-pin slew | at most 60 ps at TT | met, 50.7 ps | met, 50.7 ps | met, 49.8 ps |
| Static IR drop | at most 3% per rail | met, VDD 1.86%, VSS 2.32% at 115.9 mW | the same | the same |
| Routing, DRC, LVS, equivalence, gate-level simulation | clean, pass | pass | pass, against the patched RTL | pass, against both patches |
| Cells added, removed, resized, moved | 0 for the metal fix, at most 300 for the late change | | 0, 0, 0, 0; 5 nets routed again | 61, 0, 0, 0; 199 nets routed again |
| Throughput, latency (bench) | 100%, at most 7 cycles | 100%, 7 cycles | 100%, 7 cycles | 100%, 7 cycles |
| SRAM clock pins no later than in release 1.1 (plan, design review P3) | none later | **missed** at FF: 4 of 22 later by 4.5 to 6.6 ps (TT: 1 by 0.3 ps; SS: none); the mean 14.6 ps earlier at FF | not measured | not measured |

## Release 1.1

Release 1.1: commit e7eec2b, run release_12 (`runs/release_12.rst`), SIGNOFF PASS for all three revisions at 152.3 mW.

## Release 1.0

Release 1.0: commit 5628f10, run release_8 (`runs/release_8.rst`; rebuilt from e3126e5 by `runs/rebuild_1.rst`).

## Project checks

The project's checks ran in release_23's `make signoff` after the three
sign-off runs, each with its bad input, and all passed; they ran again, all
passing, after the metal-fix revision's sign-off run was repeated
(`runs/release_23.rst`).

| Check | Result (release_23) |
|---|---|
| Feed points, floorplan, chains (`check-power-sources`, `check-floorplan`, `check-floorplan-chains`) | pass; the cut chain caught |
| Spare cells (`check-spares`, `-bad`, `-metal`) | pass; the resized, freed and unpowered spare and the gated spare flop caught |
| Scan shift (`scan-shift`) | pass, 16 chains of 494 to 495 flops shift 990 bits each; the crossed chains caught |
| Four-state simulation (`four-state`) | pass, 430 cycles after reset; the unknown outputs caught |
| SLVT share (`check-vt`) | pass, 1.89%; 33.43% caught |
| Clock latency and skew (`check-clocks`) | pass: `clk` register skew 59.3 ps at SS against 100, every SRAM within 31.9 ps of its target, 22 of 22 SRAMs on a gate of their own; the ideal clocks, the 1 ps bound, the SRAM off its target and two SRAMs on one gate caught |
| Original RTL comparison (`compare-original`) | pass, 12 of 12; the `errors` run alone differs, from cycle 2,286, after its group-without-credit phase starts in cycle 2,149 (the tracker mend, which the script allows for that run alone); both planted differences caught |
| Patches and benches (`eco-rtl-bad`, `eco-tb-bad`, `eco-bench`, `metal-bench`, `metal-bench-bad`) | the stale and moved patches caught; 23 of 23; 15 of 15; `reset_write` fails on the base RTL as it must |
| Hand-off views and Liberty read-back (`handoff`, `check-liberty`) | 11 views for each revision, every model within 1.1 ps at SS, TT and FF; the scaled arc caught |
| Power (`power-breakdown`, `idle-power`, `hold-buffers`) | 119.028 mW in parts adding up to sign-off's, no SRAM clock edge without `ce`; 16.74 mW at idle; 8,123 hold buffers by class; the cut instance table caught |
| Metal-fix paths (`metal-timing`, a report) | the design's worst +7.6 ps at SS on the base and the metal fix; through the fix +477.8 ps at SS, +54.0 ps at FF |
| CI (`bash .ci/run`) | 4 of 4 with an empty HOME on clean clones of 304dd36, in 33 minutes beside release_23's sign-off runs, and of 8f43802 (release 1.3's records), in 32 minutes alone |

## Open

- Two builds' sign-off runs in memory at once exhaust the machine's 47 GB,
  and three sign-off runs with a CI run beside them did too (release_23's
  metal-fix run); run sign-off with nothing else beside it.
- 11 rail stubs (the rail between a row's end at a macro halo and its first
  strap) have no strap of their supply in the halo and are not tied; the
  static drop round estimates them at 13.95 mV at most, and sign-off's worst
  points on both rails lie on two of them (VDD 16.6 mV, VSS 14.2 mV;
  release_23). A grid with a strap at each row end next to a macro would
  remove every stub; it changes the grid and every stage after it and is
  left for the next floorplan change (the plan, Power grid).
- The clock-pin slew at TT is 59.1 ps against the limit of 60 ps, at the
  core reset pipeline's first flop (release_23; release 1.2: 50.7 ps). Its
  rise against release 1.2 was not traced.
- Power with the clock running and no traffic rose from 13.7 mW (release
  1.2) to 16.7 mW (release_23); the cause was not traced.
- The SRAM arrivals against release 1.1 (design review P3) were not measured
  on release_23.
- Four SRAM clock pins arrive later than in release 1.1 at FF, by 4.5 to
  6.6 ps (bank 1's quarter-1 and next-pointer macros, the header and the
  descriptor), and the descriptor's by 0.3 ps at TT, though the SRAMs are
  14.6 ps earlier on average at FF and none is later at SS (release_17).
  Release 1.1 clocked those four earliest; their gated branch scales from
  SS to FF by 0.674 to 0.678 against 0.645 to 0.647 before, so the target,
  set at SS, needs to allow for the FF scaling (design review P3). One
  attempt, a cap at FF on the timing stage's placement estimate, did not
  converge and was not committed (`runs/p3_1.rst`).
- The gates of each bank's quarter-1 and next-pointer macros are legalized 11
  to 21 um from their pins, out of the channel beside the pin, so their lead
  is up to 81 ps at SS against the 40 ps that placement assumes (design
  review G1). Sign-off met setup with those enables timed (+12.0 ps in
  release_17, +7.6 ps in release_23).
- Release_17 had 9,160 hold buffers against release_12's 7,112, and
  release_23 has 8,123. Those between registers doubled from release_15
  (927 to 1,864) with the clock tree guard; the cause was not traced.
- The tree stage and `check-clocks` take the SRAM target differently, which
  matters only with a nonzero offset (design review G6); releases 1.2 and
  1.3 use none.
- The first post-route round touches over 2,000 nets on release 1.1, so it
  routes every signal net again from the guides.
- The flow is shown to repeat through the post-route rounds on release 1.1,
  and release_16 and release_17, two clean runs, wrote the same timing-stage,
  global-route, detailed-route and post-route databases byte for byte; fill
  and the metal and late-change stages were not run twice on one input.
- Three mutants survive the base revision's draw, each with its reading on
  the verification page (Wicklow-ICB verification, Mutants); survivor 1 of
  the mended tracker's draw is a bit that no reachable sum sets. The
  late-change revision's draw has a fourth, survivor 96, a real fault in
  the group-credit round robin, which the `short` run catches; that run is
  in `make eco-bench` and the base's sign-off runs, not in the late-change
  revision's twelve (same page).
- The long nets named in the review (the 256-bit read mux, ingress to
  egress, the bank select) were not given upper layers or repeaters by a
  rule of their own. Global route gives the 10% most critical nets by slack
  its low-resistance layers, which covers them only where they are critical
  (runs/calibration.rst, runs/closure_8.rst).
- The slot reserve of the late-change revision has not been approved by the
  customer (Wicklow-ICB ports and registers, Second revision).
- Power, the static drop and every path through an SRAM rest on the
  typical-only SRAM models, so those figures are estimates. A deselected
  macro's clock edge is charged in full by those models, so the gates would
  save less on silicon.

The closure of release 1.0 is tabled by class in the design review (Closure
after signoff_1), and its release runs are recorded in `runs/`.

## Using the repository

The tools are the ones installed on the project's machines: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout, rumur, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and is required. `build/`
holds every result and is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: the reference model's tests, sign-off's design, bench, coverage and mutant checks, the flow through placement with its constraint, floorplan and chain checks, and the early sign-off on the placed database |
| `make signoff` | The three revisions from the RTL to GDS (the base, then the metal fix on its final database, then the late change on the metal fix's routed database), the sign-off command on each (`build/signoff/run.log`, `run_metal.log`, `run_eco.log`), the hand-off views, then the project's own checks with their bad inputs (release_17: 2 hours 38 minutes on 8 threads) |
| `make routed-timing ROUTED_ODB=... ROUTED_SPEF=...` | Setup, hold counts and the release loop's slack on a routed database and a post-route round's extraction, for the run records |
| `make bench` | The testbench, every run, with the project's own macro and cell models |
| `make eco-bench` | The late-change revision's bench on the RTL with both patches: the base runs, `reset_write` with `CTRL`, and the reserve runs |
| `make metal-bench`, `make metal-bench-bad` | The metal-fix revision's bench (the base runs and `reset_write`) on the patched RTL, and `reset_write` on the base RTL, where it must fail |
| `make model` | The Murphi protocol models (outside CI, about six minutes) |
| `make flow-gds` | Synthesis through the routed, filled database of the first revision and its GDS |
| `make flow-metal` | The metal-only fix on the base's final database, to GDS (`build/flow_metal/fix`) |
| `make flow-eco-revision` | The late change on the metal-fix revision's routed database, to GDS |
| `make check-spares` | The spare cells of the final layout against the spare stage's list: masters, ties, supplies, `dont_touch`, each flop's free-running leaf and chain |
| `make metal-timing` | Slack of the paths that the metal fix changes, before and after, on sign-off's parasitics |
| `make handoff` | Hand-off views of the three revisions in `build/handoff/`: GDS, LEF abstract, netlist, SPEF and Liberty for SS, TT and FF, SDC of each mode |
| `make check-liberty` | Each Liberty model read back into OpenSTA and timed on port paths against the block's own timing at that corner |
| `make compare-original` | The full testbench on the original and the current RTL side by side, comparing every output in every cycle |
| `make four-state` | Icarus simulation of the synthesized netlist from both resets, failing on any unknown control output |
| `make scan-shift` | The chains of the final netlist traced and flushed in simulation |
| `make check-vt`, `make check-clocks` | SLVT share, and clock latency and skew per clock at each corner, on the final database, with each SRAM against its own target |
| `make power-breakdown`, `make idle-power`, `make hold-buffers` | Sign-off's power at the workload by part and by SRAM enable group, power with the clock running and no traffic, and hold buffers by endpoint class |

Each of the project's own checks has a target with a `-bad` suffix that shows
it failing on a bad input. `check-spares-metal` runs the script of
`check-spares` on the metal-fix revision, and `metal-timing` is a report,
which fails only when an input is missing.

## Documents

- Wicklow-ICB ports and registers (`doc/interface.rst`): the specification to verify from, with the second revision's difference
- Wicklow-ICB plan (`doc/plan.rst`): floorplan, clocking, power grid and the derived sizes
- Wicklow-ICB integration notes (`doc/integration.rst`): what chip integration must provide and the views it gets
- Wicklow-ICB design review (`doc/design_review.rst`): the review findings with their fixes and tests, the closure classes and the late change's review
- The protocol models (`doc/protocol_model.rst`): what the Murphi models check and found
- Wicklow-ICB verification (`doc/verification.rst`): the testbench runs, mutants and cover points
