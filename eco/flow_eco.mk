# Second revision: the slot reserve as an ECO on the metal-fix revision

# The start is the metal-fix revision's routed and filled database. The stage
# takes the fill out and places it again once the new cells are legalized.
ECO_BASE_ODB ?= $(METAL_FIX_DIR)/$(DESIGN_TOP).odb
ECO_FLOW_DIR := build/flow_eco
ECO_STAGE_DIR := $(ECO_FLOW_DIR)/eco
ECO_FINAL_DIR := $(ECO_FLOW_DIR)/final
ECO_SYNTH_NETLIST ?= $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_CELL_BUDGET := 300

# Rules on files only, so that nothing here rebuilds a stage of the base.
ECO_SYNTH_INPUTS := $(ECO_PATCHES) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script
ECO_STAGE_INPUTS := $(ECO_BASE_ODB) $(ECO_SYNTH_NETLIST) $(ECO_LIB_DIR)/libs.done $(FLOW_DIR)/common.tcl \
  $(FLOW_DIR)/eco_revision.tcl $(SDC_FUNC)
ECO_OPENROAD = LIB_DIR=$(ECO_LIB_DIR) $(OPENROAD)

.PHONY: flow-eco-revision eco-revision-timing

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_INPUTS)
	$(MAKE) --no-print-directory eco-synth

$(ECO_STAGE_DIR)/$(DESIGN_TOP).odb: $(ECO_STAGE_INPUTS)
	@test -s $(ECO_BASE_ODB) || { echo "flow-eco-revision: FAILED, no base database $(ECO_BASE_ODB)"; exit 1; }
	@rm -rf $(ECO_STAGE_DIR) && mkdir -p $(ECO_STAGE_DIR)
	@echo "eco: $(ECO_BASE_ODB) and $(ECO_SYNTH_NETLIST)"
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) ECO_OUT_DIR=$(ECO_STAGE_DIR) \
	  ECO_CELL_BUDGET=$(ECO_CELL_BUDGET) $(ECO_OPENROAD) $(FLOW_DIR)/eco_revision.tcl > $(ECO_STAGE_DIR)/eco.log 2>&1 \
	  || { tail -30 $(ECO_STAGE_DIR)/eco.log; rm -f $@; echo "flow-eco-revision: FAILED, see $(ECO_STAGE_DIR)/eco.log"; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(ECO_STAGE_DIR)/eco.log; then \
	  rm -f $@; echo "flow-eco-revision: FAILED, a constraint names an object that does not exist"; exit 1; \
	fi
	@grep '^eco: ' $(ECO_STAGE_DIR)/eco.log
	@grep -q '^eco: 0 violations left' $(ECO_STAGE_DIR)/eco.log || { rm -f $@; echo "flow-eco-revision: FAILED, router violations left"; exit 1; }

# Fill and views with the base's own script, then the GDS, streamed from the
# final folder because the .lyt names its LEF files relative to the DEF.
$(ECO_FINAL_DIR)/$(DESIGN_TOP).gds: $(ECO_STAGE_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/final.tcl
	@rm -rf $(ECO_FINAL_DIR) && mkdir -p $(ECO_FINAL_DIR)
	FINAL_SOURCE=$(ECO_STAGE_DIR)/$(DESIGN_TOP).odb FINAL_DIR=$(ECO_FINAL_DIR) $(ECO_OPENROAD) $(FLOW_DIR)/final.tcl \
	  > $(ECO_FINAL_DIR)/final.log 2>&1 || { tail -30 $(ECO_FINAL_DIR)/final.log; echo "flow-eco-revision: FAILED, see $(ECO_FINAL_DIR)/final.log"; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_FINAL_DIR)/$(DESIGN_TOP).lyt --lef-files $(CELL_LEFS) --reference-dir $(ECO_FINAL_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(ECO_FINAL_DIR)/$(DESIGN_TOP).def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(ECO_FINAL_DIR)/streaming.gds -rd tech_file=$(ECO_FINAL_DIR)/$(DESIGN_TOP).lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -30 $(ECO_FINAL_DIR)/gds.log; echo "flow-eco-revision: FAILED, see $(ECO_FINAL_DIR)/gds.log"; exit 1; }
	@mv $(ECO_FINAL_DIR)/streaming.gds $@

flow-eco-revision: $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds
	@echo "flow-eco-revision: $(ECO_FINAL_DIR)/$(DESIGN_TOP).{odb,def,v,gds} from $(ECO_BASE_ODB)"

# Release loop and credit path slack at the slow corner, before and after.
# The base is read with a SPEF given as ECO_BASE_SPEF (sign-off's extraction),
# otherwise both layouts are extracted with the platform's rules.
ECO_BASE_SPEF ?=
ECO_TIMING_DIR := $(ECO_FLOW_DIR)/timing
eco_timing = FLOW_CORNERS=slow TIMING_ODB=$(1) TIMING_SPEF=$(2) TIMING_REPORT=$(ECO_TIMING_DIR)/$(3).rpt TIMING_THROUGH="$(4)" \
  TIMING_GRANTS="$$(cat $(ECO_STAGE_DIR)/grant_pins.txt)" \
  $(ECO_OPENROAD) $(FLOW_DIR)/eco_timing.tcl > $(ECO_TIMING_DIR)/$(3).log 2>&1 \
  || { tail -20 $(ECO_TIMING_DIR)/$(3).log; echo "eco-revision-timing: FAILED on $(3)"; exit 1; }

eco-revision-timing: $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds $(FLOW_DIR)/eco_timing.tcl
	@rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)
	@test -s $(ECO_STAGE_DIR)/grant_pins.txt || { echo "eco-revision-timing: FAILED, no grant pins from the ECO stage"; exit 1; }
	$(call eco_timing,$(ECO_BASE_ODB),$(ECO_BASE_SPEF),base,)
	$(call eco_timing,$(ECO_FINAL_DIR)/$(DESIGN_TOP).odb,,revision,eco_*/Y)
	@for name in base revision; do echo "== $$name"; cat $(ECO_TIMING_DIR)/$$name.rpt; done
