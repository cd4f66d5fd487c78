# Second revision (slot reserve): patched RTL copy, its synthesis and bench

ECO_BUILD := build/eco
# the reset-race fix first, then the slot reserve, each against the tree the
# one before it leaves
METAL_PATCH := eco/metal.patch
ECO_PATCHES ?= $(METAL_PATCH) eco/rtl.patch
ECO_ROOT ?= $(ECO_BUILD)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-rtl eco-rtl-bad eco-synth eco-synth-base eco-base-bench

# The patch must apply exactly as made against rtl/. Fuzz is turned off, and a
# hunk found at an offset also fails, because it means that rtl/ is not the
# revision the patch was made from. A failed copy is removed so that nothing
# later builds from half-patched sources.
eco-rtl:
	@for patch in $(ECO_PATCHES); do test -s $$patch || { echo "eco-rtl: FAILED, no patch $$patch"; exit 1; }; done
	@rm -rf $(ECO_ROOT)/rtl
	@mkdir -p $(ECO_ROOT)
	@cp -r rtl $(ECO_ROOT)/rtl
	@rm -f $(ECO_ROOT)/patch.log
	@for patch in $(ECO_PATCHES); do \
	  echo "== $$patch" >> $(ECO_ROOT)/patch.log; \
	  (cd $(ECO_ROOT) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $(abspath .)/$$patch > patch.one 2>&1; echo $$? > patch.rc); \
	  cat $(ECO_ROOT)/patch.one >> $(ECO_ROOT)/patch.log; \
	  if [ "$$(cat $(ECO_ROOT)/patch.rc)" != 0 ] || grep -Eqi 'offset|fuzz|FAILED|reversed|malformed|only garbage' $(ECO_ROOT)/patch.one \
	    || ! grep -q '^patching file' $(ECO_ROOT)/patch.one; then \
	    cat $(ECO_ROOT)/patch.log; rm -rf $(ECO_ROOT)/rtl; echo "eco-rtl: FAILED, $$patch does not apply cleanly to rtl/"; exit 1; \
	  fi; \
	done
	@cat $(ECO_ROOT)/patch.log
	@echo "eco-rtl: $(ECO_PATCHES) applied to $(ECO_ROOT)/rtl"

# A stale context line and a moved hunk must each stop the copy.
ECO_BAD_CASES := stale_context moved_hunk

eco-rtl-bad:
	@mkdir -p $(ECO_BUILD)/bad
	@failed=""; for case in $(ECO_BAD_CASES); do \
	  log=$(ECO_BUILD)/bad/$$case.log; \
	  if $(MAKE) --no-print-directory eco-rtl ECO_PATCHES=tests/cases/eco_patch_$$case.patch ECO_ROOT=$(ECO_BUILD)/bad/$$case > $$log 2>&1; then \
	    echo "eco-rtl-bad: FAILED, $$case applied"; failed="$$failed $$case"; \
	  elif ! grep -q 'does not apply cleanly' $$log || [ -e $(ECO_BUILD)/bad/$$case/rtl ]; then \
	    echo "eco-rtl-bad: FAILED, $$case failed for another reason"; failed="$$failed $$case"; \
	  else \
	    echo "eco-rtl-bad: $$case caught: $$(grep -Ei 'offset|FAILED at' $$log | head -1)"; \
	  fi; \
	done; \
	[ -z "$$failed" ]

# synthesis with the flow's own script and settings, on Liberty unpacked here
ECO_LIB_DIR := $(abspath $(ECO_BUILD)/lib)
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_BASE_DIR := $(ECO_BUILD)/synth_base
ECO_BASE_CELLS ?= $(firstword $(wildcard build/flow/synth/cells.rpt /var/cache/wicklow/base1/synth/cells.rpt))

$(ECO_LIB_DIR)/libs.done:
	@mkdir -p $(ECO_LIB_DIR)
	@for file in $(foreach vt,L SL,$(foreach corner,SS FF TT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_2*.lib*))); do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(ECO_LIB_DIR)/$$name ;; *) cp $$file $(ECO_LIB_DIR)/$$name ;; esac; \
	done
	@ls $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_*.lib > /dev/null
	@touch $@

# $(1) output folder, $(2) RTL files
define eco_synth
	@mkdir -p $(1)
	@rm -f $(1)/$(DESIGN_TOP).v $(1)/cells.rpt
	SYNTH_DIR=$(1) LIB_DIR=$(ECO_LIB_DIR) RTL_FILES="$(2)" timeout 1800 $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; echo "eco-synth: FAILED, see $(1)/synth.log"; exit 1; }
	@test -s $(1)/$(DESIGN_TOP).v || { echo "eco-synth: FAILED, no netlist in $(1)"; exit 1; }
endef

eco-synth: eco-rtl $(ECO_LIB_DIR)/libs.done
	$(call eco_synth,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
	@test -s "$(ECO_BASE_CELLS)" || { echo "eco-synth: FAILED, no base cell report"; exit 1; }
	@echo "base: $(ECO_BASE_CELLS)"
	@awk 'FNR == 1 { file++ } \
	  NF != 2 || $$2 !~ /^[0-9]+$$/ { print "eco-synth: FAILED, unparsed line in " FILENAME ": " $$0; bad = 1; exit } \
	  file == 1 { base[$$1] = $$2; next } \
	  { eco[$$1] = $$2; order[++count] = $$1 } \
	  END { \
	    if (bad) exit 1; \
	    if (!("total" in base) || !("total" in eco) || !("flops" in base) || !("flops" in eco)) { print "eco-synth: FAILED, a report has no total or flops"; exit 1 } \
	    printf "%-12s %8s %8s %6s\n", "cells", "base", "eco", "delta"; \
	    for (k = 1; k <= count; k++) { label = order[k]; if (!(label in base)) { print "eco-synth: FAILED, base has no " label; exit 1 } \
	      printf "%-12s %8d %8d %+6d\n", label, base[label], eco[label], eco[label] - base[label] } \
	  }' $(ECO_BASE_CELLS) $(ECO_SYNTH_DIR)/cells.rpt

# the unpatched rtl/ through the same script and Liberty, which must give the
# base count again for the delta to hold
eco-synth-base: $(ECO_LIB_DIR)/libs.done
	$(call eco_synth,$(ECO_SYNTH_BASE_DIR),$(RTL_FILES))
	@cat $(ECO_SYNTH_BASE_DIR)/cells.rpt

# the first revision's bench, unchanged, on the patched copy
eco-base-bench: eco-rtl
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BUILD)/rtl_bench BENCH_RTL="$(ECO_RTL_FILES)"
