# Metal-fix revision: the CSR reset race fixed on the base's final database

METAL_BUILD := build/metal
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/metal.json"))["files"]))')
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(DESIGN_TOP).v
METAL_BASE_ODB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
METAL_FLOW_DIR := build/flow_metal
export METAL_FIX_DIR := $(METAL_FLOW_DIR)/fix
export METAL_PENDING_FLOP := u_csr.write_pending$$*
export METAL_SPARE_LIST := $(SPARE_DIR)/spares.txt
# Spare buffers put ahead of the gate's csr_rst_n input, for hold at FF. The
# gate taps the pin's net where the handshake flops take it, behind the hold
# buffers of the base, and adds an inverter and a NAND2 of its own.
export METAL_HOLD_BUFFERS := 0

.PHONY: metal-rtl metal-synth flow-metal metal-timing

metal-rtl:
	@$(MAKE) --no-print-directory eco-rtl ECO_PATCHES=$(METAL_PATCH) ECO_ROOT=$(METAL_BUILD)

$(METAL_SYNTH_NETLIST): $(METAL_PATCH) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script | $(ECO_LIB_DIR)/libs.done
	@$(MAKE) --no-print-directory metal-rtl
	$(call eco_synth,$(METAL_SYNTH_DIR),$(METAL_RTL_FILES))

metal-synth: $(METAL_SYNTH_NETLIST)

# The fix's stage runs no fill, tie or repair step, so the GDS is streamed
# straight from its DEF, in its own folder for the .lyt's LEF paths.
METAL_STAGE_INPUTS := $(METAL_BASE_ODB) $(METAL_SPARE_LIST) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/metal_fix.tcl $(SDC_FUNC)

$(METAL_FIX_DIR)/$(DESIGN_TOP).odb: $(METAL_STAGE_INPUTS)
	@test -s $(METAL_BASE_ODB) || { echo "flow-metal: FAILED, no base database $(METAL_BASE_ODB)"; exit 1; }
	@rm -rf $(METAL_FIX_DIR) && mkdir -p $(METAL_FIX_DIR)
	METAL_BASE_ODB=$(METAL_BASE_ODB) METAL_OUT_DIR=$(METAL_FIX_DIR) $(OPENROAD) $(FLOW_DIR)/metal_fix.tcl > $(METAL_FIX_DIR)/metal.log 2>&1 \
	  || { tail -30 $(METAL_FIX_DIR)/metal.log; rm -f $@; echo "flow-metal: FAILED, see $(METAL_FIX_DIR)/metal.log"; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(METAL_FIX_DIR)/metal.log; then \
	  rm -f $@; echo "flow-metal: FAILED, a constraint names an object that does not exist"; exit 1; \
	fi
	@grep '^metal: ' $(METAL_FIX_DIR)/metal.log
	@grep -q '^metal: 0 violations left' $(METAL_FIX_DIR)/metal.log || { rm -f $@; echo "flow-metal: FAILED, router violations left"; exit 1; }

$(METAL_FIX_DIR)/$(DESIGN_TOP).gds: $(METAL_FIX_DIR)/$(DESIGN_TOP).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(METAL_FIX_DIR)/$(DESIGN_TOP).lyt --lef-files $(CELL_LEFS) --reference-dir $(METAL_FIX_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(METAL_FIX_DIR)/$(DESIGN_TOP).def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(METAL_FIX_DIR)/streaming.gds -rd tech_file=$(METAL_FIX_DIR)/$(DESIGN_TOP).lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_FIX_DIR)/gds.log 2>&1 \
	  || { tail -30 $(METAL_FIX_DIR)/gds.log; echo "flow-metal: FAILED, see $(METAL_FIX_DIR)/gds.log"; exit 1; }
	@mv $(METAL_FIX_DIR)/streaming.gds $@

flow-metal: $(METAL_FIX_DIR)/$(DESIGN_TOP).gds $(METAL_SYNTH_NETLIST)
	@echo "flow-metal: $(METAL_FIX_DIR)/$(DESIGN_TOP).{odb,def,v,gds} from $(METAL_BASE_ODB)"

# Changed paths and the design, before and after, on sign-off's parasitics
METAL_TIMING_DIR := $(METAL_FLOW_DIR)/timing
metal_timing = FLOW_CORNERS=$(1) TIMING_ODB=$(2) TIMING_SPEF=$(3) TIMING_REPORT=$(METAL_TIMING_DIR)/$(4)_$(1).rpt \
  $(OPENROAD) $(FLOW_DIR)/metal_timing.tcl > $(METAL_TIMING_DIR)/$(4)_$(1).log 2>&1 \
  || { tail -20 $(METAL_TIMING_DIR)/$(4)_$(1).log; echo "metal-timing: FAILED on $(4) at $(1)"; exit 1; }

metal-timing: $(METAL_FIX_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/metal_timing.tcl
	@rm -rf $(METAL_TIMING_DIR) && mkdir -p $(METAL_TIMING_DIR)
	@for file in build/signoff/$(DESIGN_TOP)/parasitics/SS.spef build/signoff/$(DESIGN_TOP)/parasitics/FF.spef \
	  build/signoff/$(DESIGN_TOP)_metal/parasitics/SS.spef build/signoff/$(DESIGN_TOP)_metal/parasitics/FF.spef; do \
	  test -s $$file || { echo "metal-timing: FAILED, no $$file"; exit 1; }; done
	$(call metal_timing,slow,$(METAL_BASE_ODB),build/signoff/$(DESIGN_TOP)/parasitics/SS.spef,base)
	$(call metal_timing,fast,$(METAL_BASE_ODB),build/signoff/$(DESIGN_TOP)/parasitics/FF.spef,base)
	$(call metal_timing,slow,$(METAL_FIX_DIR)/$(DESIGN_TOP).odb,build/signoff/$(DESIGN_TOP)_metal/parasitics/SS.spef,metal)
	$(call metal_timing,fast,$(METAL_FIX_DIR)/$(DESIGN_TOP).odb,build/signoff/$(DESIGN_TOP)_metal/parasitics/FF.spef,metal)
	@for name in base_slow base_fast metal_slow metal_fast; do echo "== $$name"; cat $(METAL_TIMING_DIR)/$$name.rpt; done
