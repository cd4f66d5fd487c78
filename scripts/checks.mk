# Checks of the stitched netlist and the final database, each with a bad input that must fail

CHECKS_DIR := build/checks
CHECK_OPENROAD := timeout 3600 openroad -no_init -exit -threads 4
OPENROAD_BANNER := ^(OpenROAD|Features|This program|Components|\[INFO)

# The bad-input targets run a check again with other inputs, and must see it fail.
CHECKS_MAKE := $(MAKE) --no-print-directory -f flow/flow.mk -f scripts/checks.mk

.PHONY: scan-shift scan-shift-bad check-vt check-vt-bad check-clocks check-clocks-bad check-floorplan-chains check-floorplan-chains-bad

# scan shift
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN_TOP).v
SCAN_CHAIN_LIST ?= $(RESTITCH_DIR)/chains.txt
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_BAD_DIR := $(CHECKS_DIR)/scan_shift_bad

# Trace, netlist for simulation, Verilator build and run, in directory $(1) on
# netlist $(2) and chain list $(3). The simulation runs even when the trace
# fails, so that a bad run shows what the broken chain does to the data.
define scan_shift
	@mkdir -p $(1)
	@for file in $(2) $(3); do \
	  test -s $$file || { echo "SCAN-SHIFT FAIL: $$file is missing"; exit 1; }; \
	done
	@python3 scripts/scan_chains.py $(2) $(3) --chains $(SCAN_CHAINS) --header $(1)/chains.svh > $(1)/trace.log 2>&1; echo $$? > $(1)/trace.rc
	@grep -E 'SCAN-TRACE|scan chains:' $(1)/trace.log || tail -5 $(1)/trace.log
	@test -s $(1)/chains.svh || { echo "SCAN-SHIFT FAIL: the chain list could not be read"; exit 1; }
	@for file in $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_*.lib $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_*.lib; do \
	  echo "read_liberty -ignore_miss_func -overwrite $$file"; \
	done > $(1)/libs.ys
	@timeout 1800 yosys -q -l $(1)/yosys.log -p "script $(1)/libs.ys; \
	  read_verilog -lib -overwrite tests/scan_shift/cells.v; read_verilog -sv -lib tb/models/fakeram_models.sv; \
	  read_verilog $(2); hierarchy -check -top $(DESIGN_TOP); proc; flatten -noscopeinfo; opt_clean; \
	  write_verilog -noattr $(1)/netlist_sim.v" > /dev/null 2>&1 || \
	  { tail -5 $(1)/yosys.log; echo "SCAN-SHIFT FAIL: yosys could not build the simulation netlist"; exit 1; }
	@timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
	  -Mdir $(1)/obj -I$(1) tests/scan_shift/scan_shift_tb.sv tests/scan_shift/cells.v tb/models/fakeram_models.sv \
	  $(1)/netlist_sim.v > $(1)/verilator.log 2>&1 || \
	  { tail -20 $(1)/verilator.log; echo "SCAN-SHIFT FAIL: Verilator could not build the testbench"; exit 1; }
	@timeout 600 $(1)/obj/Vscan_shift_tb > $(1)/run.log 2>&1; echo $$? > $(1)/run.rc
	@grep '^SCAN-SHIFT' $(1)/run.log || tail -5 $(1)/run.log
	@if [ "$$(cat $(1)/trace.rc)" != 0 ]; then echo "SCAN-SHIFT FAIL: the chains traced in $(2) differ from $(3)"; exit 1; fi
	@test "$$(cat $(1)/run.rc)" = 0 && tail -5 $(1)/run.log | grep -q '^SCAN-SHIFT PASS'
endef

scan-shift: flow-libs
	$(call scan_shift,$(SCAN_SHIFT_DIR),$(SCAN_NETLIST),$(SCAN_CHAIN_LIST))

# Chains 3 and 4 are crossed at their 100th flop. Both keep their lengths, so
# only the per-chain marker and the trace can tell.
scan-shift-bad: flow-libs
	@mkdir -p $(SCAN_SHIFT_BAD_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) --swap 3 4 100 $(SCAN_SHIFT_BAD_DIR)/$(DESIGN_TOP).v
	@if $(CHECKS_MAKE) scan-shift \
	    SCAN_NETLIST=$(SCAN_SHIFT_BAD_DIR)/$(DESIGN_TOP).v SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	    SCAN_SHIFT_DIR=$(SCAN_SHIFT_BAD_DIR)/run > $(SCAN_SHIFT_BAD_DIR)/check.log 2>&1; then \
	  echo "scan-shift-bad: FAILED, crossed chains passed"; exit 1; \
	fi
	@grep -E 'SCAN-(TRACE|SHIFT) FAIL' $(SCAN_SHIFT_BAD_DIR)/check.log | head -8
	@grep -q 'SCAN-TRACE FAIL: chain 3: ends at scan_out\[4\]' $(SCAN_SHIFT_BAD_DIR)/check.log && \
	  grep -q 'SCAN-SHIFT FAIL: chain 3 bit' $(SCAN_SHIFT_BAD_DIR)/check.log || \
	  { echo "scan-shift-bad: FAILED, the check failed for another reason"; tail -20 $(SCAN_SHIFT_BAD_DIR)/check.log; exit 1; }
	@echo "scan-shift-bad: the crossed chains were caught by the trace and by the shifted data"

# threshold voltage mix
VT_ODB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
VT_DIR := $(CHECKS_DIR)/vt

check-vt:
	@mkdir -p $(VT_DIR)
	@VT_ODB=$(VT_ODB) $(CHECK_OPENROAD) scripts/check_vt.tcl > $(VT_DIR)/check_vt.log 2>&1; \
	  status=$$?; grep -Ev '$(OPENROAD_BANNER)' $(VT_DIR)/check_vt.log; \
	  tail -1 $(VT_DIR)/check_vt.log | grep -q '^CHECK-VT' || { echo "CHECK-VT FAIL: the check did not finish"; exit 1; }; \
	  test $$status = 0 && tail -1 $(VT_DIR)/check_vt.log | grep -q '^CHECK-VT PASS'

# A third of the LVT logic cells are swapped for SLVT in a copy of the database.
check-vt-bad:
	@mkdir -p $(VT_DIR)
	@test -s $(VT_ODB) || { echo "check-vt-bad: FAILED, no database $(VT_ODB)"; exit 1; }
	VT_ODB=$(VT_ODB) BAD_ODB=$(VT_DIR)/slvt_over_limit.odb $(CHECK_OPENROAD) tests/cases/slvt_over_limit.tcl > $(VT_DIR)/slvt_over_limit.log 2>&1
	@if VT_ODB=$(VT_DIR)/slvt_over_limit.odb $(CHECK_OPENROAD) scripts/check_vt.tcl > $(VT_DIR)/check_vt_bad.log 2>&1; then \
	  echo "check-vt-bad: FAILED, the check passed a database over the SLVT limit"; exit 1; \
	fi
	@grep -Ev '$(OPENROAD_BANNER)' $(VT_DIR)/check_vt_bad.log
	@grep -q 'CHECK-VT FAIL: SLVT is .* over' $(VT_DIR)/check_vt_bad.log || \
	  { echo "check-vt-bad: FAILED, the check failed for another reason"; exit 1; }
	@echo "check-vt-bad: the SLVT share over the limit was caught"

# clock latency and skew
# The documents bound no skew over all sinks. Twice the 50 ps that a port
# register may lie from the mean arrival is taken for the registers, and the
# CSR clock's mean is held within those 50 ps of the core clock's. Each SRAM
# clock pin is held within half that skew of its own target.
CLOCKS_ODB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
# Sign-off's extracted parasitics, one file a corner, serve when they are
# there; %CORNER% stands for SS, TT or FF.
SIGNOFF_SPEF := build/signoff/$(DESIGN_TOP)/parasitics/%CORNER%.spef
CLOCKS_SPEF ?= $(if $(wildcard build/signoff/$(DESIGN_TOP)/parasitics/SS.spef),$(SIGNOFF_SPEF),$(firstword $(wildcard $(dir $(CLOCKS_ODB))*.spef)))
CLOCKS_IDEAL_ODB ?= $(PLACED_ODB)
CLOCK_SKEW_LIMIT_PS ?= 100
CSR_OFFSET_LIMIT_PS ?= 50
CLOCK_FANOUT_LIMIT ?= 64
MACRO_OFFSET_PS ?= 0
MACRO_WINDOW_PS ?= 50
CLOCKS_DIR := $(CHECKS_DIR)/clocks

# The report's own lines for each SRAM are kept out of the log.
define check_clocks
	@mkdir -p $(1)
	@echo "bounds: skew over the register clock pins at most $(CLOCK_SKEW_LIMIT_PS) ps for each clock, csr_clk mean arrival within $(CSR_OFFSET_LIMIT_PS) ps of the clk registers' mean"
	@echo "bounds: every SRAM clock pin within $(MACRO_WINDOW_PS) ps of its target, the clk registers' mean arrival less $(MACRO_OFFSET_PS) ps"
	@echo "bounds: the SRAMs are left out of the skew because each is clocked through a gate of its own and the tree stage balances it to that target, so an offset planned for them would otherwise count as skew"
	@echo "bounds: Wicklow-ICB plan (Clocks and scan) and Wicklow-ICB integration notes (Clocks) hold the port registers within 50 ps of the clk mean arrival"
	@echo "bounds: neither document bounds the skew over all sinks, so twice 50 ps is the default, and the SRAM window is half of it to hold the SRAMs as tightly as before when there is no offset"
	@echo "bounds: neither bounds the insertion delay, which is reported only"
	@status=0; for corner in slow typical fast; do \
	  rm -f $(1)/$$corner.rpt; \
	  case $$corner in slow) suffix=SS ;; typical) suffix=TT ;; fast) suffix=FF ;; esac; \
	  FLOW_CORNERS=$$corner THREADS=4 CLOCKS_ODB=$(2) CLOCKS_SPEF=$$(echo "$(3)" | sed "s/%CORNER%/$$suffix/") CLOCKS_REPORT=$(1)/$$corner.rpt \
	    CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CSR_OFFSET_LIMIT_PS=$(CSR_OFFSET_LIMIT_PS) CLOCK_FANOUT_LIMIT=$(CLOCK_FANOUT_LIMIT) \
	    MACRO_OFFSET_PS=$(MACRO_OFFSET_PS) MACRO_WINDOW_PS=$(MACRO_WINDOW_PS) \
	    $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(1)/$$corner.log 2>&1 || status=1; \
	  if [ -s $(1)/$$corner.rpt ]; then grep -v -E '^[a-z]+ +[a-z_]+ +SRAM ' $(1)/$$corner.rpt; \
	  else grep -E 'CHECK-CLOCKS|Error' $(1)/$$corner.log || tail -3 $(1)/$$corner.log; fi; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK-CLOCKS PASS: clk and csr_clk within the bounds at slow, typical and fast"; \
	else echo "CHECK-CLOCKS FAIL: see $(1)"; exit 1; fi
endef

check-clocks:
	$(call check_clocks,$(CLOCKS_DIR),$(CLOCKS_ODB),$(CLOCKS_SPEF))

# The check must fail on the placed database, whose clocks are ideal; on the
# final one with the skew bound set below what it measures; on the final one
# with a buffer chain in front of one SRAM's clock pin; and on the final one
# with two SRAMs on one clock gate. The last two are timed on estimated
# parasitics, because sign-off's no longer match them, with the register
# bound lifted, since the estimate read release_13's register skew at
# 100.1 ps where sign-off's extraction read 81.1 ps. The off-target one must
# fail on that SRAM alone; the shared gate must be reported for the SRAM
# that was moved onto it.
check-clocks-bad:
	@mkdir -p $(CLOCKS_DIR)
	@if $(CHECKS_MAKE) check-clocks \
	    CLOCKS_ODB=$(CLOCKS_IDEAL_ODB) CLOCKS_SPEF= CLOCKS_DIR=$(CLOCKS_DIR)/ideal > $(CLOCKS_DIR)/ideal.log 2>&1; then \
	  echo "check-clocks-bad: FAILED, ideal clocks passed"; exit 1; \
	fi
	@grep 'CHECK-CLOCKS FAIL' $(CLOCKS_DIR)/ideal.log
	@grep -q 'CHECK-CLOCKS FAIL: slow: no clock tree is built for clk' $(CLOCKS_DIR)/ideal.log || \
	  { echo "check-clocks-bad: FAILED, the ideal clocks failed for another reason"; exit 1; }
	@if $(CHECKS_MAKE) check-clocks \
	    CLOCK_SKEW_LIMIT_PS=1 CLOCKS_DIR=$(CLOCKS_DIR)/tight > $(CLOCKS_DIR)/tight.log 2>&1; then \
	  echo "check-clocks-bad: FAILED, a 1 ps skew bound passed"; exit 1; \
	fi
	@grep 'CHECK-CLOCKS FAIL' $(CLOCKS_DIR)/tight.log
	@grep -q 'CHECK-CLOCKS FAIL: slow: clk register skew .* over 1 ps' $(CLOCKS_DIR)/tight.log || \
	  { echo "check-clocks-bad: FAILED, the 1 ps bound failed for another reason"; exit 1; }
	@CHECK_ODB=$(CLOCKS_ODB) BAD_ODB=$(CLOCKS_DIR)/macro_pin_off_target.odb \
	  $(CHECK_OPENROAD) tests/cases/macro_pin_off_target.tcl > $(CLOCKS_DIR)/macro_pin_off_target.log 2>&1 || \
	  { tail -5 $(CLOCKS_DIR)/macro_pin_off_target.log; echo "check-clocks-bad: FAILED, no database with an SRAM off its target"; exit 1; }
	@if $(CHECKS_MAKE) check-clocks CLOCK_SKEW_LIMIT_PS=1000 \
	    CLOCKS_ODB=$(CLOCKS_DIR)/macro_pin_off_target.odb CLOCKS_SPEF= CLOCKS_DIR=$(CLOCKS_DIR)/off_target > $(CLOCKS_DIR)/off_target.log 2>&1; then \
	  echo "check-clocks-bad: FAILED, an SRAM clock pin off its target passed"; exit 1; \
	fi
	@grep 'CHECK-CLOCKS FAIL' $(CLOCKS_DIR)/off_target.log
	@macro=$$(sed -n 's|^macro_pin_off_target: .* in front of \(.*\)/clk$$|\1|p' $(CLOCKS_DIR)/macro_pin_off_target.log); \
	  [ -n "$$macro" ] && grep -q -F "CHECK-CLOCKS FAIL: slow: SRAM $$macro clock pin at " $(CLOCKS_DIR)/off_target.log && \
	  ! grep 'CHECK-CLOCKS FAIL: [a-z]*: ' $(CLOCKS_DIR)/off_target.log | grep -q -v -F ": SRAM $$macro clock pin at " || \
	  { echo "check-clocks-bad: FAILED, the SRAM off its target failed for another reason"; exit 1; }
	@CHECK_ODB=$(CLOCKS_ODB) BAD_ODB=$(CLOCKS_DIR)/macro_gate_shared.odb \
	  $(CHECK_OPENROAD) tests/cases/macro_gate_shared.tcl > $(CLOCKS_DIR)/macro_gate_shared.log 2>&1 || \
	  { tail -5 $(CLOCKS_DIR)/macro_gate_shared.log; echo "check-clocks-bad: FAILED, no database with two SRAMs on one gate"; exit 1; }
	@if $(CHECKS_MAKE) check-clocks CLOCK_SKEW_LIMIT_PS=1000 \
	    CLOCKS_ODB=$(CLOCKS_DIR)/macro_gate_shared.odb CLOCKS_SPEF= CLOCKS_DIR=$(CLOCKS_DIR)/gate_shared > $(CLOCKS_DIR)/gate_shared.log 2>&1; then \
	  echo "check-clocks-bad: FAILED, two SRAMs on one clock gate passed"; exit 1; \
	fi
	@grep 'CHECK-CLOCKS FAIL' $(CLOCKS_DIR)/gate_shared.log
	@macro=$$(sed -n 's|^macro_gate_shared: \(.*\)/clk moved onto .*$$|\1|p' $(CLOCKS_DIR)/macro_gate_shared.log); \
	  [ -n "$$macro" ] && grep -q -F "CHECK-CLOCKS FAIL: slow: SRAM $$macro shares its clock gate " $(CLOCKS_DIR)/gate_shared.log || \
	  { echo "check-clocks-bad: FAILED, the shared gate was not reported"; exit 1; }
	@echo "check-clocks-bad: the ideal clocks, the 1 ps skew bound, the SRAM clock pin off its target and two SRAMs on one gate were caught"

# floorplan targets with the scan chains, on the first database that has them
CHAINS_ODB ?= $(PLACED_ODB)
CHAINS_DIR := $(CHECKS_DIR)/chains

check-floorplan-chains:
	CHECK_ODB=$(CHAINS_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on chain 5 cut in a copy of the database, for that reason.
check-floorplan-chains-bad:
	@mkdir -p $(CHAINS_DIR)
	CHECK_ODB=$(CHAINS_ODB) BAD_ODB=$(CHAINS_DIR)/scan_chain_cut.odb $(CHECK_OPENROAD) tests/cases/scan_chain_cut.tcl > $(CHAINS_DIR)/scan_chain_cut.log 2>&1
	@if CHECK_ODB=$(CHAINS_DIR)/scan_chain_cut.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHAINS_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-chains-bad: FAILED, the check passed a cut chain"; exit 1; \
	fi
	@grep -E '^FAIL|^check_floorplan' $(CHAINS_DIR)/check_floorplan_bad.log
	@grep -q 'FAIL: chain 5: 0 scan inputs or ports after' $(CHAINS_DIR)/check_floorplan_bad.log || \
	  { echo "check-floorplan-chains-bad: FAILED, the check failed for another reason"; exit 1; }
	@echo "check-floorplan-chains-bad: the cut chain was caught"

# setup and hold of a routed database on a round's extraction (run records)
ROUTED_ODB ?= $(DROUTE_DIR)/$(DESIGN_TOP).odb
ROUTED_SPEF ?= $(ECO_DIR)/func.spef
.PHONY: routed-timing
routed-timing: flow-libs
	@test -s $(ROUTED_ODB) && test -s $(ROUTED_SPEF) || { echo "routed-timing: no $(ROUTED_ODB) or $(ROUTED_SPEF)"; exit 1; }
	ROUTED_ODB=$(ROUTED_ODB) ROUTED_SPEF=$(ROUTED_SPEF) $(OPENROAD) scripts/routed_timing.tcl

# spare cells of the base's final layout against the spare stage's list: the
# same masters, combinational spares dont_touch with every input tied, flops
# on free-running leaves of their region's clock and on balanced chains
SPARES_ODB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
SPARES_DIR := $(CHECKS_DIR)/spares
.PHONY: check-spares check-spares-bad check-spares-metal
check_spares = CHECK_ODB=$(1) SPARE_LIST=$(SPARE_DIR)/spares.txt CHECK_OUT=$(2) SPARES_USED=$(3) CSR_CLOCK_MUX=$(CSR_CLOCK_MUX) \
  $(CHECK_OPENROAD) scripts/check_spares.tcl

check-spares:
	@mkdir -p $(SPARES_DIR)
	@test -s $(SPARES_ODB) && test -s $(SPARE_DIR)/spares.txt || { echo "CHECK-SPARES FAIL: no $(SPARES_ODB) or spare list"; exit 1; }
	@$(call check_spares,$(SPARES_ODB),$(SPARES_DIR)/spares.txt,) > $(SPARES_DIR)/check.log 2>&1; rc=$$?; \
	  grep -E '^(FAIL|check-spares|CHECK-SPARES)' $(SPARES_DIR)/check.log; \
	  tail -1 $(SPARES_DIR)/check.log | grep -q '^CHECK-SPARES PASS' && [ $$rc = 0 ]

# the metal-fix revision, whose used spares are no longer tied
check-spares-metal:
	@mkdir -p $(SPARES_DIR)
	@$(call check_spares,$(METAL_FIX_DIR)/$(DESIGN_TOP).odb,$(SPARES_DIR)/spares_metal.txt,$(METAL_FIX_DIR)/spares_used.txt) > $(SPARES_DIR)/check_metal.log 2>&1; rc=$$?; \
	  grep -E '^(FAIL|check-spares|CHECK-SPARES)' $(SPARES_DIR)/check_metal.log; \
	  tail -1 $(SPARES_DIR)/check_metal.log | grep -q '^CHECK-SPARES PASS' && [ $$rc = 0 ]

# The check must fail on a resized spare that is no longer dont_touch and has
# lost its supplies, and on a spare flop behind a clock gate.
check-spares-bad:
	@mkdir -p $(SPARES_DIR)
	CHECK_ODB=$(SPARES_ODB) BAD_ODB=$(SPARES_DIR)/spare_misused.odb $(CHECK_OPENROAD) tests/cases/spare_misused.tcl > $(SPARES_DIR)/spare_misused.log 2>&1
	@if $(call check_spares,$(SPARES_DIR)/spare_misused.odb,$(SPARES_DIR)/spares_bad.txt,) > $(SPARES_DIR)/check_bad.log 2>&1; then \
	  echo "check-spares-bad: FAILED, the check passed the misused spares"; exit 1; \
	fi
	@grep '^FAIL' $(SPARES_DIR)/check_bad.log
	@for pattern in 'spare spare_[0-9]*_nand_[0-9]* is NAND2x2_ASAP7_75t_L, listed as NAND2x1_ASAP7_75t_L' \
	  'spare spare_[0-9]*_nand_[0-9]* is not dont_touch' 'supply pin VDD of spare spare_[0-9]*_nand_[0-9]* is on no net' \
	  'spare flop spare_[0-9]*_flop is clocked from gated by '; do \
	  grep -q "FAIL: $$pattern" $(SPARES_DIR)/check_bad.log || { echo "check-spares-bad: FAILED, not caught: $$pattern"; exit 1; }; \
	done
	@echo "check-spares-bad: the resized, freed and unpowered spare and the gated spare flop were caught"
