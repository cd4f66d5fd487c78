# Hand-off views of the three revisions, and the Liberty read-back check.
# The views depend on the routed database and sign-off's parasitics as files,
# so no flow stage is rebuilt from here.

HANDOFF_ROOT ?= build/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = timeout 3600 openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_BANNER := ^(OpenROAD|Features|This program|Components|\[INFO|\[WARNING STA-1212)

# revisions and their inputs
HANDOFF_BASE := $(DESIGN_TOP)
HANDOFF_BASE_ODB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
HANDOFF_BASE_SPEF_DIR ?= build/signoff/$(DESIGN_TOP)/parasitics
HANDOFF_ECO := $(DESIGN_TOP)_eco
HANDOFF_ECO_ODB ?= build/flow_eco/final/$(DESIGN_TOP).odb
HANDOFF_ECO_SPEF_DIR ?= build/signoff/$(DESIGN_TOP)_eco/parasitics
HANDOFF_METAL := $(DESIGN_TOP)_metal
HANDOFF_METAL_ODB ?= build/flow_metal/fix/$(DESIGN_TOP).odb
HANDOFF_METAL_SPEF_DIR ?= build/signoff/$(DESIGN_TOP)_metal/parasitics

# The GDS and the netlist lie beside the database unless given.
HANDOFF_BASE_GDS ?= $(basename $(HANDOFF_BASE_ODB)).gds
HANDOFF_BASE_NETLIST ?= $(basename $(HANDOFF_BASE_ODB)).v
HANDOFF_ECO_GDS ?= $(basename $(HANDOFF_ECO_ODB)).gds
HANDOFF_ECO_NETLIST ?= $(basename $(HANDOFF_ECO_ODB)).v
HANDOFF_METAL_GDS ?= $(basename $(HANDOFF_METAL_ODB)).gds
HANDOFF_METAL_NETLIST ?= $(basename $(HANDOFF_METAL_ODB)).v

HANDOFF_SDC_FUNC ?= $(SDC_FUNC)
HANDOFF_SDC_SHIFT ?= $(SDC_SHIFT)

# $(1) BASE, METAL or ECO
handoff_settings = HANDOFF_REVISION=$(HANDOFF_$(1)) HANDOFF_ODB=$(HANDOFF_$(1)_ODB) \
  HANDOFF_SPEF_DIR=$(HANDOFF_$(1)_SPEF_DIR) HANDOFF_GDS=$(HANDOFF_$(1)_GDS) HANDOFF_NETLIST=$(HANDOFF_$(1)_NETLIST)
HANDOFF_MAKE = $(MAKE) --no-print-directory

.PHONY: handoff handoff-base handoff-metal handoff-eco handoff-revision handoff-inputs \
  check-liberty check-liberty-base check-liberty-metal check-liberty-eco check-liberty-revision check-liberty-bad

handoff: handoff-base handoff-metal handoff-eco

handoff-base:
	@$(HANDOFF_MAKE) handoff-revision $(call handoff_settings,BASE)

handoff-metal:
	@$(HANDOFF_MAKE) handoff-revision $(call handoff_settings,METAL)

handoff-eco:
	@$(HANDOFF_MAKE) handoff-revision $(call handoff_settings,ECO)

# one revision
HANDOFF_OUT = $(HANDOFF_ROOT)/$(HANDOFF_REVISION)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_REVISION)_$(corner).lib)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_OUT)/$(HANDOFF_REVISION),.gds .lef .v _func.sdc _shift.sdc) $(HANDOFF_LIBS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_REVISION)_$(corner).spef)
handoff_flow_corner = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))

handoff-revision: handoff-inputs $(HANDOFF_VIEWS)
	@echo "handoff: $(HANDOFF_REVISION): $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT)"

handoff-inputs:
	@test -n "$(HANDOFF_REVISION)" || { echo "handoff: no revision given (make handoff)"; exit 1; }
	@missing=0; for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_SHIFT); do \
	  test -s $$file || { echo "handoff: $(HANDOFF_REVISION): input $$file is missing"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: $(HANDOFF_REVISION): FAILED, see the missing inputs above"; exit 1; fi

ifneq ($(HANDOFF_REVISION),)

# The logs are searched for constraints that name nothing, as in the flow's stages.
define handoff_session
	@mkdir -p $(HANDOFF_OUT)/logs
	@echo "handoff: $(HANDOFF_REVISION): $(2)"
	@FLOW_CORNERS=$(1) HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_VIEWS="$(3)" $(4) SDC_FUNC=$(HANDOFF_SDC_FUNC) THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_OPENROAD) $(FLOW_DIR)/handoff.tcl > $(HANDOFF_OUT)/logs/$(2).log 2>&1 || \
	  { grep -Ev '$(HANDOFF_BANNER)' $(HANDOFF_OUT)/logs/$(2).log | tail -20; echo "handoff: $(HANDOFF_REVISION): FAILED writing $(2)"; exit 1; }
	@if grep -E '$(NOT_FOUND)' $(HANDOFF_OUT)/logs/$(2).log; then \
	  echo "handoff: $(HANDOFF_REVISION): FAILED, a constraint names an object that does not exist"; exit 1; \
	fi
endef

$(HANDOFF_OUT)/$(HANDOFF_REVISION).lef: $(HANDOFF_ODB) $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl
	$(call handoff_session,slow,lef,lef)

$(HANDOFF_OUT)/$(HANDOFF_REVISION)_%.lib: $(HANDOFF_ODB) $(HANDOFF_SPEF_DIR)/%.spef $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/common.tcl $(HANDOFF_SDC_FUNC)
	$(call handoff_session,$(call handoff_flow_corner,$*),$*,liberty,HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef)

$(HANDOFF_OUT)/$(HANDOFF_REVISION)_%.spef: $(HANDOFF_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/$(HANDOFF_REVISION).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/$(HANDOFF_REVISION).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/$(HANDOFF_REVISION)_func.sdc: $(HANDOFF_SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/$(HANDOFF_REVISION)_shift.sdc: $(HANDOFF_SDC_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

endif

# Liberty read-back
# Each corner's model is timed as the only cell of a wrapper in sta, and the
# same port paths in the routed database with that corner's SPEF in OpenROAD.
CHECK_LIBERTY_LIMIT_PS ?= 5
CHECK_LIBERTY_ROOT ?= build/checks/liberty
CHECK_LIBERTY_DIR ?= $(CHECK_LIBERTY_ROOT)/$(HANDOFF_REVISION)
CHECK_LIBERTY_MODELS ?= $(HANDOFF_OUT)
CHECK_LIBERTY_CORNERS ?= $(HANDOFF_CORNERS)

check-liberty: check-liberty-base check-liberty-metal check-liberty-eco

check-liberty-base:
	@$(HANDOFF_MAKE) check-liberty-revision $(call handoff_settings,BASE)

check-liberty-metal:
	@$(HANDOFF_MAKE) check-liberty-revision $(call handoff_settings,METAL)

check-liberty-eco:
	@$(HANDOFF_MAKE) check-liberty-revision $(call handoff_settings,ECO)

check-liberty-revision: handoff-inputs $(if $(filter $(HANDOFF_OUT),$(CHECK_LIBERTY_MODELS)),$(HANDOFF_LIBS))
	@mkdir -p $(CHECK_LIBERTY_DIR)
	@status=0; for corner in $(CHECK_LIBERTY_CORNERS); do \
	  case $$corner in SS) flow=slow ;; TT) flow=typical ;; FF) flow=fast ;; *) echo "CHECK-LIBERTY FAIL: unknown corner $$corner"; exit 1 ;; esac; \
	  rm -f $(CHECK_LIBERTY_DIR)/$$corner.tcl; \
	  settings="CHECK_CORNER=$$corner CHECK_REVISION=$(HANDOFF_REVISION) CHECK_RESULTS=$(CHECK_LIBERTY_DIR)/$$corner.tcl \
	    CHECK_DIR=$(CHECK_LIBERTY_DIR) CHECK_LIMIT_PS=$(CHECK_LIBERTY_LIMIT_PS)"; \
	  env $$settings FLOW_CORNERS=$$flow CHECK_SIDE=block CHECK_ODB=$(HANDOFF_ODB) CHECK_SPEF=$(HANDOFF_SPEF_DIR)/$$corner.spef \
	    CHECK_SDC=$(HANDOFF_SDC_FUNC) THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_OPENROAD) scripts/check_liberty.tcl > $(CHECK_LIBERTY_DIR)/block_$$corner.log 2>&1 || \
	    { grep -E 'CHECK-LIBERTY|Error' $(CHECK_LIBERTY_DIR)/block_$$corner.log || tail -3 $(CHECK_LIBERTY_DIR)/block_$$corner.log; \
	      echo "CHECK-LIBERTY FAIL: $(HANDOFF_REVISION) $$corner: the block could not be timed"; status=1; continue; }; \
	  if grep -E '$(NOT_FOUND)' $(CHECK_LIBERTY_DIR)/block_$$corner.log; then \
	    echo "CHECK-LIBERTY FAIL: $(HANDOFF_REVISION) $$corner: a constraint names an object that does not exist"; status=1; continue; \
	  fi; \
	  env $$settings CHECK_SIDE=model CHECK_LIB=$(CHECK_LIBERTY_MODELS)/$(HANDOFF_REVISION)_$$corner.lib \
	    timeout 600 sta -no_init -exit scripts/check_liberty.tcl > $(CHECK_LIBERTY_DIR)/model_$$corner.log 2>&1; \
	  rc=$$?; \
	  sed -n '/^$(HANDOFF_REVISION) /,$$p' $(CHECK_LIBERTY_DIR)/model_$$corner.log | grep -v '^note:'; \
	  grep -q '^CHECK-LIBERTY' $(CHECK_LIBERTY_DIR)/model_$$corner.log || \
	    { tail -3 $(CHECK_LIBERTY_DIR)/model_$$corner.log; echo "CHECK-LIBERTY FAIL: $(HANDOFF_REVISION) $$corner: the model side did not finish"; }; \
	  if [ $$rc != 0 ] || ! tail -1 $(CHECK_LIBERTY_DIR)/model_$$corner.log | grep -q '^CHECK-LIBERTY PASS'; then status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK-LIBERTY PASS: $(HANDOFF_REVISION) at $(CHECK_LIBERTY_CORNERS)"; \
	else echo "CHECK-LIBERTY FAIL: $(HANDOFF_REVISION), see $(CHECK_LIBERTY_DIR)"; exit 1; fi

# The check must fail on a slow model whose clock-to-cr_slot[0] tables are 1%
# too slow, about 10 ps, and for that reason.
CHECK_LIBERTY_BAD_DIR := $(CHECK_LIBERTY_ROOT)/bad
check-liberty-bad:
	@$(HANDOFF_MAKE) handoff-inputs $(HANDOFF_ROOT)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_SS.lib $(call handoff_settings,BASE)
	@mkdir -p $(CHECK_LIBERTY_BAD_DIR)/model
	python3 tests/cases/scale_liberty_arc.py $(HANDOFF_ROOT)/$(HANDOFF_BASE)/$(HANDOFF_BASE)_SS.lib \
	  $(CHECK_LIBERTY_BAD_DIR)/model/$(HANDOFF_BASE)_SS.lib --pin 'cr_slot[0]' --related clk --factor 1.01
	@if $(HANDOFF_MAKE) check-liberty-revision $(call handoff_settings,BASE) CHECK_LIBERTY_CORNERS=SS \
	    CHECK_LIBERTY_MODELS=$(CHECK_LIBERTY_BAD_DIR)/model CHECK_LIBERTY_DIR=$(CHECK_LIBERTY_BAD_DIR)/run \
	    > $(CHECK_LIBERTY_BAD_DIR)/check.log 2>&1; then \
	  echo "check-liberty-bad: FAILED, the scaled arc passed"; exit 1; \
	fi
	@grep 'CHECK-LIBERTY FAIL' $(CHECK_LIBERTY_BAD_DIR)/check.log
	@grep -q 'CHECK-LIBERTY FAIL: $(HANDOFF_BASE) SS: clock to cr_slot\[0\]: model .* apart' $(CHECK_LIBERTY_BAD_DIR)/check.log || \
	  { echo "check-liberty-bad: FAILED, the check failed for another reason"; tail -20 $(CHECK_LIBERTY_BAD_DIR)/check.log; exit 1; }
	@test $$(grep -c 'CHECK-LIBERTY FAIL: $(HANDOFF_BASE) SS:' $(CHECK_LIBERTY_BAD_DIR)/check.log) = 1 || \
	  { echo "check-liberty-bad: FAILED, paths other than the scaled arc failed too"; exit 1; }
	@echo "check-liberty-bad: the scaled arc was caught"
