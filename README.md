# Wicklow-ICB

Wicklow-ICB is the PCIe IDE receive containment buffer of one x8 root port. It
holds decrypted TLPs from the IDE decrypt engine in a 32 KB buffer until the tag
check of their MAC group has passed, then releases them to the root complex
fabric in stream order. A failed check is contained: the group's requests are
dropped, its completions go out poisoned, everything behind it on the stream
is purged the same way, and the stream stays Insecure until software re-keys
it. The block is one flat level, `wicklow_icb`, in ASAP7 at 1.0 GHz, with about
48,000 standard cells and 22 SRAM macros. A second revision,
`wicklow_icb_eco`, adds a slot reserve behind one register bit as an ECO on the
first revision's routed database.

![Routed design, cells coloured by unit](doc/layout_routed.png)

## Release 1.0

Release 1.0 is commit 2ad882d, built by run release_2 (`runs/release_2.rst`):
`make signoff` in a clean checkout, which builds both revisions to GDS, runs
the sign-off command on each, writes the hand-off views and runs the
project's own checks. Later commits on main change documents, run records,
the pending list, a report target (`make routed-timing`) and one flow
setting: the post-route rounds now repair hold to 10 ps, the tree stage's
margin, instead of 15 (466530d), and time the nets that they change on
placement estimates without setup repair (4038ff9, 286e642). The closure attempts after the release are on the branch
`closure`.
Three steps of release_2 failed and were mended and run again in the same
checkout, as the run record gives: the post-route stage's second functional
round (dropped), the late change's search for the grant nets, and the scan
shift simulation's missing clock-gate model. So release 1.0 has not yet come
from one uninterrupted `make signoff`. Two runs that were to give it were
stopped in the post-route stage. In release_3 (`runs/release_3.rst`, 6
threads) the incremental global route ran 70 minutes without finishing. In
release_4 (`runs/release_4.rst`, 8 threads) the functional round inserted
3,970 hold buffers for 3,389 endpoints under its 15 ps margin, 1,698 of
them scan inputs that the tree stage had left between 10 and 15 ps, and its
route from the guides
did not converge in 27 iterations. The same round at 10 ps on release_4's
database inserted 1,968 and routed clean in 6 iterations. release_5
(`runs/release_5.rst`, 466530d, with that margin) then ran through both
post-route rounds, each routed clean, sign-off of both revisions, the
hand-off views and the project checks in one `make signoff` without a stop
(check-clocks failed: `clk` skew 103.6 ps at SS against 100).
Its base revision came out worse than release_2 in every item: setup
-268.2 ps at SS on 433 endpoints, 8 clock pins over the clock slew limit
at TT, 21 slew pins at SS and one shift-mode hold endpoint at -0.02 ps. So
release 1.0 stays on release_2's database. release_6 (`runs/release_6.rst`)
ran the same way with the post-route round of closure_7 (286e642; its clean
clone of 4038ff9 was paused for 8 minutes during detailed route and
fast-forwarded to 286e642, which changes only the post-route stage's script,
before that stage began). Its base revision signed off at -51.4 ps on 380
endpoints at SS, the best setup figure of any run, with setup at TT and
sign-off's clocks check passing. It also has two hold endpoints that miss by
under 1 ps at FF, 22 slew pins at SS and a `csr_clk` mean 54.3 ps before
`clk`'s at FF (`make check-clocks`, bound 50 ps), where release_2 met hold
and had 13 slew pins. Being better on some items and worse on others, it
does not replace release_2 as release 1.0. The tree stage's
repair does not repeat exactly even at one thread count (release_2 and
release_4 both at 8), so every later figure of a new release run differs
from release_2's.

**Neither revision is signed off.** The base revision, `wicklow_icb`, ends
SIGNOFF FAIL on two items. Setup at SS misses by 57.4 ps on 120 endpoints,
the worst on the release loop between the next-pointer SRAMs, and 13 pins at
SS and 8 at TT are over the 320 ps slew limit. Every other sign-off check
passes, hold in both modes, the port window, the static drop, DRC, LVS and
the gate-level bench among them. Of the project's own checks, only the clock
check fails, by 1.2 ps.

The second revision, `wicklow_icb_eco`, adds the slot reserve with 61 cells
on the base's routed database, 196 nets routed again. It is proven
equivalent to the patched RTL's synthesis and leaves the frozen macros, pins,
clock tree and grid unchanged. It ends SIGNOFF FAIL on the base's own two
items, setup (-57.4 ps) and slew, and nothing of its own.

## Targets and results

Timing figures are sign-off's, on extracted parasitics with propagated clocks,
5% derates on cells and nets, 10% on the typical-only SRAM views and 30 ps of
setup uncertainty. Paths through the SRAMs, power and the static drop rest on
the typical-only SRAM models, so those figures are estimates.

| Target | Specification | `wicklow_icb` (release_2) | `wicklow_icb_eco` (release_2) |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS | **misses: -57.4 ps**, 120 of 17,732 endpoints, on the release loop (estimate, through the SRAMs) | **misses: -57.4 ps**, 130 of 17,734 endpoints, the same path |
| Hold, every corner and mode | met with 10 ps uncertainty | met, +11.7 ps at worst | met, +11.7 ps |
| Release loop, one cycle | met at 1.0 GHz | **misses: -57.4 ps** (it is the worst path) | **misses: -57.4 ps**, unchanged by the ECO |
| CSR clock | 500 MHz, synchronous | met | met |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 489 to 490 flops; shift mode met | the new flop joins chain 1 after a CSR reset flop; shift mode met |
| Clock at port registers | within 50 ps of the mean | 29.5 ps at SS, 23.1 at TT, 19.6 at FF | met, as the base (frozen tree) |
| Clock-pin slew | at most 60 ps at TT | 49.9 ps | 49.9 ps |
| Slew, capacitance, fanout | no item at any corner | **misses: 13 slew pins at SS** (worst 370 ps against 320) and 8 at TT | **misses: the same 13 and 8 pins** |
| Throughput, sustained workload | 100% | 100% | 100% with the reserve on |
| Verdict to first released flit | at most 7 cycles | 7 cycles | 7 cycles |
| SLVT share | at most 25% of cells | 2.64% (`make check-vt`) | not run on this revision |
| Outline | about 4:1 at 52% starting utilization | core 398.36 x 101.52 um (3.92:1), 53.0% at the floorplan, die 42,619 um2 against the 42,700 goal | the same outline |
| Static IR drop | at most 3% per rail | VDD 1.87%, VSS 2.01% at 153.0 mW (estimate) | VDD and VSS within 2.01% at 153.0 mW (estimate) |
| Routing, DRC, LVS | clean | clean | clean |
| Equivalence, gate-level bench | pass | pass | pass, against the patched RTL's synthesis |
| Late change | at most 300 cells added, resized or moved | | 61 added, 0 resized, 0 moved; macros, pins, tree and grid unchanged (frozen) |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL** | **SIGNOFF FAIL** |


## Project checks

The project's own checks ran in the same `make signoff` (release_2), each
with the bad input that it must fail on.

| Check | Result |
|---|---|
| Feed points equal to the grid's bumps (`make check-power-sources`) | pass |
| Floorplan, utilization and chains (`make check-floorplan`, `check-floorplan-chains`) | pass |
| Scan shift through every chain of the final netlist (`make scan-shift`) | pass after the clock-gate model was added (run again in the same checkout): 16 chains of 489 to 490 flops, 980 bits each |
| Four-state simulation after reset (`make four-state`) | pass, no control output unknown in 430 cycles |
| SLVT share (`make check-vt`) | pass, 2.64% |
| Clock latency and skew per clock (`make check-clocks`) | **fails by 1.2 ps**: `csr_clk` mean 51.2 ps before `clk`'s at FF against 50 ps; `clk` skew 83.9 ps at SS against 100 ps passes |
| Cycle-for-cycle comparison with the original RTL (`make compare-original`) | pass, 12 of 12 runs |
| Second revision's bench (`make eco-bench`) | pass, 21 of 21 runs |
| Hand-off views and their Liberty read-back (`make handoff`, `make check-liberty`) | both revisions: 11 views each (GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, SDC of both modes); every Liberty model within 0.9 ps of the block on 32 paths a corner (run again after the ECO, in the same checkout); the scaled arc of the bad model caught |

## Closed and open

The closure work after signoff_1 is tabled by class in the design review
(Closure after signoff_1), with the runs that cover each class.

Closed in release_2: the clock distribution (port window 29.5 ps, `clk`
skew 83.9 ps at SS against 100 ps), the test clock of the CSR flops (shift
hold met), hold in both modes at every corner, the output budgets, the
static drop (the grid derived again from the measured power), and the
routing, DRC and LVS of the post-route round.

Open, each listed in `signoff/pending` with its figure:

- Setup at SS, -57.4 ps in release 1.0. Six attempts reached sign-off
  (signoff_1 -174 ps, release_1 -81.2 ps, release_2 -57.4 ps, release_5
  -268.2 ps, closure_7 -94.3 ps, release_6 -51.4 ps), each with a different
  fix, and others stopped before it, so the target stays open. The best
  figure, release_6's -51.4 ps on 380 endpoints, is again the release
  loop's wire from bank 3's next-pointer SRAM (198 ps over 48.7 fF). The worst path is
  the release loop from one bank's next-pointer SRAM to another's. With the
  5% derates on about 470 ps of clock insertion, the capturing SRAM's clock
  arrives 67 ps before the launching one's (25.7 ps given back as common
  path), and three hold buffers of 86 ps stand ahead of `addr_in`. The
  post-route round could not see this while it worked: its estimate for
  the nets it changed was 51 ps kinder than the routed result (the cause is
  below, closure_7). A fourth attempt,
  closure_2 (`runs/closure_2.rst`, commit 5874044 on the branch `closure`),
  put the twenty bank SRAMs on one clock branch with its delay on the shared
  path: -0.1 ps on the loop at global route, and on the flow's extraction of
  the routed database -37.8 ps on 22 endpoints (0.36 ns), the loop -4.2 ps,
  against -44.9 ps on 103 (1.52 ns) and -32.9 ps in release_2. The SRAMs
  then share only the root with the registers that feed them, and with their
  50 ps hold time the post-route round inserted 6,996 hold buffers along the
  macro edges, where its route stalled at 2,746 violations. A fifth,
  closure_3 (`runs/closure_3.rst`, 26305fd on `closure`), sets that branch
  30 ps ahead of the leaves: on the routed database -28.2 ps on 32 endpoints
  (0.30 ns), the loop -16.6 ps, 188 hold endpoints below 0 (release_2: 297)
  and 3,340 hold buffers in the post-route round. Its post-route route from
  the guides then held at 2,227 violations, as closure_2's did, and was
  stopped. Three further attempts worked on that round from closure_3's
  routed database. closure_4 (`runs/closure_4.rst`) let hold repair take
  the kit's hold buffers: 2,646 for the same 2,566 endpoints, and the route
  held at 1,373 violations. closure_5 (`runs/closure_5.rst`) kept the wires
  that the round did not change, and held at 1,856. Reading the endpoints
  showed the cause: the round repaired hold to 15 ps where the tree stage
  had stopped at 10, so 1,652 scan inputs each took a buffer. closure_6
  (`runs/closure_6.rst`, 369bcba) repairs to 10 ps: 605 hold buffers for
  527 endpoints, and a route of the 1,555 changed nets that held at 2
  violations from iteration 44 to 52 and was stopped. None of closure_2 to
  closure_6 has a sign-off figure. closure_7 (`runs/closure_7.rst`) found
  why the post-route round's estimate was kinder than its routed result:
  with the extraction read and nothing estimated, every net that the round
  made or changed was timed with no wire (`EST-0027`), so its hold buffers
  and repeaters went onto long wires unseen. Since 286e642 the round
  estimates those nets from their placement and leaves setup alone (its
  setup repair with buffering routed to -175.7 ps). On release_5's detailed
  route the round then signed off at -94.3 ps on 364 endpoints, against
  release_5's -268.2 ps on 433, with hold met in both modes and setup at TT
  met; the flow's own timer had read -94.9 ps. What is left is the
  detailed route's own -91.0 ps, on the release loop's wires: 174 ps from
  bank 3's next-pointer SRAM to the first gate of the loop and 161 ps back.
- Slew, 13 pins at SS and 8 at TT, worst 370 ps against 320 ps. Read in
  closure_7 (`runs/closure_7.rst`): each pin is the load of a two-pin net
  of 45 to 82 um in the middle of the die, driven by a `BUFx10` to
  `BUFx12f`, that the post-route round's repair_design fixed on its estimate
  and that the route left over the limit. A 20% slew margin in that repair,
  the third attempt, still left 15 pins over on the flow's extraction. These
  nets need upper layers by rule, which they were not given.
- The `csr_clk` mean arrival is 51.2 ps before `clk`'s at FF, 1.2 ps over
  the block's own 50 ps bound (`make check-clocks`; release_6: 54.3 ps).
- Hold in the flow as it now stands: release_6 missed by 0.97 ps and
  0.76 ps at FF on one endpoint a mode. When the functional round changes
  more than 2,000 nets, every signal net is routed again after the round
  has repaired hold on its estimate, and nothing repairs hold after that
  route. release_2 and closure_7 met hold.
- Two mutants survive, each with its reading on the verification page
  (Wicklow-ICB verification, Mutants).
- The long nets named in the review (the 256-bit read mux, ingress to
  egress, the bank select) were not given upper layers or repeaters by rule
  (runs/calibration.rst).
- The second revision carries the base's open items. The slot reserve itself
  has not been approved by the customer (Wicklow-ICB ports and registers,
  Second revision).

The run records are in `runs/`, with one table of all runs in `runs/runs.csv`
and the closure runs in `runs/closure.csv`. The original RTL for
cycle-exact comparisons is commit bf88c46 (`runs/original_commit`).

## Using the repository

The tools are the ones installed on the project's machines: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout, rumur, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and is required. `build/`
holds every result and is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: the reference model's tests, sign-off's design, bench, coverage and mutant checks, the flow through placement with its constraint, floorplan and chain checks, and the early sign-off on the placed database |
| `make signoff` | Both revisions from the RTL to GDS, the sign-off command on each (`build/signoff/run.log`, `run_eco.log`), the hand-off views, then the project's own checks with their bad inputs (about 3.5 hours on 8 cores) |
| `make routed-timing ROUTED_ODB=... ROUTED_SPEF=...` | Setup, hold counts and the release loop's slack on a routed database and a post-route round's extraction, for the run records |
| `make bench` | The testbench, every run, with the project's own macro and cell models |
| `make eco-bench` | The second revision's bench on the patched RTL (reserve runs) and the base runs |
| `make model` | The Murphi protocol models (outside CI, about six minutes) |
| `make flow-gds` | Synthesis through the routed, filled database of the first revision and its GDS |
| `make flow-eco-revision` | The ECO on the first revision's routed database, to GDS |
| `make handoff` | Hand-off views of both revisions in `build/handoff/`: GDS, LEF abstract, netlist, SPEF and Liberty for SS, TT and FF, SDC of each mode |
| `make check-liberty` | Each Liberty model read back into OpenSTA and timed on port paths against the block's own timing at that corner |
| `make compare-original` | The full testbench on the original and the current RTL side by side, comparing every output in every cycle |
| `make four-state` | Icarus simulation of the synthesized netlist from both resets, failing on any unknown control output |
| `make scan-shift` | The chains of the final netlist traced and flushed in simulation |
| `make check-vt`, `make check-clocks` | SLVT share, and clock latency and skew per clock at each corner, on the final database |

Each of the project's own checks has a target with a `-bad` suffix that shows
it failing on a bad input.

## Documents

- Wicklow-ICB ports and registers (`doc/interface.rst`): the specification to verify from, with the second revision's difference
- Wicklow-ICB plan (`doc/plan.rst`): floorplan, clocking, power grid and the derived sizes
- Wicklow-ICB integration notes (`doc/integration.rst`): what chip integration must provide and the views it gets
- Wicklow-ICB design review (`doc/design_review.rst`): the review findings with their fixes and tests, the closure classes and the late change's review
- The protocol models (`doc/protocol_model.rst`): what the Murphi models check and found
- Wicklow-ICB verification (`doc/verification.rst`): the testbench runs, mutants and cover points
