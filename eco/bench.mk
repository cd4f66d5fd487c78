# Second revision: the bench with the slot reserve runs, on a patched copy of tb/

ECO_TB_PATCH ?= eco/tb.patch
ECO_TB_ROOT := build/eco
ECO_TB_DIR := $(ECO_TB_ROOT)/tb
ECO_TB_FILES := $(addprefix $(ECO_TB_DIR)/,$(notdir $(BENCH_TB)))
ECO_TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
RESERVE_RUNS := reserve_off reserve_on reserve_free reserve_held reserve_toggle \
  reserve_reset_core reserve_reset_csr reserve_workload

ECO_BENCH_RUNS := $(BENCH_RUNS) reset_write $(RESERVE_RUNS)

# Every reserve run but reserve_off must fail on the first revision, on the
# rule or on CTRL reading back 0. reserve_off must not fail on the rule there.
RESERVE_BAD_RUNS := $(filter-out reserve_off,$(RESERVE_RUNS))

.PHONY: eco-tb eco-tb-bad eco-bench eco-bench-bad

# Fuzz is off and a rejected hunk stops the copy. A hunk found at an offset is
# reported and kept, because tb/ is edited for the first revision meanwhile
# and full context still has to match.
eco-tb:
	@test -s $(ECO_TB_PATCH) || { echo "eco-tb: FAILED, no patch $(ECO_TB_PATCH)"; exit 1; }
	@rm -rf $(ECO_TB_DIR)
	@mkdir -p $(ECO_TB_ROOT)
	@cp -r tb $(ECO_TB_DIR)
	@cd $(ECO_TB_ROOT) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  < $(abspath $(ECO_TB_PATCH)) > tb_patch.log 2>&1; echo $$? > tb_patch.rc
	@if [ "$$(cat $(ECO_TB_ROOT)/tb_patch.rc)" != 0 ] || grep -Eqi 'fuzz|FAILED|reversed|malformed|only garbage' $(ECO_TB_ROOT)/tb_patch.log \
	  || ! grep -q '^patching file' $(ECO_TB_ROOT)/tb_patch.log; then \
	  cat $(ECO_TB_ROOT)/tb_patch.log; rm -rf $(ECO_TB_DIR); \
	  echo "eco-tb: FAILED, $(ECO_TB_PATCH) does not apply to tb/"; exit 1; \
	fi
	@grep -i offset $(ECO_TB_ROOT)/tb_patch.log | sed 's/^/eco-tb: /' || true
	@echo "eco-tb: $(ECO_TB_PATCH) applied to $(ECO_TB_DIR)"

# $(1) build folder, $(2) RTL files
define eco_tb_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --build-jobs 2 \
	  --x-assign unique --x-initial unique --output-split 20000 -CFLAGS -O1 \
	  --top-module wicklow_icb_tb -Mdir $(1)/obj -o wicklow_icb_tb -I$(ECO_TB_DIR) \
	  $(BENCH_MODELS) $(ECO_TB_FILES) $(2) > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; echo "eco-bench: FAILED, build in $(1)"; exit 1; }
endef

# $(1) build folder, $(2) runs; prints each verdict and writes the failed runs
# to $(1)/failed
define eco_tb_runs
	@rm -f $(1)/failed; touch $(1)/failed
	@for run in $(2); do \
	  timeout 1200 $(1)/obj/wicklow_icb_tb +verilator+rand+reset+$(BENCH_RESET) $(call bench_args,$$run) \
	    > $(1)/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(1)/$$run.log | tail -1); \
	  printf '%-20s %s\n' $$run "$$verdict"; \
	  grep '^FIGURE' $(1)/$$run.log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || echo $$run >> $(1)/failed; \
	done
endef

ECO_BENCH_DIR := $(ECO_TB_ROOT)/tb_build

eco-bench: eco-rtl eco-tb
	$(call eco_tb_build,$(ECO_BENCH_DIR),$(ECO_TB_RTL))
	$(call eco_tb_runs,$(ECO_BENCH_DIR),$(ECO_BENCH_RUNS))
	@if [ -s $(ECO_BENCH_DIR)/failed ]; then echo "eco-bench: FAILED:" $$(cat $(ECO_BENCH_DIR)/failed); exit 1; fi
	@echo "eco-bench: all $(words $(ECO_BENCH_RUNS)) runs passed"

# The reserve runs on the first revision, where the bit has no effect
ECO_BAD_DIR := $(ECO_TB_ROOT)/tb_bad

eco-bench-bad: eco-tb
	$(call eco_tb_build,$(ECO_BAD_DIR),$(BENCH_RTL))
	$(call eco_tb_runs,$(ECO_BAD_DIR),$(RESERVE_RUNS))
	@passed=""; for run in $(RESERVE_BAD_RUNS); do \
	  grep -qx $$run $(ECO_BAD_DIR)/failed || passed="$$passed $$run"; \
	done; \
	if [ -n "$$passed" ]; then echo "eco-bench-bad: FAILED, passed on the first revision:$$passed"; exit 1; fi
	@if grep -q '^BENCH FAIL: cycle [0-9]*: reserve: ' $(ECO_BAD_DIR)/reserve_off.log; then \
	  echo "eco-bench-bad: FAILED, reserve_off found the reserve acting with the bit clear"; exit 1; fi
	@for run in reserve_on reserve_free reserve_held reserve_toggle; do \
	  grep -q '^BENCH FAIL: cycle [0-9]*: reserve: ' $(ECO_BAD_DIR)/$$run.log \
	    || { echo "eco-bench-bad: FAILED, $$run failed for another reason"; exit 1; }; \
	  echo "eco-bench-bad: $$run caught: $$(grep -m1 '^BENCH FAIL: cycle [0-9]*: reserve: ' $(ECO_BAD_DIR)/$$run.log)"; \
	done
	@echo "eco-bench-bad: every reserve run but reserve_off failed on the first revision"

# A patch whose context no longer matches tb/ must stop the copy
ECO_TB_STALE := $(ECO_TB_ROOT)/tb_stale

eco-tb-bad:
	@rm -rf $(ECO_TB_STALE) && mkdir -p $(ECO_TB_STALE)
	@sed 's/^     reads_open = 0;$$/     reads_open = 1;/' $(ECO_TB_PATCH) > $(ECO_TB_STALE)/stale.patch
	@! cmp -s $(ECO_TB_PATCH) $(ECO_TB_STALE)/stale.patch || { echo "eco-tb-bad: FAILED, no context line to change"; exit 1; }
	@if $(MAKE) --no-print-directory eco-tb ECO_TB_PATCH=$(ECO_TB_STALE)/stale.patch ECO_TB_ROOT=$(ECO_TB_STALE) \
	  > $(ECO_TB_STALE)/run.log 2>&1; then echo "eco-tb-bad: FAILED, a stale patch applied"; exit 1; fi
	@grep -q 'does not apply to tb/' $(ECO_TB_STALE)/run.log && [ ! -e $(ECO_TB_STALE)/tb ] \
	  || { echo "eco-tb-bad: FAILED, the copy failed for another reason"; exit 1; }
	@echo "eco-tb-bad: stale context caught: $$(grep -m1 -i 'FAILED at' $(ECO_TB_STALE)/run.log)"
