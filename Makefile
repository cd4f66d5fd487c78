# Wicklow-ICB build: bench, models, flow stages and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/wicklow_icb.toml
SIGNOFF_CORES ?= 8
# each of the three revisions' runs, which go side by side
REVISION_CORES ?= 5

.PHONY: all bench model signoff-ci signoff-early signoff signoff-checks
all: bench

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/power.mk
include eco/eco.mk
include eco/metal.mk
include eco/metal_bench.mk
include eco/bench.mk
include eco/flow_eco.mk

# sign-off groups run on every landing
signoff-ci:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# CI's flow: through global placement with its checks, then the chains on
# the placed database
.PHONY: ci-flow
check-floorplan-chains check-floorplan-chains-bad: flow-place
ci-flow: ci-place check-floorplan-chains check-floorplan-chains-bad

# The three revisions to GDS, the sign-off command on each, the hand-off
# views, then the project's own checks, each with the bad input it must fail
# on. The metal-fix revision is rewired on the base's final database and the
# late-change revision is an ECO on the metal-fix revision's routed database.
# Everything runs however the commands end, and the target fails if any
# revision or any check did.
SIGNOFF_DIR := build/signoff/$(DESIGN_TOP)
METAL_CONFIG := signoff/$(DESIGN_TOP)_metal.toml
METAL_SIGNOFF_DIR := build/signoff/$(DESIGN_TOP)_metal
ECO_CONFIG := signoff/$(DESIGN_TOP)_eco.toml
ECO_SIGNOFF_DIR := build/signoff/$(DESIGN_TOP)_eco
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-power-sources check-floorplan check-floorplan-chains check-floorplan-chains-bad check-spares check-spares-bad check-spares-metal \
  scan-shift scan-shift-bad four-state four-state-bad check-vt check-vt-bad check-clocks check-clocks-bad \
  compare-original compare-original-bad eco-rtl-bad eco-tb-bad eco-bench metal-bench metal-bench-bad metal-timing \
  handoff check-liberty check-liberty-bad power-breakdown power-breakdown-bad idle-power hold-buffers
REVISION_LOGS := build/signoff/run.log build/signoff/run_metal.log build/signoff/run_eco.log

# The metal-fix and late-change revisions are built one after the other, and
# the three sign-off runs then go side by side. With the late change's route
# beside two sign-off runs the machine ran out of memory (release_11). The
# project's checks follow, since check-clocks and metal-timing
# read their extracted parasitics.
signoff: flow-gds flow-pictures
	@mkdir -p build/signoff
	@for log in $(REVISION_LOGS); do echo "signoff: the revision was not built" > $$log; done
	-$(MAKE) --no-print-directory flow-metal
	-test -s $(METAL_FIX_DIR)/$(DESIGN_TOP).gds && $(MAKE) --no-print-directory flow-eco-revision eco-tb
	-$(MAKE) --no-print-directory -j3 signoff-base signoff-metal signoff-eco
	@$(MAKE) --no-print-directory signoff-checks
	@tail -1 build/signoff/run.log | grep -q '^SIGNOFF PASS' || { echo "signoff: the base revision did not pass"; exit 1; }
	@tail -1 build/signoff/run_metal.log | grep -q '^SIGNOFF PASS' || { echo "signoff: the metal-fix revision did not pass"; exit 1; }
	@tail -1 build/signoff/run_eco.log | grep -q '^SIGNOFF PASS' || { echo "signoff: the late-change revision did not pass"; exit 1; }

# the base revision's sign-off run alone
.PHONY: signoff-base signoff-metal signoff-eco
signoff-base:
	@mkdir -p build/signoff
	-signoff run $(CONFIG) -j $(REVISION_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) 2>&1 | tee build/signoff/run.log

# the metal-fix revision, on the base's final database
signoff-metal:
	@mkdir -p build/signoff
	@echo "signoff-metal: the revision was not built" > build/signoff/run_metal.log
	@test -s $(METAL_FIX_DIR)/$(DESIGN_TOP).gds || { echo "signoff-metal: FAILED, flow-metal did not build the revision"; exit 1; }
	-signoff run $(METAL_CONFIG) -j $(REVISION_CORES) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_DIR) 2>&1 | tee build/signoff/run_metal.log

# the late-change revision, on the metal-fix revision's routed database
signoff-eco:
	@mkdir -p build/signoff
	@echo "signoff-eco: the revision was not built" > build/signoff/run_eco.log
	@test -s $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds || { echo "signoff-eco: FAILED, flow-eco-revision did not build the revision"; exit 1; }
	-signoff run $(ECO_CONFIG) -j $(REVISION_CORES) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR) 2>&1 | tee build/signoff/run_eco.log

signoff-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: all passed"

# free area around the credit logic, for the late change
ROOM_ODB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
.PHONY: eco-room
eco-room:
	ROOM_ODB=$(ROOM_ODB) ROOM_MARGIN_UM=5 $(OPENROAD) scripts/eco_room.tcl | grep '^eco_room'

# constraints and taps on the database that CI placed
EARLY_ODB ?= $(GLOBAL_DIR)/$(DESIGN_TOP).odb
signoff-early: flow-global
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_ODB) --out build/signoff/early

# full testbench on the original and the current RTL, every output every
# cycle, eg_hdr on valid flits
.PHONY: compare-original
compare-original:
	python3 scripts/compare_original.py

# the comparison must fail on a planted difference
.PHONY: compare-original-bad
compare-original-bad:
	@if python3 scripts/compare_original.py --plant > build/compare/plant.log 2>&1; then \
	  echo "compare-original-bad: FAILED, a planted difference passed"; exit 1; \
	fi
	@grep -q "COMPARE scan_out differs" build/compare/plant.log || \
	  { echo "compare-original-bad: FAILED, the run failed for another reason"; exit 1; }
	@if python3 scripts/compare_original.py --plant-header > build/compare/plant_header.log 2>&1; then \
	  echo "compare-original-bad: FAILED, a planted header difference passed"; exit 1; \
	fi
	@grep -q "COMPARE eg_hdr differs" build/compare/plant_header.log || \
	  { echo "compare-original-bad: FAILED, the header run failed for another reason"; exit 1; }
	@echo "compare-original-bad: both planted differences were caught"

# four-state simulation of the synthesized netlist: no control output unknown after reset
FOUR_STATE_DIR := build/four_state

.PHONY: four-state four-state-bad
four-state: flow-synth
	@mkdir -p $(FOUR_STATE_DIR)
	@for file in $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_*.lib; do \
	  echo "read_liberty -ignore_miss_func -overwrite $$file"; \
	done > $(FOUR_STATE_DIR)/libs.ys
	yosys -q -s tests/four_state/netlist_sim.ys > $(FOUR_STATE_DIR)/yosys.log 2>&1
	iverilog -g2012 -gno-assertions -o $(FOUR_STATE_DIR)/sim.vvp -s four_state_tb \
	  tests/four_state/four_state_tb.sv $(BENCH_MODELS) $(FOUR_STATE_DIR)/netlist_sim.v
	vvp -n $(FOUR_STATE_DIR)/sim.vvp > $(FOUR_STATE_DIR)/run.log
	@grep -v '^\S*: \$$finish' $(FOUR_STATE_DIR)/run.log | tail -3
	@tail -2 $(FOUR_STATE_DIR)/run.log | grep -q '^FOUR-STATE PASS'

# the check must fail when the CSR reset is never given
four-state-bad: four-state
	vvp -n $(FOUR_STATE_DIR)/sim.vvp +no_csr_reset > $(FOUR_STATE_DIR)/bad.log
	@if grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/bad.log; then \
	  echo "four-state-bad: FAILED, unknown outputs went unreported"; exit 1; \
	fi
	@grep -q 'control output unknown' $(FOUR_STATE_DIR)/bad.log && echo "four-state-bad: the unknown outputs were caught"
