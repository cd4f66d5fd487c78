# Wicklow-ICB

Wicklow-ICB is the PCIe IDE receive containment buffer of one x8 root port. It
holds decrypted TLPs from the IDE decrypt engine in a 32 KB buffer until the tag
check of their MAC group has passed, then releases them to the root complex
fabric in stream order. A failed check is contained: the group's requests are
dropped, its completions go out poisoned, everything behind it on the stream
is purged the same way, and the stream stays Insecure until software re-keys
it. The block is one flat level, `wicklow_icb`, in ASAP7 at 1.0 GHz, with about
48,000 standard cells and 22 SRAM macros.

![Routed design](doc/layout_routed.png)

The block is **not signed off**. The full-size design is routed with no
router violation and streamed to GDS, and the whole sign-off run has been made
in both modes at the slow, typical and fast corners (run signoff_1, commit
0b412b5). It ends SIGNOFF FAIL: setup misses the period by 174 ps at
the slow corner, hold misses in both modes, the port registers spread beyond
the clock window, and the static drop is over 3% with the real bump map. Every
miss is listed in `signoff/pending`. The RTL is frozen at 1bd6a24.

## Targets and results

Timing figures are sign-off's, on extracted parasitics with propagated clocks,
5% derates on cells and nets, 10% on the typical-only SRAM views (so paths
through the SRAMs are estimates) and 30 ps of setup uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS | WNS -174 ps, 851 of 17,286 endpoints | signoff_1 |
| Hold, also at FF | met with 10 ps uncertainty | func: -49 ps at FF, 1,154 endpoints; shift: -505 ps at SS on scan inputs of CSR flops | signoff_1 |
| Release loop, one cycle | met at 1.0 GHz | +17.7 ps placed, -85.1 ps at global route | place_6, groute_3 |
| CSR clock | 500 MHz, synchronous to the core clock | met | signoff_1 |
| Scan | 16 balanced chains, 100 MHz shift | 16 chains of 489 to 490 flops; shift timing fails hold (above) | cts_2, signoff_1 |
| Clock at port registers | within 50 ps of the mean | 120 ps at SS, 107 ps at TT, 102 ps at FF | signoff_1 |
| Clock-pin slew | at most 60 ps at TT | met | signoff_1 |
| Throughput, sustained workload | 100% | 100.00% | signoff_1 bench |
| Verdict to first released flit | at most 7 cycles | 7 cycles | signoff_1 bench |
| SLVT share | at most 25% of cells | 2.52% | `make check-vt`, 0b412b5 |
| Outline | about 4:1 at 52% | 4:1 at 52% (floorplan check) | CI |
| Static IR drop | at most 3% per rail | VDD 7.53%, VSS 4.96% at 147.6 mW | signoff_1 |
| Size | about 48,000 cells | 48,823 cells at synthesis | signoff_1 |
| Routing, DRC, LVS | clean | no router violation; routing, DRC and LVS checks pass | droute_2, signoff_1 |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | signoff_1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | signoff_1 |

The project's own checks ran after the command in the same `make signoff`
(0b412b5), each with the bad input that it must fail on:

| Check | Result |
|---|---|
| Scan shift through every chain of the final netlist (`make scan-shift`) | pass, 16 chains of 489 to 490 flops, 980 bits each |
| Four-state simulation after reset (`make four-state`) | pass, no control output unknown in 430 cycles |
| SLVT share (`make check-vt`) | pass, 2.52% |
| Clock latency and skew per clock (`make check-clocks`) | fails: `clk` skew 253.2 ps at slow, 205.7 ps at typical and 195.7 ps at fast against the 100 ps bound, and the `csr_clk` mean 70 to 76 ps before `clk`'s against 50 ps, on sign-off's extracted parasitics (run after signoff_1) |
| Floorplan, utilization and chains (`make check-floorplan`, `check-floorplan-chains`) | pass |
| Cycle-for-cycle comparison with the original RTL (`make compare-original`) | pass, 12 of 12 runs |
| Feed points equal to the grid's bumps (`make check-power-sources`) | pass |

The chain check's bad input failed to build in that run, because the script
that cuts a chain did not follow a flop output split over several repair
buffers. It was mended and then seen to catch the cut chain.

The run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The original RTL for cycle-exact comparisons is commit bf88c46
(`runs/original_commit`, run record original_1).

## Using the repository

The tools are the ones installed on the project's machines: Verilator, Icarus
Verilog, Yosys with `read_slang`, OpenROAD, KLayout, rumur, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and is required. `build/`
holds every result and is not committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: the reference model's tests, sign-off's design, bench, coverage and mutant checks, the flow through placement with its constraint, floorplan and chain checks, and the early sign-off on the placed database |
| `make signoff` | Every result from the RTL to GDS, the whole sign-off run, then the project's own checks with their bad inputs (about 2.5 hours on 8 cores) |
| `make bench` | The testbench, every run, with the project's own macro and cell models |
| `make model` | The Murphi protocol models (outside CI, about six minutes) |
| `make -f flow/flow.mk flow-gds` | Synthesis through the routed, filled database and its GDS |
| `make -f flow/flow.mk flow-handoff` | The hand-off views in `build/flow/handoff`: GDS, LEF abstract, netlist, SPEF, a Liberty model for each corner and the SDC of each mode |
| `make compare-original` | The full testbench on the original and the current RTL side by side, comparing every output in every cycle |
| `make four-state` | Icarus simulation of the synthesized netlist from both resets, failing on any unknown control output |
| `make scan-shift` | The chains of the final netlist traced and flushed in simulation |
| `make check-vt`, `make check-clocks` | SLVT share, and clock latency and skew per clock at each corner, on the final database |

Each of the project's own checks has a target with a `-bad` suffix that shows
it failing on a bad input.

## Open items

The sign-off misses are in `signoff/pending`, each with its figure. In short:

- Setup at SS is 174 ps short after routing. Global-route and extracted
  parasitics are about 200 ps less kind than the placement estimate that
  placement and tree repair worked from, and the clock-gate enables lose their
  gated branch's latency (groute_3).
- Hold is not repaired after global route: the repair on global-route
  parasitics did not finish, and on the routed database it stopped on mixed
  parasitics (groute_3, eco_1). In the shift mode, scan inputs of CSR flops
  miss by up to 505 ps.
- The port registers spread over 120 ps at SS against 50 ps (cts_3).
- The static drop with sign-off's feed points at the assumed bumps is 7.5% on
  VDD and 5.0% on VSS at 147.6 mW, against 3% (the estimate before placement
  was 1.8% at 83 mW, ir_1).
- Five mutants survive, and the bench does not count whether the rare
  internal cases are reached (verification page).
- The room for the late change is not yet measured on the final database.

## Documents

- Wicklow-ICB ports and registers (`doc/interface.rst`): the specification to verify from
- Wicklow-ICB plan (`doc/plan.rst`): floorplan, clocking and the derived sizes
- Wicklow-ICB integration notes (`doc/integration.rst`): what chip integration must provide
- Wicklow-ICB design review (`doc/design_review.rst`): the review findings with their fixes and tests
- The protocol models (`doc/protocol_model.rst`): what the Murphi models check and found
- Wicklow-ICB verification (`doc/verification.rst`): the testbench runs and what they check
