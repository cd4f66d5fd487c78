# Metal-fix revision: the first revision's bench and reset_write on its patched copy

METAL_BENCH_DIR := $(METAL_BUILD)/tb_build
METAL_BAD_DIR := $(METAL_BUILD)/tb_bad
METAL_BAD_LOG := $(METAL_BAD_DIR)/reset_write.log

.PHONY: metal-bench metal-bench-bad

metal-bench: metal-rtl
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(METAL_BENCH_DIR) BENCH_RTL="$(METAL_RTL_FILES)" \
	  BENCH_RUNS="$(BENCH_RUNS) reset_write" || { echo "metal-bench: FAILED on $(METAL_BUILD)/rtl"; exit 1; }
	@echo "metal-bench: all $(words $(BENCH_RUNS) reset_write) runs passed on $(METAL_BUILD)/rtl"

# The unpatched rtl/ must fail reset_write on the rule and on nothing else
metal-bench-bad:
	@$(MAKE) --no-print-directory $(METAL_BAD_DIR)/obj/wicklow_icb_tb BENCH_DIR=$(METAL_BAD_DIR)
	@timeout 1200 $(METAL_BAD_DIR)/obj/wicklow_icb_tb +verilator+rand+reset+$(BENCH_RESET) $(call bench_args,reset_write) \
	  > $(METAL_BAD_LOG) 2>&1 || true
	@printf '%-12s %s\n' reset_write "$$(grep -v '^- ' $(METAL_BAD_LOG) | tail -1)"
	@if [ "$$(grep -v '^- ' $(METAL_BAD_LOG) | tail -1)" = "BENCH PASS" ]; then \
	  echo "metal-bench-bad: FAILED, reset_write passed on rtl/"; exit 1; fi
	@grep -q '^BENCH FAIL: cycle [0-9]*: reset_write: ' $(METAL_BAD_LOG) \
	  || { echo "metal-bench-bad: FAILED, reset_write failed for another reason"; exit 1; }
	@if grep '^BENCH FAIL: cycle' $(METAL_BAD_LOG) | grep -qv '^BENCH FAIL: cycle [0-9]*: reset_write: '; then \
	  grep '^BENCH FAIL: cycle' $(METAL_BAD_LOG) | grep -v ': reset_write: ' | head -3; \
	  echo "metal-bench-bad: FAILED, reset_write also failed for another reason"; exit 1; fi
	@echo "metal-bench-bad: $$(grep -c '^BENCH FAIL: cycle [0-9]*: reset_write: ' $(METAL_BAD_LOG)) writes at the reset edge took effect on rtl/, first: $$(grep -m1 '^BENCH FAIL: cycle [0-9]*: reset_write: ' $(METAL_BAD_LOG))"
