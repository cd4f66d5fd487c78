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

![Routed base revision of release 1.1 (release_12), cells coloured by unit](doc/layout_routed.png)

## Release 1.1

Release 1.1 is signed off at e7eec2b by release_12 (`runs/release_12.rst`):
one `make SIGNOFF_FLAGS=--record signoff` in a clean clone, 8 threads, empty
HOME, 04:17 to 07:14, built the three revisions to GDS and gave

- `wicklow_icb`: **`SIGNOFF PASS`**, 27 checks;
- `wicklow_icb_metal`: **`SIGNOFF PASS`**, 28 checks, with the base layers,
  ports, pins, pin order, outline and clock tree frozen, 0 cells added,
  removed, resized or moved, and 5 nets routed again;
- `wicklow_icb_eco`: **`SIGNOFF PASS`**, 28 checks, 61 cells added on the
  metal fix;

then wrote the hand-off views of all three and ran every project check with
its bad input (`signoff-checks: all passed`). The pending list is empty.

Release_11 (`runs/release_11.rst`) had missed hold in the shift mode at FF on
the base by 1.47 ps, from `axil_wdata` into the CSR block's write capture
flops. The cause was the flow's timing sessions after routing, which read
the SDC before the SPEF with two corners loaded, so the port delays counted
from a register clock pin 11.4 ps later in the tree than sign-off's. From
783a769 they read the SPEF first, and the shift round times the fast corner
alone (`runs/hold_1.rst`; Wicklow-ICB plan, Timing after routing).
Release_9 and release_10 were stopped before sign-off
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
  synthesis to restitch, release_12 wrote release_11's databases byte for
  byte through detailed route, and a second build from release_12's global
  route wrote its detailed route and every post-route round byte for byte
  (Wicklow-ICB plan, Repeatability; `runs/repeat_1.rst`).
- Every timing session after routing reads the SPEF before the SDC, as
  sign-off does, so the port delays count from sign-off's register clock
  pin; the shift round times FF alone (Wicklow-ICB plan, Timing after
  routing).

Targets against results. Timing figures are sign-off's, on extracted
parasitics with propagated clocks, 5% derates, 10% on the typical-only SRAM
views and 30 ps of setup uncertainty; paths through the SRAMs, power and the
static drop rest on those views, so they are estimates.

| Target | Specification | `wicklow_icb` | `wicklow_icb_metal` | `wicklow_icb_eco` |
|---|---|---|---|---|
| Sign-off (release_12, e7eec2b) | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |
| Core clock, setup | 1.0 GHz at SS | met, +11.1 ps (TT +115.9, FF +167.7) | met, +11.1 ps | met, +11.1 ps |
| Hold, every corner and mode | met with 10 ps uncertainty | met, +9.0 ps at worst (shift, FF); func +10.0 ps | met, +9.0 ps (shift, FF) | met, +9.4 ps (func and shift, FF) |
| Release loop, one cycle | met at 1.0 GHz | met, +45.5 ps (`make routed-timing` on sign-off's SS extraction) | not measured | not measured |
| Clock at port registers | within 50 ps of the mean | 27.1 ps at SS | 27.1 ps | 27.1 ps |
| Clock-pin slew | at most 60 ps at TT | 52.0 ps | 52.0 ps | 52.0 ps |
| Slew, capacitance, fanout | no item at any corner | met | met | met |
| Static IR drop | at most 3% per rail | VDD 1.77%, VSS 1.81% at 152.3 mW (estimate) | the same | the same |
| Routing, DRC, LVS, equivalence | clean, pass | pass | pass, against the patched RTL | pass, against both patches |
| Throughput, sustained workload | 100% | 100% | 100% | 100% |
| Verdict to first released flit | at most 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Writes at and after the CSR reset edge | none takes effect | the race of E5 kept | none (`reset_write`, 144 cases) | none, `CTRL` included (153 cases) |
| Spare cells | about 1 to 2% of the logic cells, in islands | 895 cells (2.0%), 73 islands | 2 used | as the metal fix |
| Floorplan utilization | under one point above release 1.0's 53.0% | 53.3% (`make check-floorplan`) | the same | the same |
| Cells added, removed, resized, moved | 0 for the metal fix, at most 300 for the late change | | 0, 0, 0, 0; 5 nets routed again | 61, 0, 0, 0; 202 nets routed again |
| SLVT share | at most 25% of cells | 2.35% (`make check-vt`) | | |

## Release 1.0

Release 1.0: commit 5628f10, run release_8 (`runs/release_8.rst`; rebuilt from e3126e5 by `runs/rebuild_1.rst`).

## Project checks

The project's checks ran in release_12's `make signoff` after the three
sign-off runs, each with its bad input, and all passed.

| Check | Result (release_12) |
|---|---|
| Feed points, floorplan, chains (`check-power-sources`, `check-floorplan`, `check-floorplan-chains`) | pass, 53.3% with the spares; the cut chain caught |
| Spare cells (`check-spares`, `-bad`, `-metal`) | pass: 895 spares with masters, ties, supplies and `dont_touch`, every spare flop on a free-running leaf of its region's clock, chains of 494; the planted faults caught; 2 spares in use on the metal fix |
| Scan shift (`scan-shift`) | pass, 16 chains of 494 flops, 988 bits each; the crossed chains caught |
| Four-state simulation (`four-state`) | pass, 430 cycles after reset; the unknown outputs caught |
| SLVT share (`check-vt`) | pass, 2.35%; 34.42% caught |
| Clock latency and skew (`check-clocks`) | pass: `clk` skew 50.7 ps at SS against 100, `csr_clk` mean +1.6 / -9.2 / -19.6 ps from `clk`'s at SS / TT / FF against 50; the ideal clocks and the 1 ps bound caught |
| Original RTL comparison (`compare-original`) | pass, 12 of 12; the planted difference caught |
| Patches and benches (`eco-rtl-bad`, `eco-tb-bad`, `eco-bench`, `metal-bench`, `metal-bench-bad`) | the stale and moved patches caught; 22 of 22; 14 of 14; `reset_write` fails on the base RTL as it must |
| Metal-fix paths (`metal-timing`) | from `write_pending`: hold at FF +13.4 ps before, +17.7 ps after, +67.7 ps through the fix; setup at SS +1,564.0 ps before, +1,513.9 ps after |
| Hand-off views and Liberty read-back (`handoff`, `check-liberty`) | 11 views for each of the three revisions, every model within 0.8 ps at SS, TT and FF; the scaled arc caught |
| CI (`bash .ci/run`) | 4 of 4 on clean clones of cc23bd4 (4 threads) and 59f109b (8 threads) with an empty HOME |

## Open

- Hold margins stay near the post-route rounds' 10 ps: +9.0 ps on the base
  and the metal fix (shift, FF), +9.4 ps on the late change.
- The spare flops that lie over 60 um from every leaf driver get leaves of
  their own behind reach buffers. They are left out of the leaf balance
  target (470.4 ps, 830 buffers), so they arrive after the other leaves;
  `make check-clocks` read the `clk` spread at 50.7 ps at SS on release_12
  (`runs/spares_1.rst`).
- The first post-route round of release 1.1 touches over 2,000 nets
  (release_10 3,514, release_11 2,251, release_12 2,211, release_8 1,398),
  so it routes every signal net again from the guides. Release_10's route
  did not converge in 23 iterations; release_11's did in 7 and release_12's
  in 10.
- The flow is shown to repeat through the post-route rounds; fill and the
  metal and late-change stages were not run twice on one input.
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
| `make signoff` | The three revisions from the RTL to GDS (the base, then the metal fix on its final database, then the late change on the metal fix's routed database), the sign-off command on each (`build/signoff/run.log`, `run_metal.log`, `run_eco.log`), the hand-off views, then the project's own checks with their bad inputs (release_12: 2 hours 57 minutes on 8 cores) |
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
