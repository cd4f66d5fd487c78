# Wicklow-ICB

Wicklow-ICB is the PCIe IDE receive containment buffer of one x8 root port. It
holds decrypted TLPs from the IDE decrypt engine in a 32 KB buffer until the tag
check of their MAC group has passed, then releases them to the root complex
fabric in stream order. A failed check is contained: the group's requests are
dropped, its completions go out poisoned, everything behind it on the stream
is purged the same way, and the stream stays Insecure until software re-keys
it. The block is one flat level, `wicklow_icb`, in ASAP7 at 1.0 GHz, with about
48,000 standard cells and 22 SRAM macros. Release 1.1 has three revisions: the
base `wicklow_icb`, which now carries spare cells; `wicklow_icb_metal`, the
base with the CSR reset race fixed in metal and via layers only, on its spare
cells; and `wicklow_icb_eco`, which adds a slot reserve behind one register
bit as an ECO on the metal-fix revision's routed database.

![Routed base revision of release 1.1 (release_11), cells coloured by unit](doc/layout_routed.png)

## Release 1.1

Release 1.1 is not signed off, and release 1.0 remains the signed-off
release. Release_11 (`runs/release_11.rst`), `make signoff` in a clean clone
of b65c4a0, built the base to GDS and signed it off with one item open: hold
in the shift mode at FF, -1.47 ps on 8 endpoints from `axil_wdata` into the
CSR block's write capture flops. Every other check and every project check on
the base passed, except the bad case of `check-vt-bad`, which could not make
its bad input and has been fixed since. The metal-fix and late-change
revisions failed in that run (two open nets from the metal stage, and the
late change's route killed for memory), were fixed, and were built again
from release_11's base in a second clean clone of d8808c4:

- `wicklow_icb_metal`: `SIGNOFF FAIL`, 27 checks passed, only the base's
  hold item open (-1.48 ps, 7 endpoints). Frozen check with the base layers
  kept, 0 cells added, removed, resized or moved, 5 nets routed again,
  equivalent to the patched RTL, LVS clean.
- `wicklow_icb_eco`: **`SIGNOFF PASS`**, 28 checks, on top of the metal fix:
  61 cells added, hold in the shift mode at FF +0.49 ps.

The base's hold item stood in `signoff/pending` for the base and the
metal-fix revision until its cause was found (`runs/hold_1.rst`). Release_9 and release_10 were stopped before sign-off
(`runs/release_9.rst`, `runs/release_10.rst`), and the metal fix and the late
change were first tried on release_10's databases (`runs/metal_1.rst`).

What release 1.1 changes, each derived in the plan:

- Spare cells in the base (Wicklow-ICB plan, Spare cells): 73 islands on a
  20 um grid, denser over the CSR block and the allocator's credit logic, of
  895 cells (2.0% of the logic cells with their ties, 104.5 um2). Each island
  has the gates of a small fix, a scan flop on a free-running leaf of its
  region's clock and on a chain, and a tie cell. The floorplan's utilization
  goes from 53.0% to 53.3% (`make check-floorplan`), and the outline, macros
  and pins stay (`runs/spares_1.rst`).
- The CSR reset race (design review E5) fixed as a metal-only revision: no
  write takes effect at or after the first `csr_clk` edge at which
  `csr_rst_n` is sampled low (Wicklow-ICB ports and registers, Clocks and
  resets). The fix is `eco/metal.patch`. `flow/metal_fix.tcl` rewires an
  inverter and a NAND2 of a CSR island on the base's filled final database
  and routes only the five nets it touches (`runs/metal_1.rst`).
- The slot reserve is made on the metal-fix revision, its patch after the
  fix's, so its `CTRL` write is cut at the reset edge too.
- The flow repeats from run to run: the placement mirroring that made two
  runs of one commit differ now runs straight after `read_db` of the next
  stage. Release_10 and release_11 wrote byte-identical databases from
  synthesis to restitch, and release_11's CTS and global route databases
  equal a probe's from the same input (Wicklow-ICB plan, Repeatability;
  `runs/repeat_1.rst`).

Targets against results. Timing figures are sign-off's, on extracted
parasitics with propagated clocks, 5% derates, 10% on the typical-only SRAM
views and 30 ps of setup uncertainty; paths through the SRAMs, power and the
static drop rest on those views, so they are estimates.

| Target | Specification | `wicklow_icb` (release_11, b65c4a0) | `wicklow_icb_metal` (release_11's base, d8808c4) | `wicklow_icb_eco` (release_11's base, d8808c4) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | FAIL, hold/shift/FF open | FAIL, the base's hold/shift/FF open | **SIGNOFF PASS** |
| Core clock, setup | 1.0 GHz at SS | met, +10.7 ps (TT +117.8, FF +170.1) | met, +10.7 ps | met, +10.8 ps |
| Hold, every corner and mode | met with 10 ps uncertainty | missed in shift at FF, -1.47 ps on 8 endpoints; func +10.0 ps | missed in shift at FF, -1.48 ps on 7 endpoints | met, +0.49 ps at worst (shift, FF) |
| Release loop, one cycle | met at 1.0 GHz | met, +44.1 ps (`make routed-timing` on sign-off's SS extraction) | not measured | not measured |
| Clock at port registers | within 50 ps of the mean | 27.4 ps at SS | the base's tree | the base's tree |
| Clock-pin slew | at most 60 ps at TT | 51.6 ps | the same | the same |
| Slew, capacitance, fanout | no item at any corner | met | met | met |
| Static IR drop | at most 3% per rail | VDD 1.77%, VSS 1.80% at 152.3 mW (estimate) | the same | the same |
| Routing, DRC, LVS, equivalence | clean, pass | pass | pass, against the patched RTL | pass, against both patches |
| Throughput, sustained workload | 100% | 100% | 100% | 100% |
| Verdict to first released flit | at most 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Writes at and after the CSR reset edge | none takes effect | the race of E5 kept | none (`reset_write`, 144 cases) | none, `CTRL` included (153 cases) |
| Spare cells | about 1 to 2% of the logic cells, in islands | 895 cells (2.0%), 73 islands | 2 used | as the metal fix |
| Floorplan utilization | under one point above release 1.0's 53.0% | 53.3% (`make check-floorplan`) | the same | the same |
| Cells added, removed, resized, moved | 0 for the metal fix, at most 300 for the late change | | 0, 0, 0, 0; 5 nets routed again | 61, 0, 0, 0; 198 nets routed again |
| SLVT share | at most 25% of cells | 2.17% (`make check-vt`) | | |

## Release 1.0

Release 1.0 is commit 5628f10, built by run release_8 (`runs/release_8.rst`)
with `SIGNOFF PASS` for `wicklow_icb` and `wicklow_icb_eco` and every project
check passing, and rebuilt from e3126e5 by rebuild_1 with the same verdicts
(`runs/rebuild_1.rst`). It stays buildable at its commit.

## Project checks

The project's checks ran in release_11's `make signoff` on the base, each
with its bad input. All passed except `check-vt-bad`, whose bad database
could not be made (a `dont_touch` spare refused the swap); fixed in 17b2d19,
it caught 34.30% SLVT on release_11's final database.

| Check | Result (release_11) |
|---|---|
| Feed points, floorplan, chains (`check-power-sources`, `check-floorplan`, `check-floorplan-chains`) | pass, 53.3% with the spares; the cut chain caught |
| Spare cells (`check-spares`, `-bad`, `-metal`) | pass: 895 spares with masters, ties, supplies and `dont_touch`, every spare flop on a free-running leaf of its region's clock, chains of 494; the four planted faults caught; 2 spares in use on the metal fix |
| Scan shift (`scan-shift`) | pass, 16 chains of 494 flops, 988 bits each; the crossed chains caught |
| Four-state simulation (`four-state`) | pass; the unknown outputs caught |
| SLVT share (`check-vt`) | pass, 2.17% |
| Clock latency and skew (`check-clocks`) | pass: `clk` skew 53.4 ps at SS against 100, `csr_clk` mean +8.4 / -4.7 / -16.0 ps from `clk`'s at SS / TT / FF against 50 |
| Original RTL comparison (`compare-original`) | pass, 12 of 12 |
| Benches (`eco-bench`, `metal-bench`, `metal-bench-bad`) | 22 of 22; 14 of 14; `reset_write` fails on the base as it must |
| Hand-off views and Liberty read-back (`handoff`, `check-liberty`) | base: 11 views, every model within 0.8 ps; the scaled arc caught. Not written for the two later revisions |
| CI (`bash .ci/run`) | 4 of 4 on clean clones of 236785f, 69778e2, 1f72612 and e7e8f11 with an empty HOME |

## Open

- Hold in the shift mode at FF on the base, -1.47 ps on 8 endpoints
  (`axil_wdata` into `u_csr.write_data`) in release_11, which the metal-fix
  revision inherited. Cause: the flow's post-route sessions read the SDC
  before the SPEF with two corners loaded, so the port delays counted from a
  register clock pin 11.4 ps later in the tree than sign-off's. 783a769
  reads the SPEF first and times the shift round at FF alone; on release_11's
  route the shift round then read -8.5 ps before repair, and sign-off's
  timing checks read +8.9 ps after it (`runs/hold_1.rst`, Wicklow-ICB plan,
  Timing after routing). The pending rows are removed (e7eec2b); a whole run
  of the fix (release_12) has yet to report.
- Release 1.1's `make signoff` has not yet run through in one clean
  checkout: the later revisions' sign-offs come from a second clone on
  release_11's base, and their hand-off views were not written.
- The late-change revision passes hold at FF by 0.49 ps.
- The spare flops that lie over 60 um from every leaf driver get leaves of
  their own behind reach buffers. Until b65c4a0 these set the leaf balance
  target (536.9 ps against release_8's 474.4, 1,633 balance buffers against
  883), and release_10's hold suffered for it. They are now left out of the
  target (470.4 ps, 830 buffers), so they arrive after the other leaves;
  `make check-clocks` read the `clk` spread at 53.4 ps on release_11
  (`runs/spares_1.rst`).
- The first post-route round of release 1.1 touches over 2,000 nets
  (release_10 3,514, release_11 2,251, release_8 1,398), so it routes every
  signal net again from the guides. Release_10's route did not converge in
  23 iterations, release_11's did in 7.
- `make signoff` ran out of memory with the late change's route beside two
  sign-off runs; it now builds that revision first (d8808c4), which no whole
  run has exercised yet.
- The flow repeats through global route in whole runs. Detailed route and
  the post-route rounds have not been run twice on one input.
- Two mutants survive, each with its reading on the verification page
  (Wicklow-ICB verification, Mutants).
- The long nets named in the review (the 256-bit read mux, ingress to
  egress, the bank select) were not given upper layers or repeaters by a
  rule of their own. Global route gives the 10% most critical nets by slack
  its low-resistance layers, which covers them only where they are critical
  (runs/calibration.rst, runs/closure_8.rst).
- The slot reserve of the late-change revision has not been approved by the
  customer (Wicklow-ICB ports and registers, Second revision).
- Power, the static drop and every path through an SRAM rest on the
  typical-only SRAM models, so those figures are estimates.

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
| `make signoff` | The three revisions from the RTL to GDS (the base, then the metal fix on its final database, then the late change on the metal fix's routed database), the sign-off command on each (`build/signoff/run.log`, `run_metal.log`, `run_eco.log`), the hand-off views, then the project's own checks with their bad inputs (release 1.0's two revisions took 3 hours 15 minutes on 8 cores) |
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
| `make check-vt`, `make check-clocks` | SLVT share, and clock latency and skew per clock at each corner, on the final database |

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
