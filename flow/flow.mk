# Physical flow of wicklow_icb, from synthesis to GDS.
# Run from the repository root, alone (make -f flow/flow.mk TARGET) or included
# by the top-level Makefile.

FLOW_DIR ?= flow
FLOW_BUILD ?= build/flow
THREADS ?= 8

export FLOW_DIR THREADS
export DESIGN_TOP := wicklow_icb
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(abspath $(FLOW_BUILD))/lib
export MACRO_NAMES := fakeram_256x64 fakeram7_256x32 fakeram_256x128

# The RTL files are the ones that design.json lists, else rtl/*.sv.
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

export SDC_FUNC := constraints/wicklow_icb_func.sdc
export SDC_SHIFT := constraints/wicklow_icb_shift.sdc

# cells
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set-reset flop) and latches
# are barred, so that every flop maps to DFFHQN and scan can swap it for SDFH.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL := BUFx2_ASAP7_75t_L A Y
export TAP_CELL := TAPCELL_ASAP7_75t_L
export PLACE_SITE := asap7sc7p5t

# synthesis
export SYNTH_DIR := $(FLOW_BUILD)/synth
export SYNTH_VT := L
export SYNTH_CLOCK_PS := 1000
export ABC_LOAD_FF := 3.898

# wire estimates in kohm/um and fF/um, from runs/calibration.rst: the
# platform's signal figures scaled by 1.75 and 1.2, and M5's clock figures by 1.15
export SIGNAL_WIRE_R := 0.0566
export SIGNAL_WIRE_C := 0.208
export CLOCK_WIRE_R := 0.0222
export CLOCK_WIRE_C := 0.197

# scan flops
export SCAN_SWAP_DIR := $(FLOW_BUILD)/scan_swap

# floorplan
export FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
export CORE_WIDTH := 398.358
export CORE_HEIGHT := 101.52
export CORE_UTILIZATION_MAX := 0.60
export CORE_MARGIN := 2.16
export MACRO_HALO := 2.0
export POINTER_CHANNEL := 10.0
export CENTRE_CHANNEL := 10.0
export MIN_CHANNEL := 18.0
export PIN_CENTRE_BAND := 24.0
export PIN_LAYERS_HORIZONTAL := M4 M6
export PIN_LAYERS_VERTICAL := M5
export TAP_DISTANCE := 25
export ROW_MIN_WIDTH := 14.0
# Flat instance names keep the generate indices as escaped brackets, as in
# g_bank\[2\].u_bank.g_quarter\[1\].u_payload.u_macro.
export PAYLOAD_PATTERN := ^g_bank\W*([0-3])\W*u_bank\W*g_quarter\W*([0-3])\W*u_payload\W
export NEXT_POINTER_PATTERN := ^g_bank\W*([0-3])\W*u_bank\W*u_next\W
export DESCRIPTOR_PATTERN := ^u_descriptor[./]
export HEADER_PATTERN := ^u_header[./]
export NEXT_POINTER_OUTPUTS := *u_bank*u_next*/rd_out*

# power grid and drop
export PDN_DIR := $(FLOW_BUILD)/pdn
export IR_DIR := $(FLOW_BUILD)/ir
export BUMP_PITCH := 50.0
export BUMP_SIZE := 16.0
export BUMP_OFFSET := 25.0
export M6_PITCH := 5.4
export M7_PITCH := 6.25
export MESH_PITCH := 6.25
export MESH_WIDTH := 2.0
export PDN_MACRO_HALO := 0.5 0.5 0.5 0.5
export FEED_OFFSETS := -6 -2 2 6
export POWER_DENSITY_W_MM2 := 2.0
export IR_LIMIT_PCT := 3.0
export SUPPLY_V := 0.7

# placement and repair
export GLOBAL_DIR := $(FLOW_BUILD)/global
export PLACE_DIR := $(FLOW_BUILD)/place
PLACED_ODB := $(PLACE_DIR)/$(DESIGN_TOP).odb
export PLACE_VT := L SL
export PLACE_DENSITY := 0.62
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export SLVT_LIMIT_PCT := 25.0
export HOLD_MARGIN_PS := 10
export SETUP_MARGIN_PS := 10

# SRAM clock gates
# One gate at each macro's clock pin. Its lead on the macro at SS (about
# 35 ps for ICGx5 SLVT into 25 fF) is given to the placement stage as a clock
# latency, and the tree stage balances the macros to the registers' target
# less MACRO_OFFSET_PS (Wicklow-ICB plan, Clocks and scan).
export MACRO_GATE_CELL := ICGx5_ASAP7_75t_SL
export MACRO_GATE_GAP_UM := 1.0
export MACRO_GATE_LEAD_PS := 40
export MACRO_OFFSET_PS := 0

# spare cells
# Islands on a grid over the standard-cell area and at half its pitch over
# the CSR block and the allocator's credit logic (Wicklow-ICB plan, Spare cells).
export SPARE_DIR := $(FLOW_BUILD)/spares
export SPARE_PITCH := 20.0
export SPARE_MACRO_CLEARANCE := 2.0
export SPARE_EXTRA := 1
export SPARE_REGION_BUFFERS := 4
export SPARE_FLOP := SDFHx1_ASAP7_75t_L
export SPARE_REGIONS := csr @u_csr_clock.u_mux \
  credit u_allocator.g_stream*,u_allocator.slot_margin_q*,u_allocator.record_margin_q*,u_allocator.cr_slot_seen_q*

# scan chains
export SCAN_DIR := $(FLOW_BUILD)/scan
export SCAN_CHAINS := 16
export SCAN_ENABLE_CELL := BUFx4_ASAP7_75t_L A Y
export SCAN_ENABLE_FANOUT := 12

# clock trees
export TREE_DIR := $(FLOW_BUILD)/tree
export RESTITCH_DIR := $(FLOW_BUILD)/restitch
export CTS_DIR := $(FLOW_BUILD)/cts
export CLOCK_LAYERS := M4-M7
export CLOCK_TREE_CELL := BUFx12f_ASAP7_75t_L
export CSR_CLOCK_MUX := u_csr_clock.u_mux
export GATE_FANOUT := 16
export GATE_REACH_UM := 30
export GATE_SMALL_FANOUT := 4
export GATE_CELL := ICGx3_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 16
export CTS_CLUSTER_DIAMETER := 30
export GATE_CLUSTER_SIZE := 8
export GATE_CLUSTER_DIAMETER := 30
export LEAF_REACH_UM := 60
# A 45 um reach put reach buffers below ordinary leaves and raised the
# balance target from 473 to 548 ps (runs/release_13.rst). A wide leaf's
# buffer is moved to its sinks' centre instead.
export LEAF_CENTRE_UM := 40
# Spare flops alone, which set no balance target, get reach buffers nearer
# (runs/clocks_2.rst).
export SPARE_REACH_UM := 40
export BALANCE_CELL := BUFx12f_ASAP7_75t_L
export LEAF_BALANCE_PS := 15
export LEAF_TARGET_QUANTILE := 1.0
export CSR_DELAY_CELL := BUFx4_ASAP7_75t_L
export CSR_BALANCE_PS := 10
export HOLD_BUFFER_PCT := 40

# routing
export GROUTE_DIR := $(FLOW_BUILD)/groute
export DROUTE_DIR := $(FLOW_BUILD)/droute
export ROUTE_ADJUSTMENT := M2 0.25 M3 0.25 M4 0.15 M5 0.10 M6 0.10 M7 0.10
export DROUTE_END_ITER := 64
export GROUTE_HOLD_REPAIR := 0
# Global route ranks this share of nets by slack as critical, and with
# -resistance_aware gives those nets the low-resistance layers. Without it the
# release loop's two-pin nets crossed the header macro's column by detours
# of two to three times their length on M3 and M5 (release_6: net25636, 80 um
# apart, 257 um routed with 118 vias, 486 ps of slew at its load). On
# release_6's tree-stage database the global route stage then read -21.8 ps
# before repair and 0.0 ps after it, against -149.9 and -42.2 ps, with the
# release loop at +46.3 ps against -26.4 ps (runs/closure_8.rst).
export GROUTE_CRITICAL_PCT := 10
export ECO_DIR := $(FLOW_BUILD)/eco
# The post-route rounds repair hold to the tree stage's margin. At 15 ps,
# release_4's functional round found 3,389 endpoints, 1,698 of them scan
# inputs that the tree stage had left between 10 and 15 ps, inserted 3,970
# buffers, and its route from the guides did not converge in 27 iterations.
# At 10 ps the same round on the same database found 1,112 endpoints,
# inserted 1,968 buffers and routed to 0 violations in 6 iterations.
# release_2's sign-off read hold 3.3 ps under its round's 15 ps at worst.
export ECO_HOLD_MARGIN_PS := 10
export ECO_REROUTE_ALL_NETS := 2000
# A load still over its slew limit after the round's repair_design has its
# net split by this buffer, halfway between the driver and the load
# (flow/eco.tcl). On release_6's functional rounds this took the flow's
# extraction from 20 pins over 320 ps to none, and the release loop from
# -51.2 to -21.3 ps (runs/closure_8.rst).
export SLEW_SPLIT_CELL := BUFx8_ASAP7_75t_L

# fill and final views
export FINAL_DIR := $(FLOW_BUILD)/final
export FINAL_SOURCE ?= $(ECO_DIR)/$(DESIGN_TOP).odb
export FILL_CELLS := $(foreach vt,$(PLACE_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_FILES := $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
KLAYOUT ?= klayout

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)

# A constraint that names nothing only warns, so the stage logs are searched.
NOT_FOUND := WARNING STA-[0-9]+.*(not found|matches nothing|no .* matched)

# Each stage reruns when the content of its inputs or settings changes: its
# stamp holds one sha256 over them, so fresh checkouts with new dates rebuild
# nothing that is already built.
define stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@hash=$$( { sha256sum $(2); printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_BUILD)/$(1)/stamp ] && [ "$$(cat $(FLOW_BUILD)/$(1)/stamp)" = "$$hash" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1)/stamp; \
	  echo "$(1): running"; \
	  { $(4); } > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1)/$(1).log; echo "$(1): FAILED, see $(FLOW_BUILD)/$(1)/$(1).log"; exit 1; }; \
	  if grep -E '$(NOT_FOUND)' $(FLOW_BUILD)/$(1)/$(1).log; then \
	    echo "$(1): FAILED, a constraint names an object that does not exist"; exit 1; \
	  fi; \
	  echo $$hash > $(FLOW_BUILD)/$(1)/stamp; \
	fi
endef

check_mode = CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_ODB=$(GLOBAL_DIR)/$(DESIGN_TOP).odb $(OPENROAD) $(FLOW_DIR)/check_timing.tcl

SCAN_SETTINGS := SCAN_CHAINS BUFFER_CELL SCAN_ENABLE_CELL SCAN_ENABLE_FANOUT
TREE_SETTINGS := MACRO_GATE_CELL MACRO_GATE_GAP_UM PLACE_VT CLOCK_LAYERS CLOCK_TREE_CELL CSR_CLOCK_MUX DONT_USE_CELLS GATE_FANOUT GATE_REACH_UM GATE_SMALL_FANOUT GATE_CELL CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER GATE_CLUSTER_SIZE GATE_CLUSTER_DIAMETER
CTS_SETTINGS := MACRO_GATE_CELL MACRO_OFFSET_PS PLACE_VT CLOCK_LAYERS CLOCK_TREE_CELL CSR_CLOCK_MUX LEAF_REACH_UM LEAF_CENTRE_UM SPARE_REACH_UM BALANCE_CELL LEAF_BALANCE_PS LEAF_TARGET_QUANTILE CSR_DELAY_CELL CSR_BALANCE_PS \
  HOLD_MARGIN_PS SETUP_MARGIN_PS HOLD_BUFFER_PCT DONT_USE_CELLS NEXT_POINTER_OUTPUTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYERS ROUTE_ADJUSTMENT GROUTE_HOLD_REPAIR GROUTE_CRITICAL_PCT DROUTE_END_ITER DONT_USE_CELLS HOLD_MARGIN_PS SETUP_MARGIN_PS HOLD_BUFFER_PCT
FINAL_SETTINGS := FILL_CELLS FINAL_SOURCE GDS_FILES
SYNTH_SETTINGS := DESIGN_TOP MACRO_NAMES DONT_USE_CELLS TIEHI_CELL TIELO_CELL BUFFER_CELL SYNTH_VT SYNTH_CLOCK_PS ABC_LOAD_FF
FLOORPLAN_SETTINGS := PLACE_VT CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION_MAX CORE_MARGIN MACRO_HALO POINTER_CHANNEL CENTRE_CHANNEL MIN_CHANNEL \
  PIN_CENTRE_BAND PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL TAP_DISTANCE ROW_MIN_WIDTH TAP_CELL PLACE_SITE \
  PAYLOAD_PATTERN NEXT_POINTER_PATTERN DESCRIPTOR_PATTERN HEADER_PATTERN
PDN_SETTINGS := BUMP_PITCH BUMP_SIZE BUMP_OFFSET M6_PITCH M7_PITCH MESH_PITCH MESH_WIDTH PDN_MACRO_HALO MACRO_NAMES
IR_SETTINGS := BUMP_PITCH BUMP_SIZE BUMP_OFFSET POWER_DENSITY_W_MM2 IR_LIMIT_PCT SUPPLY_V TAP_CELL
PLACE_SETTINGS := MACRO_GATE_CELL MACRO_GATE_GAP_UM MACRO_GATE_LEAD_PS NEXT_POINTER_OUTPUTS PLACE_VT PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS SLVT_LIMIT_PCT HOLD_MARGIN_PS SETUP_MARGIN_PS

.PHONY: flow-libs flow-synth flow-scan-swap flow-floorplan flow-pdn flow-power-sources power-sources check-power-sources flow-ir flow-global flow-spares flow-scan flow-place ci-place \
  flow-tree flow-restitch flow-cts flow-clock-report flow-groute flow-droute flow-eco flow-final flow-gds flow-handoff flow-pictures \
  check-floorplan test-check-floorplan test-sdc-checks flow-clean

# Liberty unpacked once, for tools that read no gzip
flow-libs:
	@mkdir -p $(LIB_DIR)
	@for file in $(foreach vt,L SL,$(foreach corner,SS FF TT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_2*.lib*))); do \
	  name=$$(basename $$file .gz); \
	  if [ ! -s $(LIB_DIR)/$$name ]; then \
	    case $$file in *.gz) zcat $$file > $(LIB_DIR)/$$name ;; *) cp $$file $(LIB_DIR)/$$name ;; esac; \
	  fi; \
	done

flow-synth: flow-libs
	$(call stage,synth,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script,$(SYNTH_SETTINGS),$(YOSYS) -c $(FLOW_DIR)/synth.tcl)

flow-scan-swap: flow-synth
	$(call stage,scan_swap,$(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_swap.tcl,TIELO_CELL,$(OPENROAD) $(FLOW_DIR)/scan_swap.tcl)

flow-floorplan: flow-scan-swap
	$(call stage,floorplan,$(SCAN_SWAP_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/floorplan.tcl $(SDC_FUNC),$(FLOORPLAN_SETTINGS),$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

flow-pdn: flow-floorplan
	$(call stage,pdn,$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/pdn.tcl,$(PDN_SETTINGS),$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

flow-ir: flow-pdn
	$(call stage,ir,$(PDN_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/ir.tcl $(SDC_FUNC),$(IR_SETTINGS),FLOW_CORNERS=typical $(OPENROAD) $(FLOW_DIR)/ir.tcl)

# feed points at the bumps for sign-off's drop analysis; the committed copy
# must equal the one built from the grid
export POWER_SOURCES := $(PDN_DIR)/power_sources.toml
POWER_SOURCES_COMMITTED := signoff/wicklow_icb.power.toml
flow-power-sources: flow-pdn
	$(call stage,power_sources,$(PDN_DIR)/$(DESIGN_TOP).odb $(PDN_DIR)/bumps.txt $(FLOW_DIR)/common.tcl $(FLOW_DIR)/power_sources.tcl,BUMP_SIZE FEED_OFFSETS,$(OPENROAD) $(FLOW_DIR)/power_sources.tcl)

power-sources: flow-power-sources
	cp $(POWER_SOURCES) $(POWER_SOURCES_COMMITTED)

check-power-sources: flow-power-sources
	@cmp -s $(POWER_SOURCES) $(POWER_SOURCES_COMMITTED) || \
	  { echo "check-power-sources: FAILED, $(POWER_SOURCES_COMMITTED) differs from the grid's bumps (make power-sources)"; exit 1; }
	@echo "check-power-sources: $(POWER_SOURCES_COMMITTED) matches the grid"

flow-global: flow-pdn
	$(call stage,global,$(PDN_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/check_timing.tcl $(SDC_FUNC) $(SDC_SHIFT),$(PLACE_SETTINGS),$(OPENROAD) $(FLOW_DIR)/global_place.tcl && $(call check_mode,func,$(SDC_FUNC)) && $(call check_mode,shift,$(SDC_SHIFT)))

SPARE_SETTINGS := SPARE_PITCH SPARE_MACRO_CLEARANCE SPARE_EXTRA SPARE_REGION_BUFFERS SPARE_FLOP SPARE_REGIONS MACRO_HALO TIELO_CELL CSR_CLOCK_MUX
flow-spares: flow-global
	$(call stage,spares,$(GLOBAL_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/spares.tcl,$(SPARE_SETTINGS),$(OPENROAD) $(FLOW_DIR)/spares.tcl)

flow-scan: flow-spares
	$(call stage,scan,$(SPARE_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_stitch.tcl,$(SCAN_SETTINGS),$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl)

flow-place: flow-scan
	$(call stage,place,$(SCAN_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macro_gates.tcl $(FLOW_DIR)/detail_place.tcl $(SDC_FUNC) $(SDC_SHIFT),$(PLACE_SETTINGS),$(OPENROAD) $(FLOW_DIR)/detail_place.tcl)

# the floorplan's utilization with the spare cells in
CHECK_SETTINGS := CHECK_ODB=$(SPARE_DIR)/$(DESIGN_TOP).odb SCAN_STITCHED=0
TEST_DIR := $(FLOW_BUILD)/tests

check-floorplan: flow-spares
	$(CHECK_SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a pin moved to the north edge, for that reason.
test-check-floorplan: flow-spares
	@mkdir -p $(TEST_DIR)
	$(CHECK_SETTINGS) BAD_ODB=$(TEST_DIR)/pin_on_north_edge.odb $(OPENROAD) tests/cases/pin_on_north_edge.tcl > $(TEST_DIR)/pin_on_north_edge.log 2>&1
	@if CHECK_ODB=$(TEST_DIR)/pin_on_north_edge.odb SCAN_STITCHED=0 $(OPENROAD) scripts/check_floorplan.tcl > $(TEST_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "test-check-floorplan: FAILED, the check passed a pin on the north edge"; exit 1; \
	fi
	@grep -q 'FAIL: port in_data\[0\] is on the north edge' $(TEST_DIR)/check_floorplan_bad.log || \
	  { echo "test-check-floorplan: FAILED, the check failed for another reason"; cat $(TEST_DIR)/check_floorplan_bad.log; exit 1; }
	@echo "test-check-floorplan: passed, the bad pin was caught"

# CI: synthesis, with the scan flops, through global placement, then the
# floorplan targets
ci-place: flow-ir flow-global check-floorplan test-check-floorplan test-sdc-checks

# The constraint checks must fail on a missing port and on unconstrained logic.
test-sdc-checks: flow-global
	@mkdir -p $(TEST_DIR)
	-$(call check_mode,missing_port,tests/cases/missing_port.sdc) > $(TEST_DIR)/missing_port.log 2>&1
	@grep -Eq '$(NOT_FOUND)' $(TEST_DIR)/missing_port.log || \
	  { echo "test-sdc-checks: FAILED, a missing port went unreported"; exit 1; }
	@if $(call check_mode,unconstrained,tests/cases/unconstrained.sdc) > $(TEST_DIR)/unconstrained.log 2>&1; then \
	  echo "test-sdc-checks: FAILED, unconstrained logic passed"; exit 1; \
	fi
	@grep -q 'unconstrained mode fails check_setup' $(TEST_DIR)/unconstrained.log || \
	  { echo "test-sdc-checks: FAILED, the check failed for another reason"; exit 1; }
	@echo "test-sdc-checks: passed, both bad constraint sets were caught"

$(PLACED_ODB): flow-place

# The tree is built in one stage and timed with the real clocks in the next.
flow-tree: flow-place
	$(call stage,tree,$(PLACE_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macro_gates.tcl $(FLOW_DIR)/cts_tree.tcl $(SDC_FUNC),$(TREE_SETTINGS),$(OPENROAD) $(FLOW_DIR)/cts_tree.tcl)

# chains again along the tree's leaves
flow-restitch: flow-tree
	$(call stage,restitch,$(TREE_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_restitch.tcl,SCAN_CHAINS BUFFER_CELL,$(OPENROAD) $(FLOW_DIR)/scan_restitch.tcl)

flow-cts: flow-restitch
	$(call stage,cts,$(RESTITCH_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/macro_gates.tcl $(FLOW_DIR)/cts.tcl $(SDC_FUNC),$(CTS_SETTINGS),$(OPENROAD) $(FLOW_DIR)/cts.tcl)

# port-register latency, one corner a session
clock_report = FLOW_CORNERS=$(1) REPORT_ODB=$(2) REPORT_FILE=$(3) $(OPENROAD) $(FLOW_DIR)/clock_report.tcl
flow-clock-report: flow-cts
	$(call stage,clock_report,$(CTS_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/clock_report.tcl $(SDC_FUNC),PLACE_VT MACRO_OFFSET_PS,\
	  $(foreach corner,slow typical fast,$(call clock_report,$(corner),$(CTS_DIR)/$(DESIGN_TOP).odb,$(FLOW_BUILD)/clock_report/$(corner).rpt) && ) \
	  cat $(foreach corner,slow typical fast,$(FLOW_BUILD)/clock_report/$(corner).rpt))

flow-groute: flow-cts
	$(call stage,groute,$(CTS_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_route.tcl $(SDC_FUNC),$(ROUTE_SETTINGS) NEXT_POINTER_OUTPUTS,QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW_DIR)/global_route.tcl)

flow-droute: flow-groute
	$(call stage,droute,$(GROUTE_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/detail_route.tcl,$(ROUTE_SETTINGS),$(OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# last timing fixes on the routed database: the functional round, then the
# shift mode, each on parasitics extracted from the database it starts from.
# The shift round comes last because a functional round after it moved
# shift-mode hold by 17.5 ps (release_1), and a wider shift margin instead
# took 13,058 hold buffers for 25 ps (release_2's first start). A second
# functional round (func2) repairs what the first round's route moved: when
# the first changes more than ECO_REROUTE_ALL_NETS nets, every signal net is
# routed again, and on release_6 that left hold at -6.6 ps on 5 endpoints
# after the round had repaired it to 10 ps. func2 on that database found 277
# endpoints, inserted 103 hold buffers, routed 807 nets to 0 violations, and
# the flow's extraction then read hold +6.9 ps and setup -51.2 ps (-51.3
# before) (runs/closure_8.rst). The second round of release_2, which timed
# new nets with no wire, stopped on DRT-1231 instead.
# Each round has a stamp of its own over its input and settings, so that a
# stopped stage starts again at the round that did not finish.
ECO_ROUND_SETTINGS := $(ROUTE_SETTINGS) TIELO_CELL TIEHI_CELL ECO_HOLD_MARGIN_PS ECO_REROUTE_ALL_NETS SLEW_SPLIT_CELL ECO_SHIFT_CORNERS
# The shift round times the fast corner alone: its repair is hold, which
# binds at FF, and sign-off times each corner in a session of its own, so
# only then do the port delays count from the same register clock pin as
# sign-off's (flow/eco.tcl). Its round in release_11 found no slew or
# capacitance to repair at either corner.
ECO_SHIFT_CORNERS := fast
eco_round_hash = { sha256sum $(3) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl $(SDC_FUNC) $(SDC_SHIFT); \
  printf '%s\n' 'round=$(1) mode=$(2) corners=$(5)' $(foreach v,$(ECO_ROUND_SETTINGS),'$(v)=$($(v))'); } | sha256sum | cut -c1-64
eco_round = round_hash=$$($(call eco_round_hash,$(1),$(2),$(3),$(4),$(5))); \
  if [ -s $(4) ] && [ "$$(cat $(4).stamp 2>/dev/null)" = "$$round_hash" ]; then \
    echo "eco: $(1), up to date"; \
  else \
    rm -f $(4).stamp && \
    EXTRACT_INPUT=$(3) EXTRACT_SPEF=$(ECO_DIR)/$(1).spef $(OPENROAD) $(FLOW_DIR)/extract.tcl && \
    FLOW_CORNERS="$(5)" ECO_NAME=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) ECO_SPEF=$(ECO_DIR)/$(1).spef ECO_OUTPUT=$(4) $(OPENROAD) $(FLOW_DIR)/eco.tcl && \
    echo $$round_hash > $(4).stamp; \
  fi

# Last, setup at SS by threshold swaps alone (flow/eco_vt.tcl): LVT cells on
# the paths within VT_SWAP_MARGIN_PS of setup take their SLVT twins, which
# have the same outline and pins, so nothing is routed again. Clock cells
# are left out, and so are flops until no data cell is left to swap: with
# every flop on the paths swapped as well, a probe reached +10.5 ps but took
# hold from 9.5 to 5.9 ps. On release_7's post-route database, which
# sign-off read at -5.4 ps on 11 endpoints, the flow's timer read -5.4 ps
# before and +5.1 ps after 126 swaps in 17 passes, hold unchanged at 9.5 ps
# (runs/closure_8.rst). In the last phase a flop that launches a path still
# within the margin is swapped if its outputs have VT_SWAP_FLOP_HOLD_PS of
# hold slack: on release_20's post-route database the data cells ran out at
# -8.9 ps, all 19 misses launched by u_writer.in_valid_q, and a probe that
# swapped that one flop read +4.4 ps with hold unchanged (runs/release_20.rst).
export VT_SWAP_MARGIN_PS := 10
export VT_SWAP_HOLD_PS := 10
export VT_SWAP_FROM := _ASAP7_75t_L
export VT_SWAP_TO := _ASAP7_75t_SL
export VT_SWAP_PASSES := 20
export VT_SWAP_FLOP_HOLD_PS := 20
VT_SWAP_SETTINGS := PLACE_VT VT_SWAP_MARGIN_PS VT_SWAP_HOLD_PS VT_SWAP_FROM VT_SWAP_TO VT_SWAP_PASSES VT_SWAP_FLOP_HOLD_PS
eco_vt_hash = { sha256sum $(1) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_vt.tcl $(SDC_FUNC); \
  printf '%s\n' 'round=vt' $(foreach v,$(VT_SWAP_SETTINGS),'$(v)=$($(v))'); } | sha256sum | cut -c1-64
eco_vt = vt_hash=$$($(call eco_vt_hash,$(1))); \
  if [ -s $(2) ] && [ "$$(cat $(2).stamp 2>/dev/null)" = "$$vt_hash" ]; then \
    echo "eco: vt, up to date"; \
  else \
    rm -f $(2).stamp && \
    EXTRACT_INPUT=$(1) EXTRACT_SPEF=$(ECO_DIR)/vt.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl && \
    ECO_INPUT=$(1) ECO_SPEF=$(ECO_DIR)/vt.spef ECO_OUTPUT=$(2) $(OPENROAD) $(FLOW_DIR)/eco_vt.tcl && \
    echo $$vt_hash > $(2).stamp; \
  fi

# Before the swaps, each rail stub (the rail between a row's end at a macro
# halo and its first strap, fed from one end) whose clock tree cells make
# over IR_STUB_MV on it is tied to the core strap that lies in the halo
# beyond its end, where there is one (flow/eco_ir.tcl). On release_21
# sign-off read 22.4 mV on VSS (3.19%, limit 3%) at clkbuf_3_3_0_clk_regs,
# 9.1 um along such a stub, and every node over 12.5 mV lay on one beside a
# clock tree cell; the clock cells' own share, estimated from their power
# and the rails' resistance, was 4 to 5 mV below sign-off's figure on each of
# the four worst stubs (runs/release_21.rst). Moving the clock cells onto the
# strap instead broke hold and a clock slew (runs/release_22.rst). The swaps
# come after, so that their timer sees any signal wire routed again.
export IR_STUB_MV := 8
IR_ECO_SETTINGS := $(ROUTE_SETTINGS) CSR_CLOCK_MUX SUPPLY_V IR_STUB_MV MACRO_HALO
eco_ir_hash = { sha256sum $(1) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_ir.tcl $(SDC_FUNC); \
  printf '%s\n' 'round=ir' $(foreach v,$(IR_ECO_SETTINGS),'$(v)=$($(v))'); } | sha256sum | cut -c1-64
eco_ir = ir_hash=$$($(call eco_ir_hash,$(1))); \
  if [ -s $(2) ] && [ "$$(cat $(2).stamp 2>/dev/null)" = "$$ir_hash" ]; then \
    echo "eco: ir, up to date"; \
  else \
    rm -f $(2).stamp && \
    FLOW_CORNERS=typical ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(OPENROAD) $(FLOW_DIR)/eco_ir.tcl && \
    echo $$ir_hash > $(2).stamp; \
  fi
flow-eco: flow-droute
	$(call stage,eco,$(DROUTE_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_ir.tcl $(FLOW_DIR)/eco_vt.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ECO_ROUND_SETTINGS) $(IR_ECO_SETTINGS) $(VT_SWAP_SETTINGS),\
	  $(call eco_round,func,func,$(DROUTE_DIR)/$(DESIGN_TOP).odb,$(ECO_DIR)/func.odb,slow fast) && \
	  $(call eco_round,func2,func,$(ECO_DIR)/func.odb,$(ECO_DIR)/func2.odb,slow fast) && \
	  $(call eco_round,shift,shift,$(ECO_DIR)/func2.odb,$(ECO_DIR)/shift.odb,$(ECO_SHIFT_CORNERS)) && \
	  $(call eco_ir,$(ECO_DIR)/shift.odb,$(ECO_DIR)/ir.odb) && \
	  $(call eco_vt,$(ECO_DIR)/ir.odb,$(ECO_DIR)/$(DESIGN_TOP).odb))

# The GDS is streamed from the final folder, because the generated .lyt names
# its LEF files relative to the DEF and KLayout drops vias it cannot find.
flow-final: flow-eco
	$(call stage,final,$(FINAL_SOURCE) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/final.tcl,$(FINAL_SETTINGS),\
	  $(OPENROAD) $(FLOW_DIR)/final.tcl && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL_DIR)/$(DESIGN_TOP).lyt --lef-files $(CELL_LEFS) --reference-dir $(FINAL_DIR) && \
	  GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DIR)/$(DESIGN_TOP).def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(FINAL_DIR)/$(DESIGN_TOP).gds -rd tech_file=$(FINAL_DIR)/$(DESIGN_TOP).lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py)

flow-gds: flow-final

# hand-off views: LEF abstract, SPEF, a Liberty model a corner, the SDC of each
# mode and the netlist
export HANDOFF_DIR := $(FLOW_BUILD)/handoff
handoff = FLOW_CORNERS=$(1) $(OPENROAD) $(FLOW_DIR)/handoff.tcl
flow-handoff: flow-final
	$(call stage,handoff,$(FINAL_DIR)/$(DESIGN_TOP).odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT),PLACE_VT,\
	  $(foreach corner,slow typical fast,$(call handoff,$(corner)) && ) \
	  cp $(SDC_FUNC) $(SDC_SHIFT) $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/)

# Pictures of the placed design (after the tree) and the routed one, for the
# documents, with the cells coloured by unit and the routing drawn faintly.
# Each DEF gets a .lyt of its own, whose LEF paths count from it.
picture_lyt = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/picture.lyt --lef-files $(CELL_LEFS) --reference-dir $(1)
picture = $(KLAYOUT) -zz -rd tech_file=$(1)/picture.lyt -rd in_def=$(1)/$(DESIGN_TOP).def -rd shown_layers="$(2)" \
  -rd out_file=$(3) -rd width=1200 -r $(FLOW_DIR)/pictures.py > $(3).log 2>&1
PICTURE_LIMIT_BYTES := 300000

flow-pictures: flow-final
	$(call picture_lyt,$(CTS_DIR))
	$(call picture_lyt,$(FINAL_DIR))
	$(call picture,$(CTS_DIR),,$(FINAL_DIR)/layout_placed.png)
	$(call picture,$(FINAL_DIR),20 30 40 50 60 70,$(FINAL_DIR)/layout_routed.png)
	@for name in placed routed; do \
	  size=$$(stat -c %s $(FINAL_DIR)/layout_$$name.png); \
	  if [ $$size -gt $(PICTURE_LIMIT_BYTES) ]; then echo "flow-pictures: layout_$$name.png is $$size bytes"; exit 1; fi; \
	  cp $(FINAL_DIR)/layout_$$name.png doc/layout_$$name.png; \
	done
	@echo "flow-pictures: doc/layout_placed.png and doc/layout_routed.png written"

flow-clean:
	rm -rf $(foreach stage,synth scan_swap floorplan pdn ir global spares scan place tree restitch cts clock_report groute droute eco final,$(FLOW_BUILD)/$(stage))
