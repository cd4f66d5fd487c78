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

![Routed design of release 1.0 (release_8), cells coloured by unit](doc/layout_routed.png)

## Release 1.1

Release 1.1 is not signed off yet, and release 1.0 remains the signed-off
release. Three whole runs have been started and none has reached
sign-off yet. Release_9 was stopped three times before the end of the flow
(`runs/release_9.rst`). Release_10, with the repeatable flow, was stopped in
its first post-route round, whose route from the guides stood at 451
violations after 23 iterations: its tree had taken the leaf balance target
from spare flops behind reach buffers, and the much worse hold that followed
made the round touch 3,514 nets (`runs/release_10.rst`). Release_11, a clean
clone of b65c4a0, whose tree takes the target from functional leaves only
(`runs/spares_1.rst`), was in its second post-route round when this was
written: its tree is back to release_8's size, and its first round's route
from the guides converged in 7 iterations (`runs/release_11.rst`). The metal fix and the late change were tried on
release_10's own databases instead (`runs/metal_1.rst`): the fix rewired two
spares and routed five nets with every base cell in place, and sign-off's
equivalence and frozen checks passed on both revisions' probes.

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

The targets of release 1.1 against what has been measured so far. A blank
cell has no figure yet, because no whole run has reached it.

| Target | Specification | `wicklow_icb` | `wicklow_icb_metal` | `wicklow_icb_eco` |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | not reached | not reached | not reached |
| Setup, hold, slew, drop, DRC, LVS | as release 1.0 | | | |
| Throughput, sustained workload | 100% | 100% (`make bench`) | 100% (`make metal-bench`) | 100% (`make eco-bench`) |
| Verdict to first released flit | at most 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Writes at and after the CSR reset edge | none takes effect | the race of E5 kept | none (`reset_write`, 144 cases) | none, `CTRL` included (153 cases) |
| Spare cells | about 1 to 2% of the logic cells, in islands | 895 cells (2.0%), 73 islands (spares_1) | 2 used | as `wicklow_icb_metal` |
| Floorplan utilization | under one point above release 1.0's 53.0% | 53.3% (`make check-floorplan`, spares_1) | the same | the same |
| Cells added, removed, resized, moved | 0 for the metal fix, at most 300 for the late change | | 0, 5 nets routed (metal_1 probe) | 61 added, 0 resized or moved (metal_1 probe) |
| Equivalence | pass | pass on the CTS database (metal_1) | pass against the patched RTL (metal_1 probe) | pass against both patches (metal_1 probe) |

The bench figures are those of `make bench`, `make metal-bench` and `make
eco-bench` on 3f080ad, whose bench and RTL are those of a483d20.

## Release 1.0

Release 1.0 is commit 5628f10, built by run release_8 (`runs/release_8.rst`)
with `SIGNOFF PASS` for `wicklow_icb` and `wicklow_icb_eco` and every project
check passing, and rebuilt from e3126e5 by rebuild_1 with the same verdicts
(`runs/rebuild_1.rst`). It stays buildable at its commit.

## Project checks

Release 1.1's `make signoff` runs every check of release 1.0 on each
revision and adds `check-spares`, `check-spares-bad`, `check-spares-metal`,
`metal-bench`, `metal-bench-bad` and `metal-timing`. No whole run has reached
them yet. What has run of the new ones:

| Check | Result |
|---|---|
| Floorplan utilization with the spares (`make check-floorplan`) | pass, 53.3% (spares_1) |
| Spare cells (`make check-spares`, `check-spares-bad`) | pass on release_10's CTS database: 895 spares with their masters, ties, supplies and `dont_touch`, every spare flop on a free-running leaf of its region's clock, 16 chains of 494 flops; the bad input's resized, unpowered spare and gated spare flop caught; not yet run on a final layout |
| Metal-fix revision's bench (`make metal-bench`) and the base's race (`make metal-bench-bad`) | 14 of 14 runs pass on the patched RTL; `reset_write` fails on the base with 16 writes at the reset edge taking effect, one a register |
| Late-change revision's bench (`make eco-bench`) | 22 of 22 runs pass, `reset_write` with `CTRL` among them |
| CI (`bash .ci/run`) | 4 of 4 on clean clones of 236785f, 69778e2 and 1f72612 with an empty HOME |

## Open

- Release 1.1 is not signed off: no revision has reached sign-off in a whole
  run (release_9 and release_10 stopped, release_11 running when this was
  written), so the timing, drop, DRC and LVS of all three, and the project
  checks on their final layouts, are still to come.
- The spare flops that lie over 60 um from every leaf driver get leaves of
  their own behind reach buffers. Until b65c4a0 these set the leaf balance
  target (536.9 ps against release_8's 474.4, 1,633 balance buffers against
  883), and release_10's hold suffered for it. They are now left out of the
  target (470.4 ps, 830 buffers in a probe), so they arrive up to 66 ps
  after the other leaves, which `make check-clocks` has yet to judge on a
  final layout (`runs/spares_1.rst`).
- The first post-route round of release 1.1 touches over 2,000 nets
  (release_10 3,514, release_11 2,251, release_8 1,398), so it routes every
  signal net again from the guides. Release_10's route did not converge in
  23 iterations, release_11's did in 7.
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
