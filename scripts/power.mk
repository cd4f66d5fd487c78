# Power at the workload and at idle, and the hold buffers, of a final database

POWER_DIR ?= build/checks/power
POWER_SIGNOFF_DIR ?= build/signoff/$(DESIGN_TOP)/power
POWER_ODB ?= build/flow/final/$(DESIGN_TOP).odb
POWER_SPEF ?= build/signoff/$(DESIGN_TOP)/parasitics/TT.spef
POWER_LIMITS ?= signoff/$(DESIGN_TOP).limits.toml
POWER_OPENROAD := timeout 3600 openroad -no_init -exit -threads 4
POWER_BANNER := ^(OpenROAD|Features|This program|Components|\[INFO|\[WARNING STA-1212)

.PHONY: power-breakdown power-breakdown-bad idle-power hold-buffers

# workload
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_breakdown.py $(POWER_SIGNOFF_DIR) --limits $(POWER_LIMITS) > $(POWER_DIR)/breakdown.txt 2>&1; \
	  status=$$?; cat $(POWER_DIR)/breakdown.txt; exit $$status

# The breakdown is run on a copy of the sign-off folder whose instance table
# stops in the middle of a line, and must fail on it.
POWER_BAD_DIR := $(POWER_DIR)/bad
power-breakdown-bad:
	@mkdir -p $(POWER_BAD_DIR)/power
	@test -s $(POWER_SIGNOFF_DIR)/instances.tsv || { echo "power-breakdown-bad: FAILED, no $(POWER_SIGNOFF_DIR)/instances.tsv"; exit 1; }
	@head -c 1000000 $(POWER_SIGNOFF_DIR)/instances.tsv > $(POWER_BAD_DIR)/power/instances.tsv
	@cp $(POWER_SIGNOFF_DIR)/macro*.lib $(POWER_BAD_DIR)/power/
	@if python3 scripts/power_breakdown.py $(POWER_BAD_DIR)/power --limits $(POWER_LIMITS) \
	    --activity $(POWER_SIGNOFF_DIR)/../activity/activity.tcl --netlist $(POWER_SIGNOFF_DIR)/../layout/final.v \
	    --report $(POWER_SIGNOFF_DIR)/../report.json > $(POWER_BAD_DIR)/breakdown.log 2>&1; then \
	  echo "power-breakdown-bad: FAILED, a truncated instance table passed"; exit 1; \
	fi
	@cat $(POWER_BAD_DIR)/breakdown.log
	@grep -q 'power-breakdown: FAILED, .*instances.tsv line [0-9]*: the line is cut short' $(POWER_BAD_DIR)/breakdown.log || \
	  { echo "power-breakdown-bad: FAILED, the breakdown failed for another reason"; exit 1; }
	@echo "power-breakdown-bad: the truncated instance table was caught"

# idle
idle-power: flow-libs
	@mkdir -p $(POWER_DIR)/idle
	@FLOW_CORNERS=typical THREADS=4 IDLE_ODB=$(POWER_ODB) IDLE_SPEF=$(POWER_SPEF) IDLE_DIR=$(POWER_DIR)/idle \
	  $(POWER_OPENROAD) scripts/idle_power.tcl > $(POWER_DIR)/idle/idle_power.log 2>&1; \
	  status=$$?; if [ $$status = 0 ] && [ -s $(POWER_DIR)/idle/idle_power.rpt ]; then cat $(POWER_DIR)/idle/idle_power.rpt; \
	  else grep -Ev '$(POWER_BANNER)' $(POWER_DIR)/idle/idle_power.log | tail -20; fi; \
	  test $$status = 0 && grep -q '^IDLE-POWER: ' $(POWER_DIR)/idle/idle_power.log || { echo "IDLE-POWER FAIL: see $(POWER_DIR)/idle/idle_power.log"; exit 1; }

# hold buffers
hold-buffers:
	@mkdir -p $(POWER_DIR)
	@HOLD_ODB=$(POWER_ODB) HOLD_REPORT=$(POWER_DIR)/hold_buffers.rpt $(POWER_OPENROAD) scripts/hold_buffers.tcl > $(POWER_DIR)/hold_buffers.log 2>&1; \
	  status=$$?; grep -Ev '$(POWER_BANNER)' $(POWER_DIR)/hold_buffers.log; \
	  test $$status = 0 && tail -1 $(POWER_DIR)/hold_buffers.log | grep -q '^HOLD-BUFFERS DONE' || { echo "HOLD-BUFFERS FAIL: see $(POWER_DIR)/hold_buffers.log"; exit 1; }
